// ----------------------------------------------------------------------
// qzpe_async_fifo.sv : dual-clock FIFO with Gray-coded pointers
// ----------------------------------------------------------------------

module qzpe_async_fifo #(
  parameter int WIDTH = 32,
  parameter int DEPTH = 8
) (
  input  logic                      wr_clk,
  input  logic                      wr_rst,
  input  logic                      wr_valid,
  input  logic [WIDTH-1:0]          wr_data,
  output logic                      wr_ready,
  output logic [$clog2(DEPTH):0]    wr_free,

  input  logic                      rd_clk,
  input  logic                      rd_rst,
  output logic                      rd_valid,
  output logic [WIDTH-1:0]          rd_data,
  input  logic                      rd_ready,

  input  logic                      scan_en
);

  localparam int ADDR_W = $clog2(DEPTH);

  // ----------------------------------------------------------------------
  // Late resets
  // ----------------------------------------------------------------------

  // Each half clears its pointers three cycles after its reset asserts and
  // releases them three cycles after it ends, and blocks its handshake for
  // the whole span. The half that sees a reset first is then blocked before
  // the other half's pointer jumps back, and a pointer of 0 from a half
  // that was reset has reached the other half before it resumes.
  logic [2:0] wr_rst_delay;
  logic [2:0] rd_rst_delay;
  logic       wr_rst_late;
  logic       rd_rst_late;
  logic       wr_block;
  logic       rd_block;

  always_ff @(posedge wr_clk) begin
    wr_rst_delay <= {wr_rst_delay[1:0], wr_rst};
  end

  always_ff @(posedge rd_clk) begin
    rd_rst_delay <= {rd_rst_delay[1:0], rd_rst};
  end

  assign wr_rst_late = wr_rst_delay[2];
  assign rd_rst_late = rd_rst_delay[2];
  assign wr_block    = wr_rst || wr_rst_late;
  assign rd_block    = rd_rst || rd_rst_late;

  // ----------------------------------------------------------------------
  // Write half
  // ----------------------------------------------------------------------

  logic [ADDR_W:0]  wr_bin;
  logic [ADDR_W:0]  rd_gray;
  logic [ADDR_W:0]  wr_gray;
  logic [ADDR_W:0]  wr_bin_next;
  logic [ADDR_W:0]  rd_gray_at_wr;
  logic [ADDR_W:0]  rd_bin_at_wr;
  logic [ADDR_W:0]  used_at_wr;
  logic             wr_push;
  logic [DEPTH-1:0][WIDTH-1:0] storage;

  qzpe_sync #(
    .WIDTH (ADDR_W + 1)
  ) u_rd_ptr_sync (
    .clk (wr_clk),
    .d   (rd_gray),
    .q   (rd_gray_at_wr)
  );

  always_comb begin
    rd_bin_at_wr[ADDR_W] = rd_gray_at_wr[ADDR_W];
    for (int i = ADDR_W - 1; i >= 0; i--) begin
      rd_bin_at_wr[i] = rd_bin_at_wr[i + 1] ^ rd_gray_at_wr[i];
    end
  end

  assign used_at_wr  = wr_bin - rd_bin_at_wr;
  assign wr_free     = wr_block ? '0 : (ADDR_W + 1)'(DEPTH) - used_at_wr;
  assign wr_ready    = !wr_block && (used_at_wr != (ADDR_W + 1)'(DEPTH));
  assign wr_push     = wr_valid && wr_ready;
  assign wr_bin_next = wr_bin + (ADDR_W + 1)'(1);

  always_ff @(posedge wr_clk) begin
    if (wr_rst_late) begin
      wr_bin  <= '0;
      wr_gray <= '0;
    end else if (wr_push) begin
      wr_bin  <= wr_bin_next;
      wr_gray <= wr_bin_next ^ (wr_bin_next >> 1);
    end
  end

  // storage entries clock only when written
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] entry_data;

    qzpe_clock_gate u_entry_gate (
      .clk     (wr_clk),
      .en      ((wr_push && wr_bin[ADDR_W-1:0] == ADDR_W'(i)) || wr_rst),
      .test_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= wr_data;
    end

    assign storage[i] = entry_data;
  end

  // ----------------------------------------------------------------------
  // Read half
  // ----------------------------------------------------------------------

  logic [ADDR_W:0] rd_bin;
  logic [ADDR_W:0] rd_bin_next;
  logic [ADDR_W:0] wr_gray_at_rd;

  qzpe_sync #(
    .WIDTH (ADDR_W + 1)
  ) u_wr_ptr_sync (
    .clk (rd_clk),
    .d   (wr_gray),
    .q   (wr_gray_at_rd)
  );

  // The entry is picked by a one-hot copy of the read pointer, which keeps
  // a decoder off the wide read across the clocks
  logic [DEPTH-1:0] rd_pick;

  assign rd_valid    = !rd_block && (rd_gray != wr_gray_at_rd);
  assign rd_bin_next = rd_bin + (ADDR_W + 1)'(1);

  always_comb begin
    rd_data = '0;
    for (int i = 0; i < DEPTH; i++) begin
      rd_data = rd_data | ({WIDTH{rd_pick[i]}} & storage[i]);
    end
  end

  always_ff @(posedge rd_clk) begin
    if (rd_rst_late) begin
      rd_bin  <= '0;
      rd_gray <= '0;
      rd_pick <= DEPTH'(1);
    end else if (rd_valid && rd_ready) begin
      rd_bin  <= rd_bin_next;
      rd_gray <= rd_bin_next ^ (rd_bin_next >> 1);
      rd_pick <= {rd_pick[DEPTH-2:0], rd_pick[DEPTH-1]};
    end
  end

endmodule
