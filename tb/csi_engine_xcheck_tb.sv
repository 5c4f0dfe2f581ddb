// Four-state reset check of csi_engine: no control output may be X or Z once a reset has acted
`timescale 1ns/1ps

module csi_engine_xcheck_tb;

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_CELL = 12'h00C;
  localparam logic [11:0] REG_SAMPLE = 12'h010;
  localparam logic [11:0] REG_SCALE = 12'h014;
  localparam logic [11:0] REG_LANES = 12'h018;
  localparam logic [11:0] REG_DROPPED = 12'h020;
  localparam logic [11:0] REG_DISCARDED = 12'h024;
  localparam logic [11:0] REG_CLAMPS = 12'h028;
  localparam logic [11:0] REG_DBG_ADDR = 12'h030;
  localparam logic [11:0] REG_DBG_DATA0 = 12'h040;

  localparam int RUN_CYCLES = 300;
  localparam int AHB_TIMEOUT = 64;

  // Clocks
  logic clk = 1'b0;
  logic hclk = 1'b0;

  always #0.4521 clk = ~clk;

  initial begin
    #0.37;
    forever #1.25 hclk = ~hclk;
  end

  // DUT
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
  wire ch_ready;

  wire rpt_valid;
  wire rpt_last;
  wire [63:0] rpt_data;
  logic rpt_ready = 1'b0;

  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = 2'b00;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  wire ahb_hready;
  wire [31:0] ahb_hrdata;
  wire ahb_hreadyout;
  wire ahb_hresp;

  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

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
    .rpt_ready(rpt_ready),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Interconnect ready
  // The bench stands for the bus multiplexer, which shows the engine's
  // ready only in the engine's own data phases and 1 otherwise.
  logic data_phase = 1'b0;

  assign ahb_hready = data_phase ? ahb_hreadyout : 1'b1;

  // Failures
  string scenario = "power-up";
  int failures = 0;
  int core_cycles = 0;
  int fabric_cycles = 0;
  int reads_checked = 0;
  int debug_reads = 0;
  bit checking = 1'b0;

  // Icarus 13 gives wrong $isunknown results on concatenations of net
  // part-selects, so the checks use a reduction, which any X or Z bit
  // turns into X.
  function automatic bit unknown(input logic [63:0] value);
    return ^value === 1'bx;
  endfunction

  function automatic void fail(string message);
    failures++;
    if (failures <= 20)
      $display("XCHECK FAIL t=%0.3f ns [%s] %s", $realtime, scenario, message);
  endfunction

  // Output checks at every sampling edge
  // The flop models carry a 10 ps clock-to-output delay, so the values seen
  // here are the ones the receiver samples at this edge.
  always @(posedge clk) begin
    if (checking) begin
      core_cycles++;
      if (unknown({ch_ready, rpt_valid, rpt_last, scan_out[6:0]}))
        fail($sformatf("ch_ready=%b rpt_valid=%b rpt_last=%b scan_out[6:0]=%b",
                       ch_ready, rpt_valid, rpt_last, scan_out[6:0]));
    end
  end

  always @(posedge hclk) begin
    if (checking) begin
      fabric_cycles++;
      if (unknown({ahb_hreadyout, ahb_hresp, scan_out[7]}))
        fail($sformatf("ahb_hreadyout=%b ahb_hresp=%b scan_out[7]=%b",
                       ahb_hreadyout, ahb_hresp, scan_out[7]));
    end
  end

  // Watchdog
  initial begin
    #20000;
    fail("watchdog expired");
    $display("XCHECK FAIL");
    $finish;
  end

  // Streams
  // From the first START on, REs and serving beats keep coming through every
  // reset, with a marked first beat whenever the sequence restarts them.
  integer seed = 7;
  bit streams_on = 1'b0;
  bit restart_streams = 1'b0;
  bit ch_taken = 1'b0;
  int re_beat = 0;
  int ch_beat = 0;
  logic [3:0] report_number = '0;

  always @(posedge clk)
    ch_taken = ch_valid && ch_ready === 1'b1;

  always @(negedge clk) begin
    if (restart_streams) begin
      restart_streams = 1'b0;
      report_number = report_number + 4'd1;
      re_beat = 0;
      ch_beat = 0;
      ch_valid = 1'b0;
    end

    if (streams_on) begin
      re_valid = ($random(seed) & 7) != 0;
      re_first = re_valid && re_beat == 0;
      re_id = report_number;
      re_data = {$random(seed), $random(seed), $random(seed)};
      if (re_valid)
        re_beat++;

      if (ch_taken) begin
        ch_valid = 1'b0;
        ch_beat++;
      end
      if (!ch_valid && ($random(seed) & 3) != 0) begin
        ch_valid = 1'b1;
        ch_first = ch_beat == 0;
        ch_id = report_number;
        ch_data = {$random(seed), $random(seed), $random(seed)};
      end

      rpt_ready = $random(seed) & 1;
    end else begin
      re_valid = 1'b0;
      re_first = 1'b0;
      ch_valid = 1'b0;
      ch_first = 1'b0;
      rpt_ready = 1'b0;
    end
  end

  // AHB manager
  // One transfer at a time, driven on the falling edge of hclk. Read data
  // must be known whenever a read ends with OKAY, except for DBG_DATAn,
  // which returns SRAM words that no report has written yet.
  logic [31:0] read_data;
  logic read_resp;

  task automatic ahb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata);
    int waited;

    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_hsize = 3'd2;

    @(posedge hclk);
    @(negedge hclk);
    data_phase = 1'b1;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = wdata;

    waited = 0;
    forever begin
      @(posedge hclk);
      if (ahb_hreadyout === 1'b1)
        break;
      waited++;
      if (waited == AHB_TIMEOUT) begin
        fail($sformatf("transfer to 0x%03h never completed", address));
        break;
      end
    end
    read_data = ahb_hrdata;
    read_resp = ahb_hresp;

    if (!write && read_resp === 1'b0) begin
      if (address >= REG_DBG_DATA0) begin
        debug_reads++;
      end else begin
        reads_checked++;
        if (unknown(read_data))
          fail($sformatf("read of 0x%03h returned %h", address, read_data));
      end
    end

    @(negedge hclk);
    data_phase = 1'b0;
  endtask

  task automatic ahb_read(input logic [11:0] address);
    ahb_transfer(1'b0, address, 32'd0);
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
    ahb_transfer(1'b1, address, data);
  endtask

  task automatic read_all_registers();
    ahb_read(REG_ID);
    ahb_read(REG_CTRL);
    ahb_read(REG_STATUS);
    ahb_read(REG_CELL);
    ahb_read(REG_SAMPLE);
    ahb_read(REG_SCALE);
    ahb_read(REG_LANES);
    ahb_read(REG_DROPPED);
    ahb_read(REG_DISCARDED);
    ahb_read(REG_CLAMPS);
    ahb_read(REG_DBG_ADDR);
  endtask

  // Wait until STATUS shows the core out of reset, then start a report
  task automatic start_report();
    int polls;

    polls = 0;
    do begin
      ahb_read(REG_STATUS);
      polls++;
    end while (read_data[1] !== 1'b0 && polls < 32);
    if (read_data[1] !== 1'b0)
      fail("STATUS.CORE_RESET never cleared");

    ahb_write(REG_CELL, 32'h0004_1025);
    ahb_write(REG_CTRL, 32'd1);
    restart_streams = 1'b1;
  endtask

  // Status reads while the clocks run
  task automatic traffic(input int core_cycle_count);
    bit done;

    done = 1'b0;
    fork
      begin
        repeat (core_cycle_count) @(posedge clk);
        done = 1'b1;
      end
      begin
        while (!done) begin
          ahb_read(REG_STATUS);
          ahb_read(REG_DROPPED);
        end
      end
    join
  endtask

  task automatic show_status();
    ahb_read(REG_STATUS);
    $display("XCHECK [%s] STATUS %h at %0.1f ns", scenario, read_data, $realtime);
  endtask

  // Sequence
  // The first access after each fabric reset has its address phase in the
  // first hclk cycle after hresetn rises.
  initial begin
    // both resets at power-up
    repeat (40) @(negedge clk);
    @(negedge hclk);
    rst_n = 1'b1;
    checking = 1'b1;
    scenario = "both resets at power-up";
    fork
      begin
        @(negedge hclk);
        hresetn = 1'b1;
      end
      ahb_read(REG_CELL);
    join
    read_all_registers();
    start_report();
    streams_on = 1'b1;
    traffic(RUN_CYCLES);
    show_status();

    // core reset alone, in mid-report
    scenario = "core reset alone";
    @(negedge clk);
    rst_n = 1'b0;
    fork
      begin
        repeat (30) @(negedge clk);
        rst_n = 1'b1;
        restart_streams = 1'b1;
      end
      begin
        ahb_read(REG_STATUS);
        ahb_write(REG_CTRL, 32'd1);
        ahb_read(REG_DBG_DATA0);
      end
    join
    read_all_registers();
    ahb_write(REG_DBG_ADDR, 32'h0000_0803);
    ahb_read(REG_DBG_DATA0);
    ahb_read(REG_DBG_DATA0 + 12'h004);
    start_report();
    traffic(RUN_CYCLES);
    show_status();

    // fabric reset alone, while the report runs
    scenario = "fabric reset alone";
    @(negedge hclk);
    hresetn = 1'b0;
    repeat (7) @(negedge hclk);
    fork
      begin
        @(negedge hclk);
        hresetn = 1'b1;
      end
      ahb_write(REG_DBG_ADDR, 32'h0000_0105);
    join
    read_all_registers();
    ahb_write(REG_CTRL, 32'd1);
    ahb_read(REG_DBG_DATA0);
    traffic(RUN_CYCLES);
    show_status();

    // both resets in mid-report
    scenario = "both resets";
    @(negedge hclk);
    rst_n = 1'b0;
    hresetn = 1'b0;
    repeat (40) @(negedge clk);
    @(negedge hclk);
    rst_n = 1'b1;
    restart_streams = 1'b1;
    fork
      begin
        @(negedge hclk);
        hresetn = 1'b1;
      end
      ahb_read(REG_CELL);
    join
    read_all_registers();
    start_report();
    traffic(RUN_CYCLES);
    show_status();

    $display("XCHECK checked %0d clk and %0d hclk cycles, %0d register reads, %0d debug reads",
             core_cycles, fabric_cycles, reads_checked, debug_reads);
    if (failures == 0 && core_cycles > 0 && reads_checked > 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL %0d failures", failures);
    $finish;
  end

endmodule
