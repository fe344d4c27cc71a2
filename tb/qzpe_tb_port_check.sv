// ----------------------------------------------------------------------
// qzpe_tb_port_check.sv : stream handshake and reset checks, core side
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module qzpe_tb_port_check (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         rst_fab_n,

  input  logic         s_axis_tvalid,
  input  logic         s_axis_tready,

  input  logic [127:0] m_axis_tdata,
  input  logic [15:0]  m_axis_tkeep,
  input  logic         m_axis_tlast,
  input  logic [0:0]   m_axis_tuser,
  input  logic         m_axis_tvalid,
  input  logic         m_axis_tready
);

  // The specification lets a valid output fall up to three cycles after its
  // reset is asserted at the port, and lets s_axis_tready rise up to eight
  // cycles after the later reset rises.
  localparam int FALL_CYCLES = 3;
  localparam int RISE_CYCLES = 8;

  int unsigned  reset_edges;
  int unsigned  release_edges;
  logic         released_waiting;
  logic         first_reset_done;
  logic         stalled_previous;
  logic [145:0] stalled_beat;

  initial begin
    reset_edges      = 0;
    release_edges    = 0;
    released_waiting = 1'b0;
    first_reset_done = 1'b0;
    stalled_previous = 1'b0;
    stalled_beat     = '0;
  end

  always @(posedge clk_core) begin
    logic in_reset;
    in_reset = !rst_core_n || !rst_fab_n;

    // edges since the reset was asserted
    if (in_reset)
      reset_edges <= reset_edges + 1;
    else
      reset_edges <= 0;
    if (in_reset && reset_edges >= FALL_CYCLES - 1)
      first_reset_done <= 1'b1;

    // no unknown control output after reset
    if (first_reset_done && ($isunknown(m_axis_tvalid) || $isunknown(s_axis_tready))) begin
      $display("BENCH FAIL m_axis_tvalid or s_axis_tready unknown after reset at %0t", $realtime);
      $finish;
    end
    if (first_reset_done && m_axis_tvalid &&
        ($isunknown(m_axis_tlast) || $isunknown(m_axis_tuser) || $isunknown(m_axis_tkeep))) begin
      $display("BENCH FAIL m_axis_tlast, tuser or tkeep unknown in a valid beat at %0t", $realtime);
      $finish;
    end

    // ports closed in reset
    if (in_reset && reset_edges >= FALL_CYCLES) begin
      if (m_axis_tvalid) begin
        $display("BENCH FAIL m_axis_tvalid still high %0d clk_core cycles into reset", reset_edges);
        $finish;
      end
      if (s_axis_tready) begin
        $display("BENCH FAIL s_axis_tready high %0d clk_core cycles into reset", reset_edges);
        $finish;
      end
    end

    // input ready soon after the later reset rises
    if (in_reset) begin
      released_waiting <= first_reset_done;
      release_edges    <= 0;
    end else if (released_waiting) begin
      if (s_axis_tready)
        released_waiting <= 1'b0;
      else if (release_edges >= RISE_CYCLES) begin
        $display("BENCH FAIL s_axis_tready still low %0d clk_core cycles after reset", release_edges);
        $finish;
      end
      release_edges <= release_edges + 1;
    end

    // output beat held and stable until taken
    if (stalled_previous && !in_reset) begin
      if (!m_axis_tvalid) begin
        $display("BENCH FAIL m_axis_tvalid fell before m_axis_tready at %0t", $realtime);
        $finish;
      end
      if ({m_axis_tuser, m_axis_tlast, m_axis_tkeep, m_axis_tdata} !== stalled_beat) begin
        $display("BENCH FAIL output beat changed while stalled at %0t", $realtime);
        $finish;
      end
    end
    stalled_previous <= !in_reset && m_axis_tvalid && !m_axis_tready;
    stalled_beat     <= {m_axis_tuser, m_axis_tlast, m_axis_tkeep, m_axis_tdata};
  end

endmodule
