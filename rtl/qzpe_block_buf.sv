// ----------------------------------------------------------------------
// qzpe_block_buf.sv : new-data block buffer, eight banks and ports
// ----------------------------------------------------------------------

module qzpe_block_buf #(
  parameter int ENGINES = 4
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      scan_en,

  // writer
  input  logic                      wr_valid,
  input  logic [10:0]               wr_addr,
  input  logic [255:0]              wr_data,

  // literal reader
  input  logic                      lit_req,
  input  logic [10:0]               lit_addr,
  output logic                      lit_gnt,
  output logic [127:0]              lit_rdata,
  output logic                      lit_rvalid,

  // extend engines
  input  logic [ENGINES-1:0]        ext_req,
  input  logic [ENGINES-1:0][10:0]  ext_addr,
  output logic [ENGINES-1:0]        ext_gnt,
  output logic [ENGINES-1:0][127:0] ext_rdata,
  output logic [ENGINES-1:0]        ext_rvalid,

  // scanner
  input  logic                      scan_req,
  input  logic [10:0]               scan_addr,
  output logic                      scan_gnt,
  output logic [127:0]              scan_rdata,
  output logic                      scan_rvalid
);

  // ----------------------------------------------------------------------
  // Read port numbering
  // ----------------------------------------------------------------------

  // Port 0 is the literal reader, ports 1 to ENGINES the engines, and the
  // last port the scanner
  localparam int PORTS     = ENGINES + 2;
  localparam int PORT_LIT  = 0;
  localparam int PORT_SCAN = ENGINES + 1;
  localparam int ENGINE_W  = (ENGINES > 1) ? $clog2(ENGINES) : 1;

  logic [PORTS-1:0]        port_req;
  logic [PORTS-1:0][10:0]  port_addr;
  logic [PORTS-1:0]        port_gnt;

  always_comb begin
    port_req[PORT_LIT]   = lit_req;
    port_addr[PORT_LIT]  = lit_addr;
    port_req[PORT_SCAN]  = scan_req;
    port_addr[PORT_SCAN] = scan_addr;
    for (int e = 0; e < ENGINES; e++) begin
      port_req[e + 1]  = ext_req[e];
      port_addr[e + 1] = ext_addr[e];
    end
  end

  // ----------------------------------------------------------------------
  // Banks and arbitration
  // ----------------------------------------------------------------------

  logic [7:0][127:0]      bank_rdata;
  logic [7:0][PORTS-1:0]  bank_gnt;

  for (genvar j = 0; j < 8; j++) begin : g_bank
    localparam logic       SLOT = 1'(j / 4);
    localparam logic [1:0] BANK = 2'(j % 4);

    logic [PORTS-1:0]    hit;
    logic                write_hit;
    logic [ENGINES-1:0]  engine_hit;
    logic [ENGINES-1:0]  engine_pick;
    logic [ENGINE_W-1:0] engine_last;
    logic [ENGINE_W-1:0] engine_next;
    logic                engine_any;
    logic [PORTS-1:0]    grant;
    logic                ce;
    logic                clk_en;
    logic [7:0]          addr;
    logic [127:0]        wdata;

    // requests addressed to this bank
    assign write_hit = wr_valid && (wr_addr[10] == SLOT) && (wr_addr[1] == BANK[1]);

    always_comb begin
      for (int p = 0; p < PORTS; p++) begin
        hit[p] = port_req[p] && (port_addr[p][10] == SLOT) && (port_addr[p][1:0] == BANK);
      end
      engine_hit = hit[ENGINES:1];
    end

    // engine round robin, from the engine after the last one granted here
    always_comb begin
      engine_pick = '0;
      engine_next = engine_last;
      engine_any  = 1'b0;
      for (int e = 0; e < ENGINES; e++) begin
        if (!engine_any && engine_hit[e] && (e > int'(engine_last))) begin
          engine_any     = 1'b1;
          engine_pick[e] = 1'b1;
          engine_next    = ENGINE_W'(e);
        end
      end
      for (int e = 0; e < ENGINES; e++) begin
        if (!engine_any && engine_hit[e]) begin
          engine_any     = 1'b1;
          engine_pick[e] = 1'b1;
          engine_next    = ENGINE_W'(e);
        end
      end
    end

    // fixed priority: writer, literal reader, engines, scanner
    always_comb begin
      grant = '0;
      if (!write_hit) begin
        if (hit[PORT_LIT]) begin
          grant[PORT_LIT] = 1'b1;
        end else if (engine_any) begin
          grant[ENGINES:1] = engine_pick;
        end else if (hit[PORT_SCAN]) begin
          grant[PORT_SCAN] = 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        engine_last <= '0;
      end else if (!write_hit && !hit[PORT_LIT] && engine_any) begin
        engine_last <= engine_next;
      end
    end

    // address and data at the macro pins
    always_comb begin
      addr = '0;
      for (int p = 0; p < PORTS; p++) begin
        if (grant[p]) begin
          addr = port_addr[p][9:2];
        end
      end
      if (write_hit) begin
        addr = wr_addr[9:2];
      end
    end

    assign wdata = BANK[0] ? wr_data[255:128] : wr_data[127:0];
    assign ce    = write_hit || (|grant);

    // The macro clock opens on any request for this bank, before the
    // arbitration, so the gate's enable does not wait for the grant
    assign clk_en = write_hit || (|hit);

    qzpe_sram_256x128 u_ram (
      .clk     (clk),
      .clk_en  (clk_en),
      .test_en (scan_en),
      .ce      (ce),
      .we      (write_hit),
      .addr    (addr),
      .wdata   (wdata),
      .rdata   (bank_rdata[j])
    );

    assign bank_gnt[j] = grant;
  end

  // ----------------------------------------------------------------------
  // Grants and read data
  // ----------------------------------------------------------------------

  always_comb begin
    port_gnt = '0;
    for (int j = 0; j < 8; j++) begin
      port_gnt = port_gnt | bank_gnt[j];
    end
  end

  logic [PORTS-1:0]          pend_valid;
  logic [PORTS-1:0][3:0][7:0] pend_bank;
  logic [PORTS-1:0]          read_valid;
  logic [PORTS-1:0][127:0]   read_data;

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    logic         data_clk;
    logic [2:0]   bank_index;
    logic [127:0] bank_select;
    logic [127:0] port_data;

    always_ff @(posedge clk) begin
      if (rst) begin
        pend_valid[p] <= 1'b0;
        read_valid[p] <= 1'b0;
      end else begin
        pend_valid[p] <= port_gnt[p];
        read_valid[p] <= pend_valid[p];
      end
    end

    // One-hot bank of the access, taken in every cycle and used only with
    // its valid. Four copies each steer 32 bits of the read mux, to keep
    // their loads low.
    assign bank_index = {port_addr[p][10], port_addr[p][1:0]};

    always_ff @(posedge clk) begin
      for (int q = 0; q < 4; q++) begin
        pend_bank[p][q] <= 8'b1 << bank_index;
      end
    end

    always_comb begin
      bank_select = '0;
      for (int q = 0; q < 4; q++) begin
        for (int j = 0; j < 8; j++) begin
          bank_select[32 * q +: 32] = bank_select[32 * q +: 32] | ({32{pend_bank[p][q][j]}} & bank_rdata[j][32 * q +: 32]);
        end
      end
    end

    // data register clocks only in the cycle the macro output is taken
    qzpe_clock_gate u_data_gate (
      .clk     (clk),
      .en      (pend_valid[p] | rst),
      .test_en (scan_en),
      .gclk    (data_clk)
    );

    always_ff @(posedge data_clk) begin
      port_data <= bank_select;
    end

    assign read_data[p] = port_data;
  end

  // ----------------------------------------------------------------------
  // Port outputs
  // ----------------------------------------------------------------------

  assign lit_gnt     = port_gnt[PORT_LIT];
  assign lit_rvalid  = read_valid[PORT_LIT];
  assign lit_rdata   = read_data[PORT_LIT];
  assign scan_gnt    = port_gnt[PORT_SCAN];
  assign scan_rvalid = read_valid[PORT_SCAN];
  assign scan_rdata  = read_data[PORT_SCAN];

  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      ext_gnt[e]    = port_gnt[e + 1];
      ext_rvalid[e] = read_valid[e + 1];
      ext_rdata[e]  = read_data[e + 1];
    end
  end

endmodule
