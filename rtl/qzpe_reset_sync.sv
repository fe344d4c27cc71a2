// ----------------------------------------------------------------------
// qzpe_reset_sync.sv : reset synchronizer, raw active-low to active-high
// ----------------------------------------------------------------------

module qzpe_reset_sync (
  input  logic clk,
  input  logic rst_n_raw,
  output logic rst
);

  logic stage_first;
  logic stage_second;

  // Plain flops sample the raw reset, because the scan flops of the
  // library have no asynchronous reset pin
  always_ff @(posedge clk) begin
    stage_first  <= rst_n_raw;
    stage_second <= stage_first;
  end

  assign rst = ~stage_second;

endmodule
