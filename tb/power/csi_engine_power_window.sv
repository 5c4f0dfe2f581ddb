// Activity window on the engine bench, compiled beside it as a second top
`timescale 1ns/1ps

module csi_engine_power_window;

  string vcd_path = "full.vcd";
  longint cycles = 0;
  bit open = 1'b0;
  bit closing = 1'b0;

  initial
    void'($value$plusargs("vcd=%s", vcd_path));

  // The window runs from the first RE beat of the report to its last report
  // beat. The run then ends, because the debug reads after the report would
  // fill the dump with an idle engine.
  always @(posedge csi_engine_tb.clk) begin
    if (open)
      cycles++;
    if (!open && !closing && csi_engine_tb.re_valid && csi_engine_tb.re_first) begin
      open = 1'b1;
      $display("POWER window start %0.3f ns", $realtime);
      $dumpfile(vcd_path);
      $dumpvars(0, csi_engine_tb.dut);
    end else if (open && csi_engine_tb.rpt_valid && csi_engine_tb.rpt_ready && csi_engine_tb.rpt_last) begin
      $display("POWER window end %0.3f ns after %0d core cycles", $realtime, cycles);
      open = 1'b0;
      closing = 1'b1;
    end
  end

  // two more cycles let the bench judge the last beat
  initial begin
    wait (closing);
    repeat (2) @(posedge csi_engine_tb.clk);
    $finish;
  end

endmodule
