// ----------------------------------------------------------------------
// qzpe_sram_256x64.sv : single-port 256 x 64 SRAM wrapper, clock gated
// ----------------------------------------------------------------------

// The macro's clock passes through a gate of its own. The gate opens in a
// cycle when clk_en is set, and clk_en must be set in every cycle with ce
// set. A cycle with the gate shut leaves the macro and its read data as
// they were; the macro itself sets its read data unknown in a cycle with
// the gate open and ce clear. test_en opens the gate in scan shift.

module qzpe_sram_256x64 (
  input  logic         clk,
  input  logic         clk_en,
  input  logic         test_en,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [63:0]  wdata,
  output logic [63:0]  rdata
);

  logic macro_clk;

  qzpe_clock_gate u_gate (
    .clk     (clk),
    .en      (clk_en),
    .test_en (test_en),
    .gclk    (macro_clk)
  );

  fakeram_256x64 u_macro (
    .clk     (macro_clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

  // An access in a cycle with the gate shut would be lost
  assert property (@(posedge clk) (ce !== 1'b1) || (clk_en === 1'b1) || (test_en === 1'b1));

endmodule
