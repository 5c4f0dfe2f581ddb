// Self-checking testbench for one scoring lane, driven by model vectors
`timescale 1ns/1ps

module csi_lane_tb;

  localparam int MAX_RBS = 256;
  localparam int MAX_JOBS = MAX_RBS * 32;
  localparam int JOB_SPACING = 8;

  // Clock and reset
  real period_ns = 0.9042;
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.9042;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // DUT ports
  logic g_valid = 1'b0;
  logic [1:0] g_col = '0;
  logic [127:0] g_data = '0;
  logic job_valid = 1'b0;
  logic [4:0] job_hyp = '0;
  logic res_valid;
  logic [4:0] res_hyp;
  logic [11:0] res_se0;
  logic [11:0] res_se1;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [1:0] scan_in = '0;
  logic [1:0] scan_out;

  csi_lane dut (
    .clk(clk),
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
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Error reporting
  int errors = 0;

  function automatic void mismatch(string message);
    errors++;
    if (errors <= 30)
      $display("MISMATCH t=%0t %s", $time, message);
  endfunction

  task automatic finish_bench(string name);
    if (errors == 0) begin
      $display("%s: no mismatches", name);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d mismatches", name, errors);
    end
    $finish;
  endtask

  real limit_us = 100.0;

  initial begin
    void'($value$plusargs("watchdog_us=%f", limit_us));
    #(limit_us * 1000.0);
    $display("BENCH FAIL watchdog expired");
    $finish;
  end

  // Vectors
  logic [31:0] meta_mem [0:1];
  logic [127:0] g_mem [0:4 * MAX_RBS - 1];
  logic [7:0] jobs_mem [0:MAX_JOBS - 1];
  logic [31:0] res_mem [0:MAX_JOBS - 1];
  int rbs;
  int jobs_per_rb;
  int total_jobs;

  // Result monitor: in order, at a fixed latency
  longint cycle = 0;
  longint job_cycle [0:MAX_JOBS - 1];
  int jobs_sent = 0;
  int results = 0;
  int latency = -1;

  always @(posedge clk) begin
    cycle = cycle + 1;
    if (job_valid && rst_n) begin
      job_cycle[jobs_sent] = cycle;
      jobs_sent = jobs_sent + 1;
    end
    if (res_valid && rst_n) begin
      if (results >= jobs_sent || results >= total_jobs) begin
        mismatch($sformatf("result %h %h %h with no job outstanding", res_hyp, res_se0, res_se1));
      end else begin
        if ({3'b000, res_hyp, res_se0, res_se1} !== res_mem[results])
          mismatch($sformatf("job %0d (RB %0d, hyp %0d): got hyp %0d se0 %0d se1 %0d, expected hyp %0d se0 %0d se1 %0d",
                             results, results / jobs_per_rb, jobs_mem[results][4:0], res_hyp, res_se0, res_se1,
                             res_mem[results][28:24], res_mem[results][23:12], res_mem[results][11:0]));
        if (latency < 0)
          latency = int'(cycle - job_cycle[results]);
        else if (int'(cycle - job_cycle[results]) != latency)
          mismatch($sformatf("job %0d: latency %0d cycles, earlier jobs took %0d", results,
                             cycle - job_cycle[results], latency));
      end
      results = results + 1;
    end
  end

  task automatic load_g(int rb);
    for (int column = 0; column < 4; column++) begin
      g_valid <= 1'b1;
      g_col <= 2'(column);
      g_data <= g_mem[4 * rb + column];
      @(negedge clk);
    end
    g_valid <= 1'b0;
    g_col <= 2'($urandom);
    g_data <= {$urandom, $urandom, $urandom, $urandom};
  endtask

  task automatic idle(int count);
    for (int i = 0; i < count; i++) begin
      job_hyp <= 5'($urandom);
      @(negedge clk);
    end
  endtask

  // G of RB 0, then jobs every eight cycles or with random gaps.
  // G of the next RB goes in the gap after the last job of an RB.
  task automatic drive_gap_loads();
    int extra;
    int offset;
    int job;

    load_g(0);
    idle(1 + (gaps != 0 ? int'($urandom % 6) : 0));
    job = 0;
    for (int rb = 0; rb < rbs; rb++) begin
      for (int slot = 0; slot < jobs_per_rb; slot++) begin
        extra = 0;
        if (gaps != 0 && int'($urandom % 4) == 0)
          extra = int'($urandom % 24);
        job_valid <= 1'b1;
        job_hyp <= jobs_mem[job][4:0];
        @(negedge clk);
        job_valid <= 1'b0;
        job++;
        if (slot == jobs_per_rb - 1 && rb + 1 < rbs) begin
          if (gaps != 0)
            offset = int'($urandom % (4 + extra));
          else
            offset = (rb % 2 == 0) ? 0 : 3;
          idle(offset);
          load_g(rb + 1);
          idle(JOB_SPACING - 5 - offset + extra);
        end else begin
          idle(JOB_SPACING - 1 + extra);
        end
      end
    end
  endtask

  // Early G loading, planned cycle by cycle. Columns 0 to 2 of RB n + 1 go
  // between the first and last jobs of RB n, and column 3 anywhere from the
  // last job to the cycle before the next one, the loosest timing allowed.
  int job_time [0:MAX_JOBS - 1];
  int column_at [];

  task automatic plan_early(output int length);
    int time_next;
    int first;
    int last;
    int next_first;
    int when;

    time_next = 4 + int'($urandom % 6);
    for (int job = 0; job < total_jobs; job++) begin
      job_time[job] = time_next;
      time_next += JOB_SPACING;
      if ($urandom % 4 == 0)
        time_next += int'($urandom % 24);
    end
    length = time_next;
    column_at = new[length];
    foreach (column_at[t])
      column_at[t] = -1;
    for (int column = 0; column < 4; column++)
      column_at[column] = column;

    for (int rb = 0; rb + 1 < rbs; rb++) begin
      first = job_time[rb * jobs_per_rb];
      last = job_time[rb * jobs_per_rb + jobs_per_rb - 1];
      next_first = job_time[(rb + 1) * jobs_per_rb];
      when = last + int'($urandom % (next_first - last));
      column_at[when] = 4 * (rb + 1) + 3;

      for (int column = 0; column < 3; column++) begin
        do begin
          if (jobs_per_rb > 1)
            when = first + 1 + int'($urandom % (last - first - 1));
          else
            when = last + 1 + int'($urandom % (next_first - last - 1));
        end while (column_at[when] >= 0);
        column_at[when] = 4 * (rb + 1) + column;
      end
    end
  endtask

  task automatic drive_early();
    int length;
    int job;

    plan_early(length);
    job = 0;
    for (int t = 0; t < length; t++) begin
      if (column_at[t] >= 0) begin
        g_valid <= 1'b1;
        g_col <= 2'(column_at[t] % 4);
        g_data <= g_mem[column_at[t]];
      end else begin
        g_valid <= 1'b0;
        g_col <= 2'($urandom);
        g_data <= {$urandom, $urandom, $urandom, $urandom};
      end
      if (job < total_jobs && job_time[job] == t) begin
        job_valid <= 1'b1;
        job_hyp <= jobs_mem[job][4:0];
        job++;
      end else begin
        job_valid <= 1'b0;
        job_hyp <= 5'($urandom);
      end
      @(negedge clk);
    end
    g_valid <= 1'b0;
    job_valid <= 1'b0;
  endtask

  string name = "lane_random";
  string root = "tests/cases";
  int gaps = 0;
  int early = 0;
  int seed = 1;

  initial begin
    void'($value$plusargs("case=%s", name));
    void'($value$plusargs("cases=%s", root));
    void'($value$plusargs("gaps=%d", gaps));
    void'($value$plusargs("early=%d", early));
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));

    meta_mem[0] = '0;
    meta_mem[1] = '0;
    $readmemh({root, "/", name, "/meta.hex"}, meta_mem);
    rbs = int'(meta_mem[0]);
    jobs_per_rb = int'(meta_mem[1]);
    if (rbs < 1 || rbs > MAX_RBS || jobs_per_rb < 1 || jobs_per_rb > 32) begin
      mismatch($sformatf("meta.hex gives %0d RBs of %0d jobs", rbs, jobs_per_rb));
      finish_bench(name);
    end
    total_jobs = rbs * jobs_per_rb;
    $readmemh({root, "/", name, "/g.hex"}, g_mem, 0, 4 * rbs - 1);
    $readmemh({root, "/", name, "/jobs.hex"}, jobs_mem, 0, total_jobs - 1);
    $readmemh({root, "/", name, "/res.hex"}, res_mem, 0, total_jobs - 1);
    $display("case %s: %0d RBs, %0d jobs each, gaps %0d, early %0d", name, rbs, jobs_per_rb, gaps, early);

    repeat (8) @(posedge clk);
    @(negedge clk);
    rst_n <= 1'b1;
    @(negedge clk);

    if (early != 0)
      drive_early();
    else
      drive_gap_loads();

    // drain
    for (int i = 0; i < 200 && results < total_jobs; i++)
      @(posedge clk);
    repeat (16) @(posedge clk);
    if (results != total_jobs)
      mismatch($sformatf("%0d results for %0d jobs", results, total_jobs));
    $display("%0d jobs, %0d results, latency %0d cycles", total_jobs, results, latency);
    finish_bench(name);
  end

endmodule
