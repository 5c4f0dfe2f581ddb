// Reset synchronizer and stretcher for one clock domain
module csi_engine_reset #(
  parameter int STRETCH = 4
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic sync_n,
  output logic port_rst_n,
  output logic domain_rst_n
);

  logic               pin_sync_n;
  logic [STRETCH-1:0] hold;

  csi_sync #(.STAGES(2)) pin_sync (
    .clk(clk),
    .d(rst_n),
    .q(pin_sync_n)
  );

  // Stretch
  always_ff @(posedge clk) begin
    if (!pin_sync_n)
      hold <= '0;
    else
      hold <= {hold[STRETCH-2:0], 1'b1};
  end

  // The tester drives the reset pin directly in test mode.
  assign sync_n = test_mode ? rst_n : pin_sync_n;
  assign domain_rst_n = test_mode ? rst_n : hold[STRETCH-1];

  // Port handshakes take the reset one edge ahead of the domain, so that no
  // transfer is accepted at the first edge at which the logic behind the
  // port is in reset.
  assign port_rst_n = test_mode ? rst_n : pin_sync_n && hold[STRETCH-1];

endmodule
