// Bit synchronizer for a level or toggle from the other clock domain
module csi_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic d,
  output logic q
);

  // No reset here, so a reset on the receiving side never disturbs the
  // first stage while it may be metastable.
  logic [STAGES-1:0] chain;

  always_ff @(posedge clk) begin
    chain <= {chain[STAGES-2:0], d};
  end

  assign q = chain[STAGES-1];

endmodule
