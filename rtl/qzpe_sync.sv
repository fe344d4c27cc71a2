// ----------------------------------------------------------------------
// qzpe_sync.sv : two-flop synchronizer for level signals
// ----------------------------------------------------------------------

module qzpe_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] stage_first;
  logic [WIDTH-1:0] stage_second;

  // No reset: both stages settle two cycles after their input does
  always_ff @(posedge clk) begin
    stage_first  <= d;
    stage_second <= stage_first;
  end

  assign q = stage_second;

endmodule
