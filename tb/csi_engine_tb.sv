// Self-checking testbench for csi_engine, driven by the model's test cases
`timescale 1ns/1ps

module csi_engine_tb;

  localparam int RE_BEATS = 5200;
  localparam int CH_BEATS = 400;
  localparam int MAX_REGS = 64;
  localparam int ARM_CYCLES = 48;
  localparam int DEBUG_TIMEOUT_HCLK = 16;
  localparam real SETTLE_NS = 0.02;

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

  localparam logic [31:0] CELL_DEFAULT = 32'h0004_0000;
  localparam logic [31:0] SAMPLE_DEFAULT = 32'h3635_9695;
  localparam logic [31:0] SCALE_DEFAULT = 32'h0010_0008;

  localparam int OKAY = 0;
  localparam int ERROR = 1;
  localparam int EITHER = 2;

  // Clocks
  real period_ns = 0.9042;
  real hclk_period_ns = 2.5;
  logic clk = 1'b0;
  logic hclk = 1'b0;
  bit clk_enable = 1'b1;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.9042;
    forever begin
      #(period_ns / 2.0);
      if (clk || clk_enable)
        clk = ~clk;
    end
  end

  // hclk starts off the core clock grid because the two are asynchronous
  initial begin
    #0.37;
    forever begin
      #(hclk_period_ns / 2.0);
      hclk = ~hclk;
    end
  end

  // DUT ports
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
  logic rpt_ready = 1'b0;

  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = 2'b00;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hready;
  logic [31:0] ahb_hrdata;
  logic ahb_hreadyout;
  logic ahb_hresp;

  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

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

  // Error reporting
  int errors = 0;
  string test_name = "workload";
  string phase = "reset";

  function automatic void mismatch(string message);
    errors++;
    if (errors <= 40)
      $display("MISMATCH t=%0.3f ns [%s] %s", $realtime, phase, message);
    if (errors == 40)
      $display("MISMATCH further mismatches are counted only");
  endfunction

  task automatic finish_bench();
    if (errors == 0) begin
      $display("%s: no mismatches", test_name);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d mismatches", test_name, errors);
    end
    $finish;
  endtask

  // Watchdog
  real watchdog_us = 600.0;

  initial begin
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    #(watchdog_us * 1000.0);
    $display("BENCH FAIL watchdog expired in %s, phase %s", test_name, phase);
    $finish;
  end

  // Test case data
  string case_root = "tests/cases";
  string case_name;

  logic [31:0] meta_mem [0:2];
  logic [43:0] regs_mem [0:MAX_REGS-1];
  logic [95:0] re_mem [0:RE_BEATS-1];
  logic [95:0] ch_mem [0:CH_BEATS-1];
  logic [63:0] rpt_mem [0:3];
  logic [127:0] nest0_mem [0:199];
  logic [127:0] nest1_mem [0:199];
  logic [127:0] smp0_mem [0:199];
  logic [127:0] smp1_mem [0:199];
  logic [63:0] cov0_mem [0:99];
  logic [63:0] cov1_mem [0:99];
  logic [63:0] cov2_mem [0:99];
  logic [63:0] cov3_mem [0:99];
  logic [63:0] score_mem [0:155];

  logic [3:0] report_id;
  int lane_mask_case;
  int reg_writes;
  int lanes = 0;
  logic [31:0] cfg_cell;
  logic [31:0] cfg_sample;
  logic [31:0] cfg_scale;
  logic [31:0] cfg_lanes;

  task automatic load_case(string name);
    string dir;
    case_name = name;
    dir = {case_root, "/", name};
    foreach (meta_mem[i])
      meta_mem[i] = '1;
    $readmemh({dir, "/meta.hex"}, meta_mem);
    $readmemh({dir, "/regs.hex"}, regs_mem);
    $readmemh({dir, "/re.hex"}, re_mem);
    $readmemh({dir, "/ch.hex"}, ch_mem);
    $readmemh({dir, "/rpt.hex"}, rpt_mem);
    $readmemh({dir, "/nest0.hex"}, nest0_mem);
    $readmemh({dir, "/nest1.hex"}, nest1_mem);
    $readmemh({dir, "/smp0.hex"}, smp0_mem);
    $readmemh({dir, "/smp1.hex"}, smp1_mem);
    $readmemh({dir, "/cov0.hex"}, cov0_mem);
    $readmemh({dir, "/cov1.hex"}, cov1_mem);
    $readmemh({dir, "/cov2.hex"}, cov2_mem);
    $readmemh({dir, "/cov3.hex"}, cov3_mem);
    $readmemh({dir, "/score.hex"}, score_mem);
    report_id = meta_mem[0][3:0];
    lane_mask_case = int'(meta_mem[1]);
    reg_writes = int'(meta_mem[2]);
    if (reg_writes < 0 || reg_writes > MAX_REGS) begin
      mismatch($sformatf("case %s: meta.hex gives %0d register writes", name, reg_writes));
      reg_writes = 0;
    end

    // register values the case leaves behind
    cfg_cell = CELL_DEFAULT;
    cfg_sample = SAMPLE_DEFAULT;
    cfg_scale = SCALE_DEFAULT;
    cfg_lanes = 32'((1 << lanes) - 1);
    for (int i = 0; i < reg_writes; i++) begin
      case (regs_mem[i][43:32])
        REG_CELL: cfg_cell = regs_mem[i][31:0];
        REG_SAMPLE: cfg_sample = regs_mem[i][31:0];
        REG_SCALE: cfg_scale = regs_mem[i][31:0];
        REG_LANES: cfg_lanes = regs_mem[i][31:0];
        default: mismatch($sformatf("case %s: regs.hex writes offset 0x%03h", name, regs_mem[i][43:32]));
      endcase
    end
    $display("case %s: report %0d, lane mask %0h, %0d register writes, expected report %h %h %h %h",
             name, report_id, lane_mask_case, reg_writes, rpt_mem[0], rpt_mem[1], rpt_mem[2], rpt_mem[3]);
  endtask

  function automatic logic [127:0] expected_word(int sram, int word);
    case (sram)
      0: return nest0_mem[word];
      1: return nest1_mem[word];
      2: return smp0_mem[word];
      3: return smp1_mem[word];
      4: return {64'd0, cov0_mem[word]};
      5: return {64'd0, cov1_mem[word]};
      6: return {64'd0, cov2_mem[word]};
      7: return {64'd0, cov3_mem[word]};
      default: return {64'd0, score_mem[word]};
    endcase
  endfunction

  function automatic string sram_name(int sram);
    case (sram)
      0: return "ram_nest0";
      1: return "ram_nest1";
      2: return "ram_smp0";
      3: return "ram_smp1";
      4: return "ram_cov0";
      5: return "ram_cov1";
      6: return "ram_cov2";
      7: return "ram_cov3";
      default: return "ram_score";
    endcase
  endfunction

  function automatic int sram_words(int sram);
    if (sram < 4)
      return 200;
    if (sram < 8)
      return 100;
    return 156;
  endfunction

  // AHB-Lite manager
  //
  // Queued transfers run as one pipelined sequence. An "other" transfer goes
  // to a second subordinate (hsel low) that holds hready low for a few cycles.
  typedef struct {
    int kind;
    bit write;
    logic [11:0] addr;
    logic [31:0] wdata;
    logic [2:0] size;
    int expect_resp;
    bit check;
    logic [31:0] expect_data;
    logic [31:0] mask;
    int other_waits;
    string tag;
    bit got_error;
    logic [31:0] rdata;
    int waits;
  } ahb_op_t;

  localparam int KIND_NONE = 0;
  localparam int KIND_XFER = 1;
  localparam int KIND_IDLE = 2;
  localparam int KIND_OTHER = 3;

  ahb_op_t ahb_ops [$];
  bit release_hresetn = 1'b0;
  int data_owner = KIND_NONE;
  logic other_ready = 1'b1;
  int ahb_mismatches = 0;

  assign ahb_hready = (data_owner == KIND_XFER || data_owner == KIND_IDLE) ? ahb_hreadyout :
                      (data_owner == KIND_OTHER) ? other_ready : 1'b1;

  function automatic void op_write(logic [11:0] addr, logic [31:0] data, int expect_resp, string tag);
    ahb_op_t op;
    op.kind = KIND_XFER;
    op.write = 1'b1;
    op.addr = addr;
    op.wdata = data;
    op.size = 3'd2;
    op.expect_resp = expect_resp;
    op.check = 1'b0;
    op.expect_data = '0;
    op.mask = '0;
    op.other_waits = 0;
    op.tag = tag;
    op.got_error = 1'b0;
    op.rdata = '0;
    op.waits = 0;
    ahb_ops.push_back(op);
  endfunction

  function automatic void op_read(logic [11:0] addr, int expect_resp, bit check, logic [31:0] data,
                                  logic [31:0] mask, string tag);
    ahb_op_t op;
    op.kind = KIND_XFER;
    op.write = 1'b0;
    op.addr = addr;
    op.wdata = '0;
    op.size = 3'd2;
    op.expect_resp = expect_resp;
    op.check = check;
    op.expect_data = data;
    op.mask = mask;
    op.other_waits = 0;
    op.tag = tag;
    op.got_error = 1'b0;
    op.rdata = '0;
    op.waits = 0;
    ahb_ops.push_back(op);
  endfunction

  function automatic void op_sized(bit write, logic [11:0] addr, logic [2:0] size, int expect_resp, string tag);
    op_write(addr, 32'hFFFF_FFFF, expect_resp, tag);
    ahb_ops[ahb_ops.size() - 1].write = write;
    ahb_ops[ahb_ops.size() - 1].size = size;
  endfunction

  function automatic void op_idle(int count);
    ahb_op_t op;
    op.kind = KIND_IDLE;
    op.write = 1'b0;
    op.addr = 12'(($urandom % 20) * 4);
    op.wdata = '0;
    op.size = 3'd2;
    op.expect_resp = OKAY;
    op.check = 1'b0;
    op.expect_data = '0;
    op.mask = '0;
    op.other_waits = 0;
    op.tag = "IDLE";
    op.got_error = 1'b0;
    op.rdata = '0;
    op.waits = 0;
    for (int i = 0; i < count; i++)
      ahb_ops.push_back(op);
  endfunction

  function automatic void op_other(int waits);
    op_idle(1);
    ahb_ops[ahb_ops.size() - 1].kind = KIND_OTHER;
    ahb_ops[ahb_ops.size() - 1].other_waits = waits;
    ahb_ops[ahb_ops.size() - 1].tag = "other subordinate";
  endfunction

  task automatic drive_address(ahb_op_t op);
    case (op.kind)
      KIND_XFER: begin
        ahb_hsel <= 1'b1;
        ahb_htrans <= 2'b10;
        ahb_haddr <= op.addr;
        ahb_hwrite <= op.write;
        ahb_hsize <= op.size;
      end
      KIND_IDLE: begin
        ahb_hsel <= 1'b1;
        ahb_htrans <= 2'b00;
        ahb_haddr <= op.addr;
        ahb_hwrite <= 1'($urandom);
        ahb_hsize <= 3'd2;
      end
      KIND_OTHER: begin
        ahb_hsel <= 1'b0;
        ahb_htrans <= 2'b10;
        ahb_haddr <= op.addr;
        ahb_hwrite <= 1'($urandom);
        ahb_hsize <= 3'd2;
      end
      default: begin
        ahb_hsel <= 1'b0;
        ahb_htrans <= 2'b00;
        ahb_hwrite <= 1'b0;
        ahb_hsize <= 3'd2;
      end
    endcase
  endtask

  function automatic void judge_op(ahb_op_t op);
    string what;
    string direction;
    direction = op.write ? "write" : "read";
    what = $sformatf("AHB %s 0x%03h (%s)", direction, op.addr, op.tag);
    if (op.expect_resp == OKAY && op.got_error) begin
      mismatch({what, ": ERROR response, expected OKAY"});
      ahb_mismatches++;
    end else if (op.expect_resp == ERROR && !op.got_error) begin
      mismatch({what, ": OKAY response, expected ERROR"});
      ahb_mismatches++;
    end else if (op.check && !op.got_error && ((op.rdata ^ op.expect_data) & op.mask) != 0) begin
      mismatch($sformatf("%s: read 0x%08h, expected 0x%08h under mask 0x%08h", what, op.rdata,
                         op.expect_data, op.mask));
      ahb_mismatches++;
    end
  endfunction

  // Runs every queued transfer and leaves the bus idle with hsel low.
  task automatic ahb_run();
    int count;
    int next;
    int addr_slot;
    int addr_kind;
    int data_slot;
    int data_kind;
    int other_left;
    bit error_first;
    int waits;
    bit ready;

    count = ahb_ops.size();
    next = 0;
    addr_slot = -1;
    addr_kind = KIND_NONE;
    data_slot = -1;
    data_kind = KIND_NONE;
    other_left = 0;
    error_first = 1'b0;
    waits = 0;

    while (next < count || addr_kind != KIND_NONE || data_kind != KIND_NONE) begin
      @(negedge hclk);

      // lets the first address phase meet the first edge after hresetn rises
      if (release_hresetn) begin
        hresetn = 1'b1;
        release_hresetn = 1'b0;
      end

      // data phase signals
      data_owner = data_kind;
      other_ready <= (data_kind == KIND_OTHER) ? (other_left == 0) : 1'b1;
      if (data_kind == KIND_XFER && ahb_ops[data_slot].write)
        ahb_hwdata <= ahb_ops[data_slot].wdata;
      else if (data_kind != KIND_XFER)
        ahb_hwdata <= $urandom;

      // next address phase, unless the current one is still held
      if (addr_kind == KIND_NONE) begin
        if (next < count) begin
          addr_slot = next;
          addr_kind = ahb_ops[next].kind;
          drive_address(ahb_ops[next]);
          next++;
        end else begin
          ahb_hsel <= 1'b0;
          ahb_htrans <= 2'b00;
        end
      end

      @(posedge hclk);
      ready = ahb_hready;

      // data phase response
      case (data_kind)
        KIND_XFER: begin
          if (!ahb_hreadyout) begin
            if (ahb_hresp)
              error_first = 1'b1;
            else if (error_first)
              mismatch($sformatf("AHB 0x%03h (%s): wait state after the first ERROR cycle",
                                 ahb_ops[data_slot].addr, ahb_ops[data_slot].tag));
            waits++;
            if (waits == 256) begin
              mismatch($sformatf("AHB 0x%03h (%s): no response in 256 cycles", ahb_ops[data_slot].addr,
                                 ahb_ops[data_slot].tag));
              phase = "AHB hang";
              finish_bench();
            end
          end else begin
            if (ahb_hresp && !error_first)
              mismatch($sformatf("AHB 0x%03h (%s): one-cycle ERROR response", ahb_ops[data_slot].addr,
                                 ahb_ops[data_slot].tag));
            if (!ahb_hresp && error_first)
              mismatch($sformatf("AHB 0x%03h (%s): ERROR withdrawn in its second cycle",
                                 ahb_ops[data_slot].addr, ahb_ops[data_slot].tag));
            ahb_ops[data_slot].got_error = ahb_hresp;
            ahb_ops[data_slot].rdata = ahb_hrdata;
            ahb_ops[data_slot].waits = waits;
            judge_op(ahb_ops[data_slot]);
          end
        end
        KIND_IDLE: begin
          if (!ahb_hreadyout || ahb_hresp)
            mismatch($sformatf("AHB IDLE transfer answered with hreadyout %b hresp %b", ahb_hreadyout,
                               ahb_hresp));
          ready = 1'b1;
        end
        KIND_OTHER: begin
          if (other_left > 0)
            other_left--;
        end
        default: begin
        end
      endcase

      // address phase moves to the data phase
      if (ready) begin
        data_slot = addr_slot;
        data_kind = addr_kind;
        addr_slot = -1;
        addr_kind = KIND_NONE;
        error_first = 1'b0;
        waits = 0;
        if (data_kind == KIND_OTHER)
          other_left = ahb_ops[data_slot].other_waits;
      end
    end

    @(negedge hclk);
    data_owner = KIND_NONE;
    other_ready <= 1'b1;
    ahb_hsel <= 1'b0;
    ahb_htrans <= 2'b00;
  endtask

  task automatic ahb_write(logic [11:0] addr, logic [31:0] data, int expect_resp, string tag);
    ahb_ops.delete();
    op_write(addr, data, expect_resp, tag);
    ahb_run();
  endtask

  task automatic ahb_read(logic [11:0] addr, int expect_resp, output logic [31:0] data, output bit got_error);
    ahb_ops.delete();
    op_read(addr, expect_resp, 1'b0, '0, '0, "read");
    ahb_run();
    data = ahb_ops[0].rdata;
    got_error = ahb_ops[0].got_error;
  endtask

  task automatic ahb_check(logic [11:0] addr, logic [31:0] data, logic [31:0] mask, string tag);
    ahb_ops.delete();
    op_read(addr, OKAY, 1'b1, data, mask, tag);
    ahb_run();
  endtask

  // Core-side monitors
  longint cycle = 0;
  int reset_cycles = 0;
  int since_reset = 1000;
  // Set once the core has been in reset for five cycles. The core's resets
  // are synchronous, so until then its flops hold their power-up state, and
  // gate-level runs start from random values.
  bit reset_seen = 1'b0;
  bit armed = 1'b0;

  int ch_taken = 0;

  bit expect_report = 1'b0;
  logic [63:0] expect_beats [0:3];
  int rpt_beat = 0;
  int reports_seen = 0;
  longint rpt_last_cycle = 0;
  bit rpt_waiting = 1'b0;
  logic [64:0] rpt_held = '0;
  int rpt_mode = 0;
  int report_mismatches = 0;
  logic [63:0] taken_beats [0:3];
  bit counts_from_registers = 1'b0;
  bit ports_quiet = 1'b0;

  always @(negedge clk) begin
    case (rpt_mode)
      0: rpt_ready <= 1'b1;
      1: rpt_ready <= ~rpt_ready;
      2: rpt_ready <= 1'($urandom);
      default: rpt_ready <= 1'b0;
    endcase
  end

  always @(posedge clk) begin
    cycle = cycle + 1;

    if (!rst_n) begin
      reset_cycles = reset_cycles + 1;
      since_reset = 0;
    end else begin
      reset_cycles = 0;
      if (since_reset < 1000)
        since_reset = since_reset + 1;
    end

    // nothing leaves or enters the core while it is in reset
    if (reset_cycles >= 5)
      reset_seen = 1'b1;
    if (reset_cycles >= 5) begin
      if (ch_ready)
        mismatch("ch_ready high while rst_n is low");
      if (rpt_valid)
        mismatch("rpt_valid high while rst_n is low");
    end
    if (!armed && rst_n && since_reset > 4 && ch_ready)
      mismatch("ch_ready high while the engine is not running a report");
    if (ports_quiet && (ch_ready || rpt_valid))
      mismatch($sformatf("ch_ready %b rpt_valid %b after a core reset, before the next START", ch_ready,
                         rpt_valid));

    // serving channel handshake
    ch_taken = (ch_valid && ch_ready) ? 1 : 0;

    // report beats may be neither dropped nor changed while they wait
    if (rpt_waiting && since_reset > 0) begin
      if (!rpt_valid)
        mismatch($sformatf("rpt_valid withdrawn before beat %0d was taken", rpt_beat));
      else if ({rpt_last, rpt_data} != rpt_held)
        mismatch($sformatf("report beat %0d changed while waiting: %h, then %h", rpt_beat, rpt_held[63:0],
                           rpt_data));
    end
    rpt_waiting = rpt_valid && !rpt_ready;
    rpt_held = {rpt_last, rpt_data};

    if (rpt_valid && rpt_ready && reset_seen) begin
      if (!expect_report) begin
        mismatch($sformatf("report beat %h taken when no report was due", rpt_data));
        report_mismatches++;
      end else begin
        // Beat 3 counts are compared with the registers instead when the run
        // sends beats that the model does not count.
        logic [63:0] compared;
        compared = (counts_from_registers && rpt_beat == 3) ? {32'hFFFF_FFFF, 32'h0} : '1;
        taken_beats[rpt_beat] = rpt_data;
        if ((rpt_data & compared) !== (expect_beats[rpt_beat] & compared)) begin
          mismatch($sformatf("report beat %0d: got %h, expected %h", rpt_beat, rpt_data,
                             expect_beats[rpt_beat]));
          report_mismatches++;
        end
        if (rpt_last !== (rpt_beat == 3)) begin
          mismatch($sformatf("report beat %0d: rpt_last %b", rpt_beat, rpt_last));
          report_mismatches++;
        end
        if (rpt_beat == 3) begin
          rpt_beat = 0;
          reports_seen = reports_seen + 1;
          rpt_last_cycle = cycle;
          expect_report = 1'b0;
          armed = 1'b0;
        end else begin
          rpt_beat = rpt_beat + 1;
        end
      end
    end
  end

  // Stream sources
  bit abort_streams = 1'b0;
  int re_sent = 0;
  int ch_sent = 0;
  int ch_limit = 1 << 30;
  bit re_done = 1'b0;
  bit ch_done = 1'b0;
  longint last_re_cycle = 0;
  int re_gap_percent = 0;
  int ch_gap_percent = 0;
  int re_unmarked = 0;
  int ch_wrong = 0;
  bit re_trailing = 1'b0;
  int re_trailing_sent = 0;

  task automatic send_re();
    re_done = 1'b0;
    re_sent = 0;
    @(negedge clk);

    // unmarked beats ahead of the report are dropped and counted
    for (int i = 0; i < re_unmarked && !abort_streams; i++) begin
      re_valid <= 1'b1;
      re_first <= 1'b0;
      re_id <= report_id;
      re_data <= {$urandom, $urandom, $urandom};
      @(negedge clk);
    end

    for (int i = 0; i < RE_BEATS && !abort_streams; i++) begin
      while (re_gap_percent > 0 && int'($urandom % 100) < re_gap_percent && !abort_streams) begin
        re_valid <= 1'b0;
        re_first <= 1'($urandom);
        re_id <= 4'($urandom);
        re_data <= {$urandom, $urandom, $urandom};
        @(negedge clk);
      end
      re_valid <= 1'b1;
      re_first <= (i == 0);
      re_id <= (i == 0) ? report_id : 4'($urandom);
      re_data <= re_mem[i];
      last_re_cycle = cycle + 1;
      @(negedge clk);
      re_sent = i + 1;
    end

    // the front end goes on with the next subframes
    re_trailing_sent = 0;
    while (re_trailing && !abort_streams) begin
      re_valid <= 1'b1;
      re_first <= ($urandom % 16 == 0);
      re_id <= 4'($urandom);
      re_data <= {$urandom, $urandom, $urandom};
      @(negedge clk);
      re_trailing_sent++;
    end

    re_valid <= 1'b0;
    re_first <= 1'b0;
    re_done = 1'b1;
  endtask

  task automatic send_ch();
    int total;
    int index;
    int beat;
    ch_done = 1'b0;
    ch_sent = 0;
    total = ch_wrong + CH_BEATS;
    index = 0;
    @(negedge clk);

    while (index < total && !abort_streams) begin
      if ((ch_gap_percent > 0 && int'($urandom % 100) < ch_gap_percent) || index >= ch_limit) begin
        ch_valid <= 1'b0;
        ch_first <= 1'($urandom);
        ch_id <= 4'($urandom);
        ch_data <= {$urandom, $urandom, $urandom};
        @(negedge clk);
        continue;
      end

      // a foreign stream (other report number) ahead of the right one
      beat = index - ch_wrong;
      ch_valid <= 1'b1;
      if (index < ch_wrong) begin
        ch_first <= (index == 0);
        ch_id <= report_id ^ 4'h5;
        ch_data <= {$urandom, $urandom, $urandom};
      end else begin
        ch_first <= (beat == 0);
        ch_id <= (beat == 0) ? report_id : 4'($urandom);
        ch_data <= ch_mem[beat];
      end

      @(negedge clk);
      while (ch_taken == 0 && !abort_streams)
        @(negedge clk);
      if (ch_taken != 0) begin
        index++;
        ch_sent = index;
      end
    end

    ch_valid <= 1'b0;
    ch_first <= 1'b0;
    ch_done = 1'b1;
  endtask

  // Report sequencing
  int reports_before = 0;

  task automatic wait_clk(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_hclk(int count);
    repeat (count) @(posedge hclk);
  endtask

  task automatic configure();
    ahb_ops.delete();
    for (int i = 0; i < reg_writes; i++)
      op_write(regs_mem[i][43:32], regs_mem[i][31:0], OKAY, $sformatf("case register write %0d", i));
    ahb_run();
  endtask

  task automatic set_expected_report(int dropped, int discarded);
    expect_beats[0] = rpt_mem[0];
    expect_beats[1] = rpt_mem[1];
    expect_beats[2] = rpt_mem[2];
    expect_beats[3] = rpt_mem[3];
    expect_beats[3][15:0] = 16'(dropped);
    expect_beats[3][31:16] = 16'(discarded);
    rpt_beat = 0;
  endtask

  task automatic start_report(int expect_resp);
    ahb_write(REG_CTRL, 32'h1, expect_resp, "START");
    if (expect_resp == OKAY)
      armed = 1'b1;
  endtask

  // Starts both streams and waits for the report, or for abort_streams.
  task automatic stream_report(int timeout_cycles);
    int waited;
    reports_before = reports_seen;
    abort_streams = 1'b0;
    expect_report = 1'b1;
    set_expected_report(re_unmarked, ch_wrong);
    wait_clk(ARM_CYCLES);
    fork
      send_re();
      send_ch();
    join_none
    waited = 0;
    while (reports_seen == reports_before && !abort_streams && waited < timeout_cycles) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= timeout_cycles) begin
      mismatch($sformatf("no report after %0d cycles: %0d RE beats sent, %0d ch beats taken, %0d report beats",
                         waited, re_sent, ch_sent, rpt_beat));
      finish_bench();
    end
    while (!(re_done && ch_done))
      @(posedge clk);
  endtask

  task automatic wait_idle(int polls);
    logic [31:0] status;
    bit got_error;
    for (int i = 0; i < polls; i++) begin
      ahb_read(REG_STATUS, OKAY, status, got_error);
      if (!status[0])
        return;
      wait_hclk(4);
    end
    mismatch($sformatf("STATUS.BUSY still set after %0d polls", polls));
  endtask

  // Status after a finished report: idle, report number and report count
  int reports_register = -1;

  task automatic check_status_after_report(int expected_increment);
    logic [31:0] status;
    bit got_error;
    ahb_read(REG_STATUS, OKAY, status, got_error);
    if (status[2:0] != 3'b000)
      mismatch($sformatf("STATUS 0x%08h after the report: BUSY, CORE_RESET or DBG_STALE set", status));
    if (expected_increment > 0 && status[7:4] != report_id)
      mismatch($sformatf("STATUS.LAST_ID %0d, expected %0d", status[7:4], report_id));
    if (reports_register >= 0 && int'(status[15:8]) != ((reports_register + expected_increment) & 8'hFF))
      mismatch($sformatf("STATUS.REPORTS %0d, expected %0d", status[15:8],
                         (reports_register + expected_increment) & 8'hFF));
    reports_register = int'(status[15:8]);
  endtask

  task automatic check_counters(int dropped, int discarded);
    ahb_ops.delete();
    op_read(REG_DROPPED, OKAY, 1'b1, 32'(dropped), 32'hFFFF, "DROPPED");
    op_read(REG_DISCARDED, OKAY, 1'b1, 32'(discarded), 32'hFFFF, "DISCARDED");
    op_read(REG_CLAMPS, OKAY, 1'b1, {16'd0, rpt_mem[0][55:40]}, 32'hFFFF, "CLAMPS");
    ahb_run();
  endtask

  // Debug window compare of one SRAM, every word
  task automatic check_sram(int sram);
    int words;
    bit wide;
    logic [127:0] expect_word;
    int previous;
    words = sram_words(sram);
    wide = (sram < 4);
    previous = ahb_mismatches;
    phase = $sformatf("debug read %s", sram_name(sram));
    for (int base = 0; base < words; base += 8) begin
      ahb_ops.delete();
      for (int word = base; word < base + 8 && word < words; word++) begin
        expect_word = expected_word(sram, word);
        op_write(REG_DBG_ADDR, {20'd0, 4'(sram), 8'(word)}, OKAY, "DBG_ADDR");
        for (int part = 0; part < 4; part++) begin
          if (wide || part < 2 || word < 2)
            op_read(REG_DBG_DATA0 + 12'(4 * part), OKAY, 1'b1, expect_word[32 * part +: 32], '1,
                    $sformatf("%s word %0d DBG_DATA%0d", sram_name(sram), word, part));
        end
      end
      ahb_run();
    end
    if (ahb_mismatches != previous)
      $display("%s: %0d of its debug reads differ from the model", sram_name(sram), ahb_mismatches - previous);
    else
      $display("%s: %0d words match", sram_name(sram), words);
  endtask

  // A one-port case never writes ram_nest1, and its case file holds no expectation.
  task automatic check_srams(bit [8:0] which);
    for (int sram = 0; sram < 9; sram++)
      if (which[sram] && (sram != 1 || cfg_cell[12]))
        check_sram(sram);
  endtask

  task automatic read_id();
    logic [31:0] id;
    bit got_error;
    ahb_read(REG_ID, OKAY, id, got_error);
    if (id[31:8] != 24'h4B4301)
      mismatch($sformatf("ID reads 0x%08h", id));
    lanes = int'(id[7:0]);
    if (lanes < 2 || lanes > 4)
      mismatch($sformatf("ID gives %0d lanes", lanes));
  endtask

  // One report from configuration to the debug window compare
  task automatic full_report(bit [8:0] srams);
    phase = {"configure ", case_name};
    configure();
    start_report(OKAY);
    phase = {"report ", case_name};
    stream_report(60000);
    wait_idle(200);
    check_status_after_report(1);
    check_counters(re_unmarked, ch_wrong);
    check_srams(srams);
  endtask

  // Tests

  task automatic test_workload();
    string name = "basic";
    longint report_cycles;
    void'($value$plusargs("case=%s", name));
    load_case(name);
    if (lane_mask_case != (1 << lanes) - 1)
      mismatch($sformatf("case %s enables lanes %0h, the workload needs all %0d", name, lane_mask_case, lanes));
    full_report(9'h1FF);
    report_cycles = rpt_last_cycle - last_re_cycle;
    $display("FIGURE report_cycles %0d", report_cycles);
    $display("FIGURE lanes %0d", lanes);
  endtask

  task automatic test_one_lane();
    string name = "one_lane";
    void'($value$plusargs("case=%s", name));
    load_case(name);
    if (lane_mask_case != 1)
      mismatch($sformatf("case %s has lane mask %0h, expected 1", name, lane_mask_case));
    full_report(9'h100);
  endtask

  task automatic test_stalls();
    string name = "basic";
    void'($value$plusargs("case=%s", name));
    load_case(name);

    // rpt_ready toggling every cycle
    re_gap_percent = 20;
    ch_gap_percent = 30;
    rpt_mode = 1;
    full_report(9'h100);

    // random rpt_ready, long ch gaps, AHB traffic around other subordinates
    re_gap_percent = 5;
    ch_gap_percent = 70;
    rpt_mode = 2;
    phase = {"configure ", case_name};
    ahb_ops.delete();
    for (int i = 0; i < reg_writes; i++) begin
      op_other(i % 4);
      op_write(regs_mem[i][43:32], regs_mem[i][31:0], OKAY, "case register write");
      op_idle(i % 3);
      op_read(regs_mem[i][43:32], OKAY, 1'b1, regs_mem[i][31:0], '1, "register read back");
    end
    ahb_run();
    start_report(OKAY);
    phase = {"report ", case_name};
    stream_report(80000);
    wait_idle(200);
    check_status_after_report(1);

    // back-to-back debug reads mixed with idle and foreign transfers
    phase = "debug reads with idle cycles";
    ahb_ops.delete();
    for (int word = 0; word < 156; word++) begin
      op_write(REG_DBG_ADDR, {20'd0, 4'd8, 8'(word)}, OKAY, "DBG_ADDR");
      if (word % 3 == 1)
        op_idle(1);
      if (word % 5 == 2)
        op_other(word % 4);
      op_read(REG_DBG_DATA0, OKAY, 1'b1, score_mem[word][31:0], '1, $sformatf("score word %0d low", word));
      op_read(REG_DBG_DATA0 + 12'h4, OKAY, 1'b1, score_mem[word][63:32], '1,
              $sformatf("score word %0d high", word));
    end
    ahb_run();
  endtask

  // Holds the streams, pulses rst_n for the given number of core cycles and
  // checks what the fabric sees meanwhile.
  task automatic pulse_core_reset(int low_cycles);
    logic [31:0] status;
    bit got_error;
    @(negedge clk);
    abort_streams = 1'b1;
    rst_n = 1'b0;
    armed = 1'b0;
    expect_report = 1'b0;
    rpt_beat = 0;
    while (!(re_done && ch_done))
      @(posedge clk);

    // streams keep offering beats while the core is in reset
    fork
      begin
        for (int i = 0; i < low_cycles; i++) begin
          @(negedge clk);
          re_valid <= 1'b1;
          re_first <= (i % 7 == 0);
          re_id <= report_id;
          re_data <= {$urandom, $urandom, $urandom};
          ch_valid <= 1'b1;
          ch_first <= (i % 5 == 0);
          ch_id <= report_id;
          ch_data <= {$urandom, $urandom, $urandom};
        end
      end
      begin
        wait_hclk(12);
        ahb_read(REG_STATUS, OKAY, status, got_error);
        if (!status[1] || status[0])
          mismatch($sformatf("STATUS 0x%08h during core reset, expected CORE_RESET set and BUSY clear", status));
        ahb_write(REG_CTRL, 32'h1, ERROR, "START while the core is in reset");
        ahb_write(REG_DBG_ADDR, 32'h0000_0000, OKAY, "DBG_ADDR during core reset");
        ahb_read(REG_DBG_DATA0, ERROR, status, got_error);
      end
    join

    // an AHB access and a stream beat in the first cycle after reset
    @(negedge clk);
    rst_n = 1'b1;
    fork
      begin
        ahb_ops.delete();
        op_write(REG_CELL, cfg_cell ^ 32'h1, OKAY, "CELL write in the first cycle after core reset");
        op_read(REG_CELL, OKAY, 1'b1, cfg_cell ^ 32'h1, '1, "CELL read in the first cycles after core reset");
        op_read(REG_STATUS, OKAY, 1'b0, '0, '0, "STATUS right after core reset");
        ahb_run();
      end
      begin
        re_valid <= 1'b1;
        re_first <= 1'b1;
        re_id <= report_id;
        re_data <= re_mem[0];
        ch_valid <= 1'b1;
        ch_first <= 1'b1;
        ch_id <= report_id;
        ch_data <= ch_mem[0];
        @(negedge clk);
        re_valid <= 1'b0;
        re_first <= 1'b0;
        ch_valid <= 1'b0;
        ch_first <= 1'b0;
      end
    join
    abort_streams = 1'b0;

    // the fabric must not be left busy
    wait_hclk(20);
    ahb_read(REG_STATUS, OKAY, status, got_error);
    if (status[1:0] != 2'b00)
      mismatch($sformatf("STATUS 0x%08h after the core reset ended, expected idle", status));
  endtask

  // Drops rst_n lead_ns ahead of a rising clk edge (edge 1), with nothing
  // else changing, and samples the stream ports just after every edge.
  // They may still be high after edges 1 and 2 and must be low from edge 3.
  task automatic core_reset_ahead_of_edge(real lead_ns, bit report_waiting);
    logic [31:0] status;
    bit got_error;
    int low_cycles = 24;

    @(posedge clk);
    #(SETTLE_NS);
    if (report_waiting && !(rpt_valid && !rpt_ready))
      mismatch($sformatf("no report beat waiting ahead of the core reset: rpt_valid %b rpt_ready %b", rpt_valid,
                         rpt_ready));
    if (!report_waiting && !(ch_ready && !ch_valid))
      mismatch($sformatf("serving port not open ahead of the core reset: ch_ready %b ch_valid %b", ch_ready,
                         ch_valid));
    #(period_ns - SETTLE_NS - lead_ns);
    rst_n = 1'b0;
    armed = 1'b0;
    expect_report = 1'b0;
    rpt_beat = 0;

    for (int edge_count = 1; edge_count <= low_cycles + 8; edge_count++) begin
      @(posedge clk);
      #(SETTLE_NS);
      if (edge_count >= 3 && (ch_ready || rpt_valid))
        mismatch($sformatf("ch_ready %b rpt_valid %b after clk edge %0d, rst_n fell %0.0f ps ahead of edge 1",
                           ch_ready, rpt_valid, edge_count, lead_ns * 1000.0));
      if (edge_count == low_cycles) begin
        @(negedge clk);
        rst_n = 1'b1;
      end
    end

    // quiet until the next START
    ports_quiet = 1'b1;
    rpt_mode = 0;
    abort_streams = 1'b1;
    while (!(re_done && ch_done))
      @(posedge clk);
    abort_streams = 1'b0;
    wait_hclk(20);
    ahb_read(REG_STATUS, OKAY, status, got_error);
    if (status[1:0] != 2'b00)
      mismatch($sformatf("STATUS 0x%08h after the core reset ended, expected idle", status));
    ports_quiet = 1'b0;
  endtask

  task automatic test_core_reset();
    string name = "basic";
    real report_leads [3] = '{0.1, 0.45, 0.8};
    real port_leads [8] = '{0.1, 0.2, 0.3, 0.4, 0.5, 0.6, 0.7, 0.8};
    void'($value$plusargs("case=%s", name));
    load_case(name);
    configure();
    check_status_after_report(0);

    // reset in the neighbor phase
    phase = "core reset in the neighbor phase";
    start_report(OKAY);
    reports_before = reports_seen;
    set_expected_report(0, 0);
    expect_report = 1'b1;
    wait_clk(ARM_CYCLES);
    fork
      send_re();
      send_ch();
    join_none
    while (re_sent < 2000)
      @(posedge clk);
    pulse_core_reset(40);

    // reset after beat 4n + 2 of the ch stream, in the middle of an RB
    phase = "core reset in the middle of an RB";
    configure();
    start_report(OKAY);
    set_expected_report(0, 0);
    expect_report = 1'b1;
    ch_limit = 4 * 37 + 2;
    wait_clk(ARM_CYCLES);
    fork
      send_re();
      send_ch();
    join_none
    while (ch_sent < ch_limit)
      @(posedge clk);
    wait_clk(30);
    pulse_core_reset(40);
    ch_limit = 1 << 30;

    // reset in the scoring phase, with every sample RE taken
    phase = "core reset in the scoring phase";
    configure();
    start_report(OKAY);
    set_expected_report(0, 0);
    expect_report = 1'b1;
    wait_clk(ARM_CYCLES);
    fork
      send_re();
      send_ch();
    join_none
    while (!re_done || ch_sent < 4 * 50 + 1)
      @(posedge clk);
    pulse_core_reset(40);

    // reset with a report beat waiting for rpt_ready
    phase = "core reset during the report";
    configure();
    start_report(OKAY);
    rpt_mode = 3;
    set_expected_report(0, 0);
    expect_report = 1'b1;
    wait_clk(ARM_CYCLES);
    fork
      send_re();
      send_ch();
    join_none
    while (!rpt_valid)
      @(posedge clk);
    @(negedge clk);
    rpt_mode = 0;
    @(negedge clk);
    rpt_mode = 3;
    wait_clk(10);
    pulse_core_reset(40);
    rpt_mode = 0;
    check_status_after_report(0);

    // reset edge against the clk edge, report beat waiting
    phase = "core reset edge, report beat waiting";
    foreach (report_leads[i]) begin
      start_report(OKAY);
      rpt_mode = 3;
      set_expected_report(0, 0);
      expect_report = 1'b1;
      wait_clk(ARM_CYCLES);
      fork
        send_re();
        send_ch();
      join_none
      for (int waited = 0; !rpt_valid; waited++) begin
        if (waited == 60000) begin
          mismatch("no report beat after 60000 cycles");
          finish_bench();
        end
        @(posedge clk);
      end
      wait_clk(3);
      core_reset_ahead_of_edge(report_leads[i], 1'b1);
    end

    // reset edge against the clk edge, serving port open
    phase = "core reset edge, serving port open";
    foreach (port_leads[i]) begin
      start_report(OKAY);
      set_expected_report(0, 0);
      expect_report = 1'b1;
      wait_clk(ARM_CYCLES);
      fork
        send_re();
      join_none
      for (int waited = 0; !(ch_ready && re_sent > 0); waited++) begin
        if (waited == 200) begin
          mismatch($sformatf("ch_ready still low %0d cycles after RE beat 0", waited));
          break;
        end
        @(posedge clk);
      end
      wait_clk(4);
      core_reset_ahead_of_edge(port_leads[i], 1'b0);
    end
    check_status_after_report(0);

    // a clean report afterwards
    phase = "report after core resets";
    full_report(9'h104);

    // a debug read that meets a core reset ends with ERROR or with the right word
    phase = "debug read during core reset";
    for (int delay = 0; delay < 8; delay += 2) begin
      logic [31:0] data;
      logic [31:0] status;
      bit got_error;
      ahb_write(REG_DBG_ADDR, {20'd0, 4'd2, 8'(17 + delay)}, OKAY, "DBG_ADDR smp0");
      fork
        ahb_read(REG_DBG_DATA0, EITHER, data, got_error);
        begin
          wait_hclk(1 + delay / 2);
          @(negedge clk);
          rst_n = 1'b0;
          wait_clk(24);
          @(negedge clk);
          rst_n = 1'b1;
        end
      join
      if (!got_error && data != smp0_mem[17 + delay][31:0])
        mismatch($sformatf("debug read met a core reset and returned 0x%08h, smp0 word %0d is 0x%08h", data,
                           17 + delay, smp0_mem[17 + delay][31:0]));
      wait_hclk(24);
      ahb_read(REG_STATUS, OKAY, status, got_error);
      if (status[2:0] != 3'b000)
        mismatch($sformatf("STATUS 0x%08h after a debug read met a core reset", status));
      ahb_check(REG_DBG_DATA0, smp0_mem[17 + delay][31:0], '1, "debug read after the core reset");
    end
  endtask

  // A DBG_DATA0 read is cut by a fabric reset wait_cycles wait states in,
  // and a CELL write follows after idle_cycles IDLE transfers, from the first
  // cycle after hresetn rises. The interconnect is reset with the bus, so
  // ahb_hready stays high until the first address phase after the release.
  int stretch_waits_min = 1000;
  int stretch_waits_max = 0;

  task automatic fabric_reset_in_debug_read(int wait_cycles, real fraction, int idle_cycles, logic [31:0] value);
    int write_slot;
    int waits;
    int response_edge;

    // debug read up to its wait state
    @(negedge hclk);
    data_owner = KIND_NONE;
    ahb_hsel <= 1'b1;
    ahb_htrans <= 2'b10;
    ahb_haddr <= REG_DBG_DATA0;
    ahb_hwrite <= 1'b0;
    ahb_hsize <= 3'd2;
    @(posedge hclk);
    @(negedge hclk);
    data_owner = KIND_XFER;
    ahb_hsel <= 1'b0;
    ahb_htrans <= 2'b00;
    for (int i = 0; i <= wait_cycles; i++) begin
      @(posedge hclk);
      if (ahb_hreadyout)
        mismatch($sformatf("debug read ended after %0d wait states, ahead of the fabric reset", i));
    end

    // hresetn low for two hclk edges, released just after the second
    #(fraction * hclk_period_ns);
    hresetn = 1'b0;
    data_owner = KIND_NONE;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    wait_hclk(2);
    #(SETTLE_NS);
    hresetn = 1'b1;

    ahb_ops.delete();
    op_idle(idle_cycles);
    write_slot = ahb_ops.size();
    op_write(REG_CELL, value, OKAY, "CELL write in the reset stretch");
    op_idle(2);
    op_read(REG_CELL, OKAY, 1'b1, value, '1, "CELL read back after the stretch");
    ahb_run();
    // The four-cycle stretch holds the write, so its response cannot come
    // before the fifth hclk edge after the one that released hresetn.
    waits = ahb_ops[write_slot].waits;
    response_edge = idle_cycles + waits + 2;
    if (response_edge < 5)
      mismatch($sformatf("CELL write in cycle %0d after hresetn rose ended at edge %0d after the release (%0d waits)",
                         idle_cycles + 1, response_edge, waits));
    stretch_waits_min = (waits < stretch_waits_min) ? waits : stretch_waits_min;
    stretch_waits_max = (waits > stretch_waits_max) ? waits : stretch_waits_max;
  endtask

  task automatic test_fabric_reset();
    string name = "two_port";
    logic [31:0] status;
    logic [31:0] data;
    bit got_error;
    void'($value$plusargs("case=%s", name));
    load_case(name);
    phase = {"configure ", case_name};
    configure();
    start_report(OKAY);
    set_expected_report(0, 0);
    expect_report = 1'b1;
    reports_before = reports_seen;
    wait_clk(ARM_CYCLES);
    fork
      send_re();
      send_ch();
    join_none

    // pulse hresetn while the lanes are scoring
    phase = "fabric reset while scoring";
    while (!re_done || ch_sent < 200)
      @(posedge clk);
    @(negedge hclk);
    hresetn = 1'b0;
    wait_hclk(6);
    release_hresetn = 1'b1;

    // a write and a read in the first cycle after hresetn rises
    ahb_ops.delete();
    op_write(REG_DBG_ADDR, 32'h0000_0123, OKAY, "DBG_ADDR write in the first cycle after fabric reset");
    op_read(REG_DBG_ADDR, OKAY, 1'b1, 32'h0000_0123, 32'hFFF, "DBG_ADDR read back");
    ahb_run();
    $display("first write after hresetn: %0d wait states", ahb_ops[0].waits);

    // defaults, busy, and ERROR for START and debug reads during the old report
    ahb_ops.delete();
    op_read(REG_CELL, OKAY, 1'b1, CELL_DEFAULT, '1, "CELL default");
    op_read(REG_SAMPLE, OKAY, 1'b1, SAMPLE_DEFAULT, '1, "SAMPLE default");
    op_read(REG_SCALE, OKAY, 1'b1, SCALE_DEFAULT, '1, "SCALE default");
    op_read(REG_LANES, OKAY, 1'b1, 32'((1 << lanes) - 1), '1, "LANES default");
    op_read(REG_STATUS, OKAY, 1'b1, 32'h1, 32'h7, "STATUS busy with the old report");
    op_write(REG_CTRL, 32'h1, ERROR, "START during the old report");
    op_read(REG_DBG_DATA0, ERROR, 1'b0, '0, '0, "debug read during the old report");
    ahb_run();
    if (reports_seen != reports_before)
      mismatch("the report ended before the checks after the fabric reset had run");

    phase = "report after fabric reset";
    while (reports_seen == reports_before)
      @(posedge clk);
    while (!(re_done && ch_done))
      @(posedge clk);
    wait_idle(200);
    check_counters(0, 0);
    check_srams(9'h002);

    // fabric reset while idle, then a configuration write and read at once
    phase = "fabric reset while idle";
    @(negedge hclk);
    hresetn = 1'b0;
    wait_hclk(6);
    release_hresetn = 1'b1;
    ahb_ops.delete();
    op_write(REG_CELL, cfg_cell, OKAY, "CELL write in the first cycle after fabric reset");
    op_read(REG_CELL, OKAY, 1'b1, cfg_cell, '1, "CELL read back");
    op_read(REG_SCALE, OKAY, 1'b1, SCALE_DEFAULT, '1, "SCALE default");
    ahb_run();

    // fabric reset under a waiting debug read
    // Every try writes CELL with a value of its own, because each reset
    // returns CELL to 0x00040000.
    phase = "fabric reset under a debug read";
    for (int try_index = 0; try_index < 32; try_index++) begin
      fabric_reset_in_debug_read(try_index % 5, (real'(try_index % 8) + 0.5) / 8.0, (try_index / 8) % 2,
                                 32'h0A15_0100 + 32'(try_index));
      wait_hclk(8);
    end
    $display("32 fabric resets under a debug read: the CELL write behind them took %0d to %0d wait states",
             stretch_waits_min, stretch_waits_max);

    phase = "report after fabric reset while idle";
    reports_register = -1;
    full_report(9'h000);
  endtask

  task automatic test_errors();
    string name = "basic";
    logic [31:0] data;
    logic [31:0] status;
    bit got_error;
    int waits;
    void'($value$plusargs("case=%s", name));
    load_case(name);
    phase = "register access rules";
    configure();

    // unmapped addresses, read-only registers and non-word transfers
    ahb_ops.delete();
    op_read(12'h01C, ERROR, 1'b0, '0, '0, "unmapped 0x01C");
    op_write(12'h02C, 32'h1, ERROR, "unmapped 0x02C");
    op_read(12'h050, ERROR, 1'b0, '0, '0, "unmapped 0x050");
    op_write(12'hFFC, 32'h1, ERROR, "unmapped 0xFFC");
    op_write(REG_ID, 32'h0, ERROR, "write to ID");
    op_write(REG_STATUS, 32'h0, ERROR, "write to STATUS");
    op_write(REG_CLAMPS, 32'h0, ERROR, "write to CLAMPS");
    op_sized(1'b1, REG_CELL, 3'd0, ERROR, "byte write to CELL");
    op_sized(1'b1, REG_CELL + 12'h2, 3'd1, ERROR, "halfword write to CELL");
    op_sized(1'b0, REG_SAMPLE + 12'h1, 3'd0, ERROR, "byte read of SAMPLE");
    op_sized(1'b1, REG_CELL + 12'h1, 3'd2, ERROR, "misaligned word write");
    op_idle(2);
    op_read(REG_CELL, OKAY, 1'b1, cfg_cell, '1, "CELL unchanged");
    ahb_run();

    // read-write registers keep their own values
    // Every register is written in both orders with fields distinct from the
    // others, so a write decoded into a second register shows in the read
    // back. SAMPLE and DBG_ADDR differ only in address bit 5.
    phase = "register read back";
    ahb_ops.delete();
    op_write(REG_DBG_ADDR, 32'h0000_0A5C, OKAY, "DBG_ADDR written first");
    op_write(REG_CELL, 32'h0A25_10C3, OKAY, "CELL");
    op_write(REG_SAMPLE, 32'h1B2A_4839, OKAY, "SAMPLE");
    op_write(REG_SCALE, 32'h1234_0005, OKAY, "SCALE");
    op_write(REG_LANES, 32'h1, OKAY, "LANES");
    op_read(REG_DBG_ADDR, OKAY, 1'b1, 32'h0000_0A5C, '1, "DBG_ADDR after the other writes");
    op_read(REG_CELL, OKAY, 1'b1, 32'h0A25_10C3, '1, "CELL read back");
    op_read(REG_SAMPLE, OKAY, 1'b1, 32'h1B2A_4839, '1, "SAMPLE read back");
    op_read(REG_SCALE, OKAY, 1'b1, 32'h1234_0005, '1, "SCALE read back");
    op_read(REG_LANES, OKAY, 1'b1, 32'h1, '1, "LANES read back");
    op_write(REG_LANES, 32'h2, OKAY, "LANES written first");
    op_write(REG_SCALE, 32'h00A0_000C, OKAY, "SCALE");
    op_write(REG_SAMPLE, 32'h7362_5140, OKAY, "SAMPLE");
    op_write(REG_CELL, 32'h0310_0151, OKAY, "CELL");
    op_write(REG_DBG_ADDR, 32'h0000_03B7, OKAY, "DBG_ADDR");
    op_read(REG_LANES, OKAY, 1'b1, 32'h2, '1, "LANES after the other writes");
    op_read(REG_SCALE, OKAY, 1'b1, 32'h00A0_000C, '1, "SCALE read back");
    op_read(REG_SAMPLE, OKAY, 1'b1, 32'h7362_5140, '1, "SAMPLE read back");
    op_read(REG_CELL, OKAY, 1'b1, 32'h0310_0151, '1, "CELL read back");
    op_read(REG_DBG_ADDR, OKAY, 1'b1, 32'h0000_03B7, '1, "DBG_ADDR read back");
    op_write(REG_CELL, cfg_cell, OKAY, "CELL restored");
    op_write(REG_SAMPLE, cfg_sample, OKAY, "SAMPLE restored");
    op_write(REG_SCALE, cfg_scale, OKAY, "SCALE restored");
    op_write(REG_LANES, cfg_lanes, OKAY, "LANES restored");
    ahb_run();

    // invalid configurations are refused at START
    phase = "invalid configurations";
    ahb_write(REG_CELL, {cfg_cell[31:9], 9'd504}, OKAY, "CELL_ID 504");
    start_report(ERROR);
    ahb_write(REG_CELL, {cfg_cell[31:9], 9'd511}, OKAY, "CELL_ID 511");
    start_report(ERROR);
    ahb_write(REG_CELL, {cfg_cell[31:22], 2'd3, cfg_cell[19:0]}, OKAY, "MOD 3");
    start_report(ERROR);
    ahb_write(REG_CELL, cfg_cell, OKAY, "CELL restored");
    ahb_write(REG_SAMPLE, 32'h3635_9697, OKAY, "three sample symbols");
    start_report(ERROR);
    ahb_write(REG_SAMPLE, 32'h363E_969E, OKAY, "sample symbol 14");
    start_report(ERROR);
    ahb_write(REG_SAMPLE, 32'h36C5_9695, OKAY, "sample subcarrier 12");
    start_report(ERROR);
    ahb_write(REG_SAMPLE, cfg_sample, OKAY, "SAMPLE restored");
    ahb_write(REG_LANES, 32'h0, OKAY, "empty lane mask");
    start_report(ERROR);
    ahb_write(REG_LANES, 32'h1 << lanes, EITHER, "lane that does not exist");
    start_report(ERROR);
    ahb_read(REG_STATUS, OKAY, status, got_error);
    if (status[0])
      mismatch($sformatf("STATUS 0x%08h: BUSY after refused starts", status));

    // configuration writes and START right behind an accepted START
    phase = "writes behind START";
    configure();
    ahb_ops.delete();
    op_write(REG_CTRL, 32'h1, OKAY, "START");
    op_write(REG_CELL, cfg_cell ^ 32'h1FF, ERROR, "CELL right after START");
    op_write(REG_CTRL, 32'h1, ERROR, "second START");
    op_write(REG_SAMPLE, 32'h0, ERROR, "SAMPLE after START");
    op_write(REG_SCALE, 32'h0, ERROR, "SCALE after START");
    op_write(REG_LANES, 32'h1, ERROR, "LANES after START");
    op_read(REG_CELL, OKAY, 1'b1, cfg_cell, '1, "CELL unchanged after START");
    op_read(REG_DBG_DATA0, ERROR, 1'b0, '0, '0, "debug read while busy");
    ahb_run();
    armed = 1'b1;

    // unmarked REs and a foreign ch stream ahead of the report
    phase = "dropped and discarded beats";
    re_unmarked = 37;
    ch_wrong = 6;
    stream_report(60000);
    wait_idle(200);
    check_status_after_report(1);
    check_counters(re_unmarked, ch_wrong);
    re_unmarked = 0;
    ch_wrong = 0;

    // RE beats go on past beat 5,199 until the engine is idle
    // Every beat after 5,199 counts as dropped until the core stops counting,
    // so the model cannot give the figure. Beat 3 must equal the registers.
    phase = "RE beats past the report";
    start_report(OKAY);
    reports_before = reports_seen;
    set_expected_report(0, 0);
    expect_report = 1'b1;
    counts_from_registers = 1'b1;
    re_trailing = 1'b1;
    wait_clk(ARM_CYCLES);
    fork
      send_re();
      send_ch();
    join_none
    for (int waited = 0; reports_seen == reports_before; waited++) begin
      if (waited == 60000) begin
        mismatch($sformatf("no report after %0d cycles: %0d RE beats sent, %0d ch beats taken", waited, re_sent,
                           ch_sent));
        finish_bench();
      end
      @(posedge clk);
    end
    wait_idle(200);
    re_trailing = 1'b0;
    while (!(re_done && ch_done))
      @(posedge clk);
    counts_from_registers = 1'b0;
    check_status_after_report(1);
    ahb_ops.delete();
    op_read(REG_DROPPED, OKAY, 1'b1, {16'd0, taken_beats[3][15:0]}, '1, "DROPPED against beat 3");
    op_read(REG_DISCARDED, OKAY, 1'b1, {16'd0, taken_beats[3][31:16]}, '1, "DISCARDED against beat 3");
    op_read(REG_CLAMPS, OKAY, 1'b1, {16'd0, taken_beats[0][55:40]}, '1, "CLAMPS against beat 0");
    ahb_run();
    $display("%0d RE beats after beat 5,199, beat 3 counts %0d dropped and %0d discarded",
             re_trailing_sent, taken_beats[3][15:0], taken_beats[3][31:16]);

    // a debug read with clk stopped times out and leaves DBG_STALE
    phase = "debug read with clk stopped";
    wait_clk(4);
    clk_enable = 1'b0;
    wait_hclk(4);
    ahb_ops.delete();
    op_write(REG_DBG_ADDR, {20'd0, 4'd0, 8'd5}, OKAY, "DBG_ADDR nest0 word 5");
    op_read(REG_DBG_DATA0, ERROR, 1'b0, '0, '0, "debug read with clk stopped");
    op_read(REG_STATUS, OKAY, 1'b1, 32'h4, 32'h7, "DBG_STALE after the timeout");
    op_read(REG_DBG_DATA0, ERROR, 1'b0, '0, '0, "debug read while DBG_STALE");
    op_write(REG_DBG_ADDR, {20'd0, 4'd0, 8'd150}, OKAY, "DBG_ADDR nest0 word 150");
    ahb_run();
    waits = ahb_ops[1].waits;
    if (waits < DEBUG_TIMEOUT_HCLK || waits > DEBUG_TIMEOUT_HCLK + 2)
      mismatch($sformatf("debug read with clk stopped ended after %0d wait cycles", waits));
    if (nest0_mem[5][31:0] == nest0_mem[150][31:0])
      mismatch("case data: nest0 words 5 and 150 are equal, the stale-data check cannot tell them apart");

    // after clk restarts, ERROR while DBG_STALE is set, then fresh data
    clk_enable = 1'b1;
    for (int i = 0; i < 40; i++) begin
      ahb_read(REG_STATUS, OKAY, status, got_error);
      ahb_read(REG_DBG_DATA0, EITHER, data, got_error);
      if (!got_error && data != nest0_mem[150][31:0])
        mismatch($sformatf("debug read after restart returned 0x%08h, nest0 word 150 is 0x%08h (word 5 is 0x%08h)",
                           data, nest0_mem[150][31:0], nest0_mem[5][31:0]));
      if (got_error && !status[2])
        $display("note: debug read %0d after restart got ERROR with DBG_STALE clear just before", i);
      if (!status[2] && !got_error)
        break;
      if (i == 39)
        mismatch("DBG_STALE never cleared after clk restarted");
    end
    ahb_ops.delete();
    op_read(REG_STATUS, OKAY, 1'b1, 32'h0, 32'h7, "STATUS after the stale read cleared");
    op_write(REG_DBG_ADDR, {20'd0, 4'd0, 8'd151}, OKAY, "DBG_ADDR nest0 word 151");
    for (int part = 0; part < 4; part++)
      op_read(REG_DBG_DATA0 + 12'(4 * part), OKAY, 1'b1, nest0_mem[151][32 * part +: 32], '1,
              $sformatf("nest0 word 151 DBG_DATA%0d", part));
    ahb_run();
  endtask

  task automatic test_crs_samples();
    string name = "crs_samples";
    void'($value$plusargs("case=%s", name));
    load_case(name);
    full_report(9'h0FC);
  endtask

  task automatic test_vshift();
    for (int shift = 0; shift < 6; shift++) begin
      load_case($sformatf("vshift%0d", shift));
      full_report(9'h003);
    end
  endtask

  task automatic test_numeric();
    string names [4] = '{"fullscale", "rankdef", "saturate", "saturate_shift0"};
    foreach (names[i]) begin
      load_case(names[i]);
      full_report(9'h0F0);
    end
  endtask

  // Hypothesis 22 changes the report only through ram_score, because rank 1
  // wins every subband of this case.
  task automatic test_beam();
    string name = "beam";
    void'($value$plusargs("case=%s", name));
    load_case(name);
    full_report(9'h100);
  endtask

  // Main sequence
  int seed = 1;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", case_root));
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));

    // both resets with their clocks running
    repeat (10) @(posedge hclk);
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge hclk);
    hresetn = 1'b1;
    wait_hclk(4);

    phase = "ID";
    read_id();
    check_status_after_report(0);

    case (test_name)
      "workload": test_workload();
      "one_lane": test_one_lane();
      "stalls": test_stalls();
      "core_reset": test_core_reset();
      "fabric_reset": test_fabric_reset();
      "errors": test_errors();
      "crs_samples": test_crs_samples();
      "vshift": test_vshift();
      "numeric": test_numeric();
      "beam": test_beam();
      default: mismatch({"unknown test ", test_name});
    endcase

    if (report_mismatches != 0)
      $display("%0d report beats differ from the model", report_mismatches);
    finish_bench();
  end

endmodule
