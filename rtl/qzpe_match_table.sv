// ----------------------------------------------------------------------
// qzpe_match_table.sv : match table banks, crossbar, compare, insert
// ----------------------------------------------------------------------

module qzpe_match_table #(
  parameter int LANES = 8
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,

  input  logic                   cmd_load_start,
  output logic                   clear_busy,

  input  logic [LANES-1:0]       req_valid,
  input  logic                   req_insert,
  input  logic [LANES-1:0][7:0]  req_bank,
  input  logic [LANES-1:0][7:0]  req_row,
  input  logic [LANES-1:0][10:0] req_tag,
  input  logic [20:0]            req_pos,
  input  logic [LANES-1:0]       req_accept,

  output logic [7:0]             bank_busy,
  output logic [7:0]             bank_hit,
  output logic [7:0][20:0]       bank_ref
);

  localparam int BANKS     = 8;
  localparam int LANE_BITS = $clog2(LANES);

  // ----------------------------------------------------------------------
  // Clear sequence
  // ----------------------------------------------------------------------

  logic [7:0] clear_row;

  always_ff @(posedge clk) begin
    if (rst) begin
      clear_busy <= 1'b0;
      clear_row  <= 8'h00;
    end else if (cmd_load_start) begin
      clear_busy <= 1'b1;
      clear_row  <= 8'h00;
    end else if (clear_busy) begin
      clear_busy <= (clear_row != 8'hFF);
      clear_row  <= clear_row + 8'h01;
    end
  end

  // ----------------------------------------------------------------------
  // Insert position
  // ----------------------------------------------------------------------

  // An insert stores the position of the word's first byte plus its lane,
  // added in the write cycle beside the macro's read delay.
  logic [20:0] insert_base_q;

  always_ff @(posedge clk) begin
    insert_base_q <= req_pos;
  end

  // ----------------------------------------------------------------------
  // Banks
  // ----------------------------------------------------------------------

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank

    logic [LANES-1:0] requesters;
    logic [LANES-1:0] winner;
    logic             requested;
    logic [7:0]       winner_row;
    logic [10:0]      winner_tag;

    logic             write_now;
    logic             read_now;
    logic             ram_ce;
    logic             ram_clk_en;
    logic             ram_we;
    logic [7:0]       ram_addr;
    logic [127:0]     ram_wdata;
    logic [127:0]     ram_rdata;

    logic                 probe_q;
    logic [10:0]          probe_tag_q;
    logic                 insert_q;
    logic [LANES-1:0]     insert_lane_q;
    logic [7:0]           insert_row_q;
    logic [10:0]          insert_tag_q;
    logic [LANE_BITS-1:0] insert_index;
    logic [31:0]          insert_entry;

    // Lane arbitration, lowest lane first
    always_comb begin
      for (int lane = 0; lane < LANES; lane++) begin
        requesters[lane] = req_valid[lane] & req_bank[lane][bank];
      end
    end

    assign winner    = requesters & (~requesters + 1'b1);
    assign requested = |requesters;

    always_comb begin
      winner_row = '0;
      winner_tag = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        winner_row = winner_row | (req_row[lane] & {8{winner[lane]}});
        winner_tag = winner_tag | (req_tag[lane] & {11{winner[lane]}});
      end
    end

    // Port use: clear, then the write half of an insert, then a read
    assign write_now = insert_q & |(insert_lane_q & req_accept);
    assign read_now  = requested & ~write_now & ~clear_busy;

    always_comb begin
      if (clear_busy) begin
        ram_ce    = 1'b1;
        ram_we    = 1'b1;
        ram_addr  = clear_row;
        ram_wdata = '0;
      end else if (write_now) begin
        ram_ce    = 1'b1;
        ram_we    = 1'b1;
        ram_addr  = insert_row_q;
        ram_wdata = {ram_rdata[95:0], insert_entry};
      end else begin
        ram_ce    = read_now;
        ram_we    = 1'b0;
        ram_addr  = winner_row;
        ram_wdata = '0;
      end
    end

    // The macro clock opens in a clear cycle, in the cycle after an insert's
    // read, which may hold its write, and on any lane's request for this
    // bank, before the lane arbitration and the insert's accept
    assign ram_clk_en = clear_busy | insert_q | requested;

    qzpe_sram_256x128 u_ram (
      .clk     (clk),
      .clk_en  (ram_clk_en),
      .test_en (scan_en),
      .ce      (ram_ce),
      .we      (ram_we),
      .addr    (ram_addr),
      .wdata   (ram_wdata),
      .rdata   (ram_rdata)
    );

    // Read side registers, the request copy clocked only on a read
    logic clk_request;

    qzpe_clock_gate u_gate_request (
      .clk     (clk),
      .en      (read_now | rst),
      .test_en (scan_en),
      .gclk    (clk_request)
    );

    always_ff @(posedge clk) begin
      if (rst) begin
        probe_q  <= 1'b0;
        insert_q <= 1'b0;
      end else begin
        probe_q  <= read_now & ~req_insert;
        insert_q <= read_now & req_insert;
      end
    end

    always_ff @(posedge clk_request) begin
      probe_tag_q    <= winner_tag;
      insert_lane_q  <= winner;
      insert_row_q   <= winner_row;
      insert_tag_q   <= winner_tag;
    end

    always_comb begin
      insert_index = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        insert_index = insert_index | (LANE_BITS'(lane) & {LANE_BITS{insert_lane_q[lane]}});
      end
    end

    assign insert_entry = {insert_tag_q, insert_base_q + 21'(insert_index)};

    assign bank_busy[bank] = insert_q;

    // Tag compare at the bank, newest entry first
    logic [3:0]  entry_match;
    logic        hit;
    logic [20:0] hit_ref;

    always_comb begin
      for (int entry = 0; entry < 4; entry++) begin
        entry_match[entry] = (ram_rdata[32*entry+21 +: 11] == probe_tag_q);
      end
    end

    always_comb begin
      hit     = probe_q & |entry_match;
      hit_ref = '0;
      for (int entry = 3; entry >= 0; entry--) begin
        if (entry_match[entry]) begin
          hit_ref = ram_rdata[32*entry +: 21];
        end
      end
    end

    logic        hit_q;
    logic [20:0] hit_ref_q;

    always_ff @(posedge clk) begin
      if (rst) begin
        hit_q <= 1'b0;
      end else begin
        hit_q <= hit;
      end
    end

    // The reference register is clocked only after a probe read, and the
    // scanner reads it only together with a hit.
    logic clk_result;

    qzpe_clock_gate u_gate_result (
      .clk     (clk),
      .en      (probe_q | rst),
      .test_en (scan_en),
      .gclk    (clk_result)
    );

    always_ff @(posedge clk_result) begin
      hit_ref_q <= hit_ref;
    end

    assign bank_hit[bank] = hit_q;
    assign bank_ref[bank] = hit_ref_q;

  end

endmodule
