// Engine at full load for power: one workload report with the streams at full rate
`timescale 1ns/1ps

module csi_engine_load_tb;

  localparam int RE_BEATS = 5200;
  localparam int CH_BEATS = 400;
  localparam int REPORT_BEATS = 4;
  localparam int MAX_REGS = 64;
  localparam int ARM_CYCLES = 48;
  localparam int REPORT_TIMEOUT = 60000;

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;

  // Clocks
  real period_ns = 0.9042;
  real hclk_period_ns = 2.5;
  logic clk = 1'b0;
  logic hclk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    #0.37;
    forever begin
      #(hclk_period_ns / 2.0);
      hclk = ~hclk;
    end
  end

  // Ports
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;

  logic re_valid = 1'b0;
  logic re_first = 1'b0;
  logic [3:0] re_id = '0;
  logic [95:0] re_data = '0;

  logic ch_valid = 1'b0;
  logic ch_first = 1'b0;
  logic [3:0] ch_id = '0;
  logic [95:0] ch_data = '0;
  logic ch_ready;

  logic rpt_valid;
  logic rpt_last;
  logic [63:0] rpt_data;

  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = 2'b00;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic [31:0] ahb_hrdata;
  logic ahb_hreadyout;
  logic ahb_hresp;

  logic [7:0] scan_out;

  // The report sink is always ready, as in the workload run of the engine bench.
  csi_engine dut (
    .clk(clk),
    .rst_n(rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .re_valid(re_valid),
    .re_first(re_first),
    .re_id(re_id),
    .re_data(re_data),
    .ch_valid(ch_valid),
    .ch_first(ch_first),
    .ch_id(ch_id),
    .ch_data(ch_data),
    .ch_ready(ch_ready),
    .rpt_valid(rpt_valid),
    .rpt_last(rpt_last),
    .rpt_data(rpt_data),
    .rpt_ready(1'b1),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out)
  );

  int errors = 0;

  function automatic void fail(string message);
    errors++;
    $display("LOAD ERROR t=%0.3f ns %s", $realtime, message);
  endfunction

  task automatic finish_run(string reason);
    if (errors == 0 && reason == "") begin
      $display("LOAD PASS");
      $finish;
    end else begin
      $display("LOAD FAIL %0d errors%s", errors, reason);
      $fatal(1, "full-load run failed");
    end
  endtask

  // AHB-Lite transfers
  task automatic ahb_transfer(logic write, logic [11:0] addr, logic [31:0] wdata,
                              output logic [31:0] rdata, output logic error);
    int waits;

    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = addr;
    ahb_hwrite = write;
    ahb_hsize = 3'd2;
    waits = 0;
    do begin
      @(posedge hclk);
      waits++;
    end while (!ahb_hreadyout && waits < 256);

    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = wdata;
    waits = 0;
    do begin
      @(posedge hclk);
      waits++;
    end while (!ahb_hreadyout && waits < 256);

    if (waits >= 256) begin
      fail($sformatf("no response to the transfer at 0x%03h", addr));
      finish_run(", AHB hang");
    end
    rdata = ahb_hrdata;
    error = ahb_hresp;
  endtask

  task automatic write_register(logic [11:0] addr, logic [31:0] data);
    logic [31:0] unused;
    logic error;
    ahb_transfer(1'b1, addr, data, unused, error);
    if (error)
      fail($sformatf("write of 0x%08h to 0x%03h got ERROR", data, addr));
  endtask

  task automatic read_register(logic [11:0] addr, output logic [31:0] data);
    logic error;
    ahb_transfer(1'b0, addr, '0, data, error);
    if (error)
      fail($sformatf("read of 0x%03h got ERROR", addr));
  endtask

  // Test case
  string case_root = "tests/cases";
  string case_name = "basic";
  logic [31:0] meta_mem [0:2];
  logic [43:0] regs_mem [0:MAX_REGS-1];
  logic [95:0] re_mem [0:RE_BEATS-1];
  logic [95:0] ch_mem [0:CH_BEATS-1];
  logic [63:0] rpt_mem [0:REPORT_BEATS-1];
  logic [3:0] report_id;
  int lane_mask;
  int reg_writes;

  // A word that the model never writes marks a file that is missing or short.
  task automatic load_case();
    string folder;
    folder = {case_root, "/", case_name};
    foreach (meta_mem[i])
      meta_mem[i] = '1;
    re_mem[RE_BEATS - 1] = '1;
    ch_mem[CH_BEATS - 1] = '1;
    rpt_mem[REPORT_BEATS - 1] = '1;
    $readmemh({folder, "/meta.hex"}, meta_mem);
    $readmemh({folder, "/regs.hex"}, regs_mem);
    $readmemh({folder, "/re.hex"}, re_mem);
    $readmemh({folder, "/ch.hex"}, ch_mem);
    $readmemh({folder, "/rpt.hex"}, rpt_mem);
    report_id = meta_mem[0][3:0];
    lane_mask = int'(meta_mem[1]);
    reg_writes = int'(meta_mem[2]);
    if (reg_writes < 1 || reg_writes > MAX_REGS)
      fail($sformatf("case %s gives %0d register writes", case_name, reg_writes));
    if (re_mem[RE_BEATS - 1] === '1 || ch_mem[CH_BEATS - 1] === '1 || rpt_mem[REPORT_BEATS - 1] === '1)
      fail($sformatf("case %s: re.hex, ch.hex or rpt.hex is missing or short", case_name));
    $display("case %s: report %0d, lane mask %0h, %0d register writes, expected report %h %h %h %h",
             case_name, report_id, lane_mask, reg_writes, rpt_mem[0], rpt_mem[1], rpt_mem[2], rpt_mem[3]);
  endtask

  // Stream sources
  // Both streams start on the same falling edge, as in the engine bench. RE
  // beats go out back to back, and a ch beat is held until the engine takes it.
  bit streaming = 1'b0;
  int re_sent = 0;
  int ch_sent = 0;
  bit ch_taken = 1'b0;

  always @(negedge clk) begin
    if (streaming && re_sent < RE_BEATS) begin
      re_valid <= 1'b1;
      re_first <= (re_sent == 0);
      re_id <= (re_sent == 0) ? report_id : 4'($urandom);
      re_data <= re_mem[re_sent];
      re_sent <= re_sent + 1;
    end else begin
      re_valid <= 1'b0;
      re_first <= 1'b0;
    end
  end

  always @(negedge clk) begin
    if (streaming) begin
      if (ch_taken && ch_sent + 1 < CH_BEATS) begin
        ch_first <= 1'b0;
        ch_id <= 4'($urandom);
        ch_data <= ch_mem[ch_sent + 1];
        ch_sent <= ch_sent + 1;
      end else if (ch_taken) begin
        ch_valid <= 1'b0;
        ch_sent <= CH_BEATS;
      end else if (!ch_valid && ch_sent == 0) begin
        ch_valid <= 1'b1;
        ch_first <= 1'b1;
        ch_id <= report_id;
        ch_data <= ch_mem[0];
      end
    end
  end

  // Report sink and activity window
  // The window runs from the first RE beat to the last report beat. Beats are
  // judged only after rst_n rises, because the gate-level flops hold arbitrary
  // values until the synchronized reset reaches them.
  string vcd_path = "full.vcd";
  int report_beat = 0;
  bit window_open = 1'b0;
  bit report_done = 1'b0;
  longint window_cycles = 0;

  always @(posedge clk) begin
    ch_taken <= ch_valid && ch_ready;

    if (window_open)
      window_cycles++;
    if (!window_open && !report_done && re_valid && re_first) begin
      window_open = 1'b1;
      $display("POWER window start %0.3f ns", $realtime);
      $dumpfile(vcd_path);
      $dumpvars(0, dut);
    end

    if (rpt_valid && rst_n) begin
      if (report_done || report_beat >= REPORT_BEATS) begin
        fail($sformatf("report beat %h after the end of the report", rpt_data));
      end else begin
        if (rpt_data !== rpt_mem[report_beat])
          fail($sformatf("report beat %0d: got %h, expected %h", report_beat, rpt_data,
                         rpt_mem[report_beat]));
        if (rpt_last !== (report_beat == REPORT_BEATS - 1))
          fail($sformatf("report beat %0d: rpt_last %b", report_beat, rpt_last));
        if (!window_open)
          fail($sformatf("report beat %0d before the first RE beat", report_beat));
        report_beat++;
        if (rpt_last) begin
          report_done = 1'b1;
          if (window_open) begin
            window_open = 1'b0;
            $display("POWER window end %0.3f ns after %0d core cycles", $realtime, window_cycles);
          end
        end
      end
    end
  end

  // Main sequence
  logic [31:0] value;
  int waited;

  initial begin
    void'($value$plusargs("vcd=%s", vcd_path));
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("cases=%s", case_root));
    load_case();

    repeat (10) @(posedge hclk);
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge hclk);
    hresetn = 1'b1;
    repeat (8) @(posedge hclk);

    read_register(REG_ID, value);
    if (value[31:8] != 24'h4B4301)
      fail($sformatf("ID reads 0x%08h", value));
    if (lane_mask != (1 << value[7:0]) - 1)
      fail($sformatf("case %s enables lanes %0h, full load needs all %0d", case_name, lane_mask, value[7:0]));
    if (errors != 0)
      finish_run(" before configuration");

    for (int i = 0; i < reg_writes; i++)
      write_register(regs_mem[i][43:32], regs_mem[i][31:0]);
    read_register(REG_STATUS, value);
    if (value[0])
      fail($sformatf("STATUS 0x%08h shows BUSY before START", value));
    write_register(REG_CTRL, 32'h1);
    if (errors != 0)
      finish_run(" in configuration");
    $display("configured from case %s with %0d register writes, START written", case_name, reg_writes);

    repeat (ARM_CYCLES) @(posedge clk);
    streaming = 1'b1;

    waited = 0;
    while (!report_done && waited < REPORT_TIMEOUT) begin
      @(posedge clk);
      waited++;
    end
    if (!report_done) begin
      fail($sformatf("no report after %0d core cycles: %0d RE beats sent, %0d ch beats taken, %0d report beats",
                     waited, re_sent, ch_sent, report_beat));
      finish_run(", timeout");
    end

    // two more cycles let the monitor judge anything behind the last beat
    repeat (2) @(posedge clk);
    if (re_sent != RE_BEATS || ch_sent != CH_BEATS)
      fail($sformatf("report ended with %0d of %0d RE beats sent and %0d of %0d ch beats taken", re_sent,
                     RE_BEATS, ch_sent, CH_BEATS));
    $display("report %0d ended after %0d RE beats and %0d ch beats", report_id, re_sent, ch_sent);
    finish_run("");
  end

  // Watchdog
  real watchdog_us = 200.0;

  initial begin
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog expired after %0.1f us", watchdog_us));
    finish_run(", watchdog");
  end

endmodule
