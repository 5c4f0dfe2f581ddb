// Activity window on the lane bench, compiled beside it as a second top
`timescale 1ns/1ps

module csi_lane_power_window;

  string vcd_path = "full.vcd";
  longint cycles = 0;
  bit open = 1'b0;

  always @(posedge csi_lane_tb.clk)
    if (open)
      cycles++;

  // The window runs from the end of reset to the end of the bench.
  initial begin
    void'($value$plusargs("vcd=%s", vcd_path));
    @(posedge csi_lane_tb.rst_n);
    @(posedge csi_lane_tb.clk);
    $display("POWER window start %0.3f ns", $realtime);
    $dumpfile(vcd_path);
    $dumpvars(0, csi_lane_tb.dut);
    open = 1'b1;
  end

  final
    $display("POWER window end %0.3f ns after %0d core cycles", $realtime, cycles);

endmodule
