// Register block: AHB-Lite subordinate on hclk and every crossing to clk.
//
// Each transfer takes one wait state, in which we decode the stored address
// phase and pick OKAY, ERROR or a debug wait. Configuration goes to the core
// as held words qualified by a start toggle, and status and debug data come
// back the same way. Toggle receivers copy their synchronizer output while
// either domain is in reset, so a reset never looks like an event.
module csi_regs #(
  parameter int N_LANES = 2
) (
  // fabric domain
  input  logic                 hclk,
  input  logic                 hrst_n,
  input  logic                 hrst_sync_n,

  input  logic                 ahb_hsel,
  input  logic [11:0]          ahb_haddr,
  input  logic [1:0]           ahb_htrans,
  input  logic                 ahb_hwrite,
  input  logic [2:0]           ahb_hsize,
  input  logic [31:0]          ahb_hwdata,
  input  logic                 ahb_hready,
  output logic [31:0]          ahb_hrdata,
  output logic                 ahb_hreadyout,
  output logic                 ahb_hresp,

  // held configuration words, read by csi_seq at start
  output logic [8:0]           set_cell_id,
  output logic                 set_two_ports,
  output logic [2:0]           set_pa,
  output logic [1:0]           set_mod,
  output logic [3:0]           set_subframe,
  output logic [31:0]          set_sample,
  output logic [3:0]           set_cov_shift,
  output logic [15:0]          set_diag_load,
  output logic [N_LANES-1:0]   set_lane_mask,

  // core domain
  input  logic                 clk,
  input  logic                 rst_n,
  output logic                 start_req,
  input  logic                 seq_busy,
  input  logic                 report_done,
  input  logic [3:0]           report_id,
  input  logic [15:0]          drop_count,
  input  logic [15:0]          discard_count,
  input  logic [15:0]          clamp_count,

  output logic [8:0]           dbg_read,
  output logic [7:0]           dbg_addr,
  output logic [3:0]           dbg_select,
  input  logic [127:0]         dbg_rdata
);

  localparam int LANE_BITS = 4;
  localparam logic [LANE_BITS-1:0] LANES_ALL = LANE_BITS'((1 << N_LANES) - 1);

  // Register word index (byte address / 4)
  localparam logic [9:0] R_ID        = 10'h000;
  localparam logic [9:0] R_CTRL      = 10'h001;
  localparam logic [9:0] R_STATUS    = 10'h002;
  localparam logic [9:0] R_CELL      = 10'h003;
  localparam logic [9:0] R_SAMPLE    = 10'h004;
  localparam logic [9:0] R_SCALE     = 10'h005;
  localparam logic [9:0] R_LANES     = 10'h006;
  localparam logic [9:0] R_DROPPED   = 10'h008;
  localparam logic [9:0] R_DISCARDED = 10'h009;
  localparam logic [9:0] R_CLAMPS    = 10'h00A;
  localparam logic [9:0] R_DBG_ADDR  = 10'h00C;
  localparam logic [9:0] R_DBG_DATA0 = 10'h010;
  localparam logic [9:0] R_DBG_DATA3 = 10'h013;

  localparam int DEBUG_TIMEOUT = 16;

  typedef enum logic [2:0] {
    BUS_IDLE,
    BUS_DECIDE,
    BUS_DEBUG,
    BUS_DONE,
    BUS_ERROR,
    BUS_ERROR_LAST
  } bus_state_t;

  logic [2:0] pin_low_history;

  bus_state_t bus_state;

  logic        transfer;
  logic [11:0] dp_addr;
  logic        dp_write;
  logic [2:0]  dp_size;
  logic [9:0]  dp_index;

  logic [LANE_BITS-1:0] lane_mask;
  logic [11:0] debug_word;
  logic        start_toggle;
  logic        busy_flag;
  logic        debug_request;
  logic [3:0]  debug_timer;
  logic [31:0] debug_data;
  logic [7:0]  reports;
  logic [3:0]  last_id;
  logic [15:0] dropped;
  logic [15:0] discarded;
  logic [15:0] clamps;
  logic        done_ref;

  logic        core_ok_sync;
  logic        core_in_reset;
  logic        core_running;
  logic        done_sync;
  logic        ack_sync;

  logic        engine_busy;
  logic        debug_outstanding;
  logic        done_event;
  logic        fabric_quiet;

  logic        mapped;
  logic        read_only;
  logic        is_config;
  logic        is_ctrl;
  logic        is_debug_data;
  logic        config_ok;
  logic        distinct_ok;
  logic        bus_error;
  logic        write_commit;
  logic        start_commit;

  logic         fabric_ok_sync;
  logic         start_sync;
  logic         start_ref;
  logic         core_quiet;
  logic         start_event;
  logic         core_run;
  logic [3:0]   run_tail;
  logic         done_pending;
  logic         done_toggle;
  logic [3:0]   status_id;
  logic [15:0]  status_drops;
  logic [15:0]  status_discards;
  logic [15:0]  status_clamps;

  logic         request_sync;
  logic         debug_seen;
  logic         debug_ack;
  logic [3:0]   debug_step;
  logic [127:0] debug_hold;

  // Core to fabric synchronizers
  csi_sync #(.STAGES(2)) core_reset_sync (
    .clk(hclk),
    .d(rst_n),
    .q(core_ok_sync)
  );

  csi_sync #(.STAGES(2)) core_run_sync (
    .clk(hclk),
    .d(core_run),
    .q(core_running)
  );

  csi_sync #(.STAGES(3)) done_toggle_sync (
    .clk(hclk),
    .d(done_toggle),
    .q(done_sync)
  );

  csi_sync #(.STAGES(3)) ack_toggle_sync (
    .clk(hclk),
    .d(debug_ack),
    .q(ack_sync)
  );

  assign core_in_reset = !core_ok_sync;
  assign fabric_quiet = !hrst_n || core_in_reset;

  // A report that survived a fabric reset still counts as busy through the
  // running level, whose synchronizer the fabric reset does not touch.
  assign engine_busy = busy_flag || core_running;
  assign debug_outstanding = debug_request != ack_sync;
  assign done_event = !fabric_quiet && (done_sync != done_ref);

  // Address phase
  // The address-phase register has no reset, so a transfer presented in the
  // first cycle after hresetn rises is kept and answered once the stretched
  // reset has released.
  assign transfer = ahb_hsel && ahb_htrans[1];

  always_ff @(posedge hclk) begin
    if (ahb_hready && transfer) begin
      dp_addr <= ahb_haddr;
      dp_write <= ahb_hwrite;
      dp_size <= ahb_hsize;
    end
  end

  assign dp_index = dp_addr[11:2];

  // Address decode
  always_comb begin
    mapped = 1'b1;
    read_only = 1'b0;
    is_config = 1'b0;
    is_ctrl = 1'b0;
    is_debug_data = 1'b0;
    case (dp_index)
      R_ID, R_STATUS, R_DROPPED, R_DISCARDED, R_CLAMPS: read_only = 1'b1;
      R_CTRL: is_ctrl = 1'b1;
      R_CELL, R_SAMPLE, R_SCALE, R_LANES: is_config = 1'b1;
      R_DBG_ADDR: ;
      default: begin
        if (dp_index >= R_DBG_DATA0 && dp_index <= R_DBG_DATA3) begin
          read_only = 1'b1;
          is_debug_data = 1'b1;
        end else begin
          mapped = 1'b0;
        end
      end
    endcase
  end

  // Configuration check for START
  logic [3:0] sample_symbol [4];
  logic [3:0] sample_carrier [4];
  logic       range_ok;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      sample_symbol[j] = set_sample[8 * j +: 4];
      sample_carrier[j] = set_sample[8 * j + 4 +: 4];
    end
  end

  always_comb begin
    range_ok = 1'b1;
    for (int j = 0; j < 4; j++) begin
      if (sample_symbol[j] > 4'd13 || sample_carrier[j] > 4'd11)
        range_ok = 1'b0;
    end
  end

  // At most two distinct symbols: every sample lies in the symbol of sample
  // 0 or in the first symbol that differs from it.
  logic [3:0] other_symbol;

  always_comb begin
    other_symbol = sample_symbol[0];
    for (int j = 3; j >= 1; j--) begin
      if (sample_symbol[j] != sample_symbol[0])
        other_symbol = sample_symbol[j];
    end
  end

  always_comb begin
    distinct_ok = 1'b1;
    for (int j = 1; j < 4; j++) begin
      if (sample_symbol[j] != sample_symbol[0] && sample_symbol[j] != other_symbol)
        distinct_ok = 1'b0;
    end
  end

  assign config_ok = set_cell_id <= 9'd503
                  && set_mod != 2'd3
                  && range_ok
                  && distinct_ok
                  && lane_mask != '0
                  && (lane_mask & ~LANES_ALL) == '0;

  // Response decision, made in the wait state of every transfer
  always_comb begin
    bus_error = 1'b0;
    if (dp_size != 3'b010 || dp_addr[1:0] != 2'b00 || !mapped)
      bus_error = 1'b1;
    else if (dp_write && read_only)
      bus_error = 1'b1;
    else if (dp_write && is_config && engine_busy)
      bus_error = 1'b1;
    else if (dp_write && is_ctrl && (engine_busy || core_in_reset || !config_ok))
      bus_error = 1'b1;
    else if (!dp_write && is_debug_data && (engine_busy || core_in_reset || debug_outstanding))
      bus_error = 1'b1;
  end

  // A transfer taken while the internal reset is still held comes right
  // after hresetn rose, before the pin synchronizer has followed it. Keep it
  // unless the synchronized pin stays low for three cycles after the capture,
  // which only a new reset can cause.
  always_ff @(posedge hclk) begin
    if (ahb_hready && transfer)
      pin_low_history <= '0;
    else
      pin_low_history <= {pin_low_history[1:0], !hrst_sync_n};
  end

  // Data phase
  // ahb_hready is low in every wait state of ours, so seeing it high there
  // means that the bus was reset under a waiting transfer. The wait is then
  // dropped, and a transfer sampled in that cycle starts its own data phase,
  // also while hrst_n has not yet followed the pin.
  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      ahb_hresp <= 1'b0;
      if (ahb_hready && transfer) begin
        bus_state <= BUS_DECIDE;
        ahb_hreadyout <= 1'b0;
      end else if (ahb_hready || bus_state != BUS_DECIDE || &pin_low_history) begin
        bus_state <= BUS_IDLE;
        ahb_hreadyout <= 1'b1;
      end
    end else if (ahb_hready) begin
      ahb_hresp <= 1'b0;
      if (transfer) begin
        bus_state <= BUS_DECIDE;
        ahb_hreadyout <= 1'b0;
      end else begin
        bus_state <= BUS_IDLE;
        ahb_hreadyout <= 1'b1;
      end
    end else begin
      case (bus_state)
        BUS_DECIDE: begin
          if (bus_error) begin
            bus_state <= BUS_ERROR;
            ahb_hresp <= 1'b1;
          end else if (!dp_write && is_debug_data) begin
            bus_state <= BUS_DEBUG;
          end else begin
            bus_state <= BUS_DONE;
            ahb_hreadyout <= 1'b1;
          end
        end

        BUS_DEBUG: begin
          if (core_in_reset || debug_timer == 4'(DEBUG_TIMEOUT - 1)) begin
            bus_state <= BUS_ERROR;
            ahb_hresp <= 1'b1;
          end else if (!debug_outstanding) begin
            bus_state <= BUS_DONE;
            ahb_hreadyout <= 1'b1;
          end
        end

        BUS_ERROR: begin
          bus_state <= BUS_ERROR_LAST;
          ahb_hreadyout <= 1'b1;
        end

        default: begin
          ahb_hresp <= 1'b0;
          bus_state <= BUS_IDLE;
          ahb_hreadyout <= 1'b1;
        end
      endcase
    end
  end

  assign write_commit = bus_state == BUS_DONE && dp_write;
  assign start_commit = write_commit && is_ctrl && ahb_hwdata[0];

  // Configuration registers
  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      set_cell_id <= '0;
      set_two_ports <= 1'b0;
      set_pa <= 3'd4;
      set_mod <= 2'd0;
      set_subframe <= '0;
      set_sample <= 32'h3635_9695;
      set_cov_shift <= 4'd8;
      set_diag_load <= 16'd16;
      lane_mask <= LANES_ALL;
      debug_word <= '0;
    end else if (write_commit) begin
      case (dp_index)
        R_CELL: begin
          set_cell_id <= ahb_hwdata[8:0];
          set_two_ports <= ahb_hwdata[12];
          set_pa <= ahb_hwdata[18:16];
          set_mod <= ahb_hwdata[21:20];
          set_subframe <= ahb_hwdata[27:24];
        end
        R_SAMPLE: set_sample <= ahb_hwdata;
        R_SCALE: begin
          set_cov_shift <= ahb_hwdata[3:0];
          set_diag_load <= ahb_hwdata[31:16];
        end
        R_LANES: lane_mask <= ahb_hwdata[LANE_BITS-1:0];
        R_DBG_ADDR: debug_word <= ahb_hwdata[11:0];
        default: ;
      endcase
    end
  end

  assign set_lane_mask = lane_mask[N_LANES-1:0];

  // Start and busy
  // The busy flag also clears while the core is in reset, which covers a
  // start that the core reset swallowed.
  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      start_toggle <= 1'b0;
      busy_flag <= 1'b0;
    end else begin
      if (start_commit)
        start_toggle <= !start_toggle;

      if (core_in_reset)
        busy_flag <= 1'b0;
      else if (start_commit)
        busy_flag <= 1'b1;
      else if (done_event)
        busy_flag <= 1'b0;
    end
  end

  // Status from the core
  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      done_ref <= done_sync;
      reports <= '0;
      last_id <= '0;
      dropped <= '0;
      discarded <= '0;
      clamps <= '0;
    end else if (fabric_quiet) begin
      done_ref <= done_sync;
    end else if (done_event) begin
      done_ref <= done_sync;
      reports <= reports + 8'd1;
      last_id <= status_id;
      dropped <= status_drops;
      discarded <= status_discards;
      clamps <= status_clamps;
    end
  end

  // Debug read
  // A read that timed out leaves its request outstanding (the acknowledge
  // differs from the request), and further debug reads get ERROR until the
  // late acknowledge has arrived, so its data can never answer a later read.
  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      debug_request <= 1'b0;
      debug_timer <= '0;
      debug_data <= '0;
    end else begin
      if (bus_state == BUS_DECIDE && !bus_error && !dp_write && is_debug_data) begin
        debug_request <= !debug_request;
        debug_timer <= '0;
      end else if (bus_state == BUS_DEBUG) begin
        debug_timer <= debug_timer + 4'd1;
      end

      if (bus_state == BUS_DEBUG && !debug_outstanding)
        debug_data <= debug_hold[32 * dp_addr[3:2] +: 32];
    end
  end

  // Read data
  always_comb begin
    ahb_hrdata = '0;
    case (dp_index)
      R_ID: ahb_hrdata = {16'h4B43, 8'd1, 8'(N_LANES)};
      R_STATUS: ahb_hrdata = {16'd0, reports, last_id, 1'b0,
                              debug_outstanding && bus_state != BUS_DEBUG,
                              core_in_reset, engine_busy};
      R_CELL: ahb_hrdata = {4'd0, set_subframe, 2'd0, set_mod, 1'b0, set_pa,
                            3'd0, set_two_ports, 3'd0, set_cell_id};
      R_SAMPLE: ahb_hrdata = set_sample;
      R_SCALE: ahb_hrdata = {set_diag_load, 12'd0, set_cov_shift};
      R_LANES: ahb_hrdata = {28'd0, lane_mask};
      R_DROPPED: ahb_hrdata = {16'd0, dropped};
      R_DISCARDED: ahb_hrdata = {16'd0, discarded};
      R_CLAMPS: ahb_hrdata = {16'd0, clamps};
      R_DBG_ADDR: ahb_hrdata = {20'd0, debug_word};
      default: begin
        if (is_debug_data)
          ahb_hrdata = debug_data;
      end
    endcase
  end

  // Core domain
  // Fabric to core synchronizers
  csi_sync #(.STAGES(2)) fabric_reset_sync (
    .clk(clk),
    .d(hrst_n),
    .q(fabric_ok_sync)
  );

  csi_sync #(.STAGES(3)) start_toggle_sync (
    .clk(clk),
    .d(start_toggle),
    .q(start_sync)
  );

  csi_sync #(.STAGES(3)) request_toggle_sync (
    .clk(clk),
    .d(debug_request),
    .q(request_sync)
  );

  assign core_quiet = !rst_n || !fabric_ok_sync;
  assign start_event = !core_quiet && (start_sync != start_ref);

  // Start
  always_ff @(posedge clk) begin
    if (core_quiet)
      start_ref <= start_sync;
    else if (start_event)
      start_ref <= start_sync;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      start_req <= 1'b0;
    else
      start_req <= start_event;
  end

  // Running level
  // We hold it for 16 cycles after the done toggle, so that the fabric
  // always sees the toggle first and an old report's done can never clear
  // the busy flag of a new start.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_tail <= '0;
      core_run <= 1'b0;
    end else begin
      if (seq_busy || start_req)
        run_tail <= 4'd15;
      else if (run_tail != 4'd0)
        run_tail <= run_tail - 4'd1;
      core_run <= start_event || start_req || seq_busy || run_tail != 4'd0;
    end
  end

  // Done and status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_pending <= 1'b0;
      done_toggle <= 1'b0;
    end else begin
      done_pending <= report_done;
      if (done_pending)
        done_toggle <= !done_toggle;
    end
  end

  always_ff @(posedge clk) begin
    if (report_done) begin
      status_id <= report_id;
      status_drops <= drop_count;
      status_discards <= discard_count;
      status_clamps <= clamp_count;
    end
  end

  // Debug read
  // The SRAM is read only while the sequencer is idle. The word is on the
  // wrapper outputs two cycles after dbg_read, we hold it one cycle later
  // and answer with the acknowledge after that.
  always_ff @(posedge clk) begin
    if (core_quiet) begin
      debug_seen <= request_sync;
      debug_ack <= request_sync;
      debug_step <= '0;
      dbg_read <= '0;
    end else begin
      dbg_read <= '0;
      debug_step <= {debug_step[2:0], 1'b0};
      if (debug_step == 4'd0 && request_sync != debug_seen) begin
        debug_seen <= request_sync;
        debug_step <= 4'd1;
        dbg_addr <= debug_word[7:0];
        dbg_select <= debug_word[11:8];
        for (int k = 0; k < 9; k++) begin
          if (!seq_busy && debug_word[11:8] == 4'(k))
            dbg_read[k] <= 1'b1;
        end
      end
      if (debug_step[2])
        debug_hold <= dbg_rdata;
      if (debug_step[3])
        debug_ack <= debug_seen;
    end
  end

endmodule
