// Idle lane for power: the lane that a lane mask of 1 leaves out of the report
`timescale 1ns/1ps

module csi_lane_idle_tb;

  // Core clock and the lane root gate
  // As in csi_engine, the gate is held open while the core reset lasts and
  // closes after it, because the lane is not enabled. The isolation gates
  // hold g_* and job_* at zero.
  real period_ns = 0.9042;
  logic clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic rst_n = 1'b0;
  logic gate_enable = 1'b1;
  logic gate_latched = 1'b1;
  logic lane_clk;
  int gate_open = 0;
  int isolation = 1;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  always @(posedge clk) begin
    gate_enable <= !core_rst_n || gate_open != 0;
    rst_n <= core_rst_n;
  end

  always @(negedge clk)
    gate_latched <= gate_enable;

  assign lane_clk = clk & gate_latched;

  // Lane inputs
  logic g_valid = 1'b0;
  logic [1:0] g_col = '0;
  logic [127:0] g_data = '0;
  logic job_valid = 1'b0;
  logic [4:0] job_hyp = '0;
  logic res_valid;
  logic [4:0] res_hyp;
  logic [11:0] res_se0;
  logic [11:0] res_se1;
  logic [1:0] scan_out;

  csi_lane dut (
    .clk(lane_clk),
    .rst_n(rst_n),
    .g_valid(g_valid),
    .g_col(g_col),
    .g_data(g_data),
    .job_valid(job_valid),
    .job_hyp(job_hyp),
    .res_valid(res_valid),
    .res_hyp(res_hyp),
    .res_se0(res_se0),
    .res_se1(res_se1),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(2'b00),
    .scan_out(scan_out)
  );

  // Busy sibling
  // Only for showing that the check fails: without isolation the lane sees
  // the other lane's G columns once per RB and a job every eight cycles.
  int cycle = 0;

  always @(negedge clk) begin
    cycle++;
    if (isolation == 0 && core_rst_n) begin
      g_valid = (cycle % 128) < 4;
      g_col = 2'(cycle % 4);
      g_data = g_valid ? {$urandom, $urandom, $urandom, $urandom} : g_data;
      job_valid = (cycle % 8) == 6;
      job_hyp = job_valid ? 5'($urandom) : job_hyp;
    end
  end

  // Activity window
  string vcd_path = "idle.vcd";
  int idle_cycles = 4000;
  int results = 0;

  always @(posedge clk)
    if (res_valid && rst_n)
      results++;

  initial begin
    void'($value$plusargs("vcd=%s", vcd_path));
    void'($value$plusargs("idle_cycles=%d", idle_cycles));
    void'($value$plusargs("gate_open=%d", gate_open));
    void'($value$plusargs("isolation=%d", isolation));

    // stretched core reset of 16 cycles, as the engine gives it
    repeat (16) @(posedge clk);
    @(negedge clk);
    core_rst_n = 1'b1;
    repeat (64) @(posedge clk);

    @(posedge clk);
    $display("POWER window start %0.3f ns, gate_open %0d, isolation %0d", $realtime, gate_open, isolation);
    $dumpfile(vcd_path);
    $dumpvars(0, dut);
    repeat (idle_cycles) @(posedge clk);
    $display("POWER window end %0.3f ns after %0d core cycles, %0d results", $realtime, idle_cycles, results);

    if (isolation != 0 && results != 0)
      $display("IDLE FAIL the isolated lane returned %0d results", results);
    else
      $display("IDLE PASS");
    $finish;
  end

endmodule
