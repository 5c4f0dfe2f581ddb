// Sequencer: runs one report from start to report_done on the ungated clock.
//
// At start we capture the configuration, open the root gates and, three
// cycles later, pulse start to the units and arm the RE stream. We pass the
// 5,200 beats from the first re_first to csi_regen and deal the 32
// hypotheses of each RB round robin over the enabled lanes, one round every
// eight cycles, with the next RB's G sent in the gap after the last round.
module csi_seq #(
  parameter int N_LANES = 2
) (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 start_req,
  input  logic [8:0]           set_cell_id,
  input  logic                 set_two_ports,
  input  logic [2:0]           set_pa,
  input  logic [1:0]           set_mod,
  input  logic [3:0]           set_subframe,
  input  logic [31:0]          set_sample,
  input  logic [3:0]           set_cov_shift,
  input  logic [15:0]          set_diag_load,
  input  logic [N_LANES-1:0]   set_lane_mask,

  output logic                 start,
  output logic                 busy,
  output logic [8:0]           cfg_cell_id,
  output logic                 cfg_two_ports,
  output logic [2:0]           cfg_pa,
  output logic [1:0]           cfg_mod,
  output logic [3:0]           cfg_subframe,
  output logic [15:0]          cfg_smp_l,
  output logic [15:0]          cfg_smp_k,
  output logic [3:0]           cfg_cov_shift,
  output logic [15:0]          cfg_diag_load,
  output logic [N_LANES-1:0]   lane_enable,

  input  logic                 re_valid,
  input  logic                 re_first,
  input  logic [3:0]           re_id,
  input  logic [95:0]          re_data,
  output logic                 in_valid,
  output logic [95:0]          in_data,
  output logic                 re_locked,
  output logic [3:0]           report_id,

  input  logic                 ch_discard,
  output logic [15:0]          drop_count,
  output logic [15:0]          discard_count,

  input  logic [6:0]           cov_count,
  input  logic                 g_ready,
  output logic                 g_send,
  output logic [N_LANES-1:0]   job_valid,
  output logic [5*N_LANES-1:0] job_hyp,

  input  logic                 results_done,
  input  logic                 report_done,

  output logic                 en_regen,
  output logic                 en_nest,
  output logic                 en_canc,
  output logic                 en_whiten,
  output logic                 en_report,
  output logic [N_LANES-1:0]   en_lane
);

  localparam int RE_BEATS = 5200;
  localparam int RBS = 100;
  localparam int HYPOTHESES = 32;
  localparam int ROUND_CYCLES = 8;
  localparam int LOAD_CYCLES = 7;
  localparam int PREP_CYCLES = 3;

  typedef enum logic [1:0] {
    SEQ_IDLE,
    SEQ_PREP,
    SEQ_RUN
  } seq_state_t;

  typedef enum logic [1:0] {
    RE_OFF,
    RE_ARMED,
    RE_TAKING,
    RE_DONE
  } re_state_t;

  seq_state_t seq_state;
  re_state_t  re_state;

  logic [1:0]  prep_count;
  logic [12:0] re_count;
  logic        accept;
  logic        drop;
  logic        counting;

  logic [2:0]  lane_total;
  logic [1:0]  lane_rank [N_LANES];

  logic [6:0]  g_count;
  logic        g_pending;
  logic [2:0]  g_wait;
  logic        scoring;
  logic [5:0]  round_base;
  logic [2:0]  round_wait;
  logic        round_issue;
  logic        rb_begin;
  logic        send_now;
  logic [5:0]  next_base;

  // Capture and phases
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seq_state <= SEQ_IDLE;
      prep_count <= '0;
      start <= 1'b0;
    end else begin
      start <= 1'b0;
      case (seq_state)
        SEQ_IDLE: begin
          if (start_req) begin
            seq_state <= SEQ_PREP;
            prep_count <= 2'(PREP_CYCLES - 1);
          end
        end
        SEQ_PREP: begin
          prep_count <= prep_count - 2'd1;
          if (prep_count == 2'd0) begin
            seq_state <= SEQ_RUN;
            start <= 1'b1;
          end
        end
        default: begin
          if (report_done)
            seq_state <= SEQ_IDLE;
        end
      endcase
    end
  end

  assign busy = seq_state != SEQ_IDLE;

  // The fabric holds these words stable from the start write until the
  // report ends, so one capture edge is enough.
  always_ff @(posedge clk) begin
    if (seq_state == SEQ_IDLE && start_req) begin
      cfg_cell_id <= set_cell_id;
      cfg_two_ports <= set_two_ports;
      cfg_pa <= set_pa;
      cfg_mod <= set_mod;
      cfg_subframe <= set_subframe;
      for (int j = 0; j < 4; j++) begin
        cfg_smp_l[4 * j +: 4] <= set_sample[8 * j +: 4];
        cfg_smp_k[4 * j +: 4] <= set_sample[8 * j + 4 +: 4];
      end
      cfg_cov_shift <= set_cov_shift;
      cfg_diag_load <= set_diag_load;
    end
  end

  // Lane enables and ranks
  function automatic logic [2:0] lanes_below(logic [N_LANES-1:0] mask, int lane);
    logic [2:0] count;
    count = '0;
    for (int k = 0; k < N_LANES; k++) begin
      if (k < lane && mask[k])
        count = count + 3'd1;
    end
    return count;
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_enable <= '0;
      lane_total <= 3'd1;
      for (int i = 0; i < N_LANES; i++)
        lane_rank[i] <= '0;
    end else if (seq_state == SEQ_IDLE && start_req) begin
      lane_enable <= set_lane_mask;
      lane_total <= lanes_below(set_lane_mask, N_LANES);
      for (int i = 0; i < N_LANES; i++)
        lane_rank[i] <= 2'(lanes_below(set_lane_mask, i));
    end
  end

  // RE stream
  assign accept = re_valid && ((re_state == RE_ARMED && re_first) || re_state == RE_TAKING);
  assign drop = re_valid && !accept;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      re_state <= RE_OFF;
      re_count <= '0;
      re_locked <= 1'b0;
      report_id <= '0;
    end else begin
      if (seq_state == SEQ_IDLE && start_req) begin
        re_state <= RE_OFF;
        re_locked <= 1'b0;
      end else if (start) begin
        re_state <= RE_ARMED;
      end else if (accept) begin
        re_count <= re_count + 13'd1;
        if (re_state == RE_ARMED) begin
          re_state <= RE_TAKING;
          re_count <= 13'd1;
          re_locked <= 1'b1;
          report_id <= re_id;
        end else if (re_count == 13'(RE_BEATS - 1)) begin
          re_state <= RE_DONE;
        end
      end
    end
  end

  // The RE port register feeds the regenerator's input stage directly, because
  // that cycle counts against the 16-cycle budget to the residual write.
  assign in_valid = accept;
  assign in_data = re_data;

  // Error counters
  // They stop once the report unit has summed its last result, because it
  // sends them in beat 3 and the fabric copies them at report_done.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counting <= 1'b0;
      drop_count <= '0;
      discard_count <= '0;
    end else if (seq_state == SEQ_IDLE && start_req) begin
      counting <= 1'b1;
      drop_count <= '0;
      discard_count <= '0;
    end else begin
      if (results_done)
        counting <= 1'b0;
      if (counting && drop && drop_count != 16'hFFFF)
        drop_count <= drop_count + 16'd1;
      if (counting && ch_discard && discard_count != 16'hFFFF)
        discard_count <= discard_count + 16'd1;
    end
  end

  // G transfers and job rounds
  // A G transfer may start once the last round of the previous RB has gone
  // out. Round 0 of the new RB then waits until the four columns are in
  // the lanes' load buffers, because that job swaps the buffers.
  assign send_now = seq_state == SEQ_RUN && g_ready && !g_send && !g_pending && !scoring
                 && g_count != 7'(RBS);
  assign rb_begin = g_pending && !scoring && g_wait == 3'd0 && round_wait == 3'd0;
  assign round_issue = rb_begin || (scoring && round_wait == 3'd0);
  assign next_base = (rb_begin ? 6'd0 : round_base) + 6'(lane_total);

  always_ff @(posedge clk) begin
    if (!rst_n || seq_state != SEQ_RUN) begin
      g_send <= 1'b0;
      g_count <= '0;
      g_pending <= 1'b0;
      g_wait <= '0;
      scoring <= 1'b0;
      round_base <= '0;
      round_wait <= '0;
    end else begin
      g_send <= send_now;

      if (send_now) begin
        g_count <= g_count + 7'd1;
        g_pending <= 1'b1;
        g_wait <= 3'(LOAD_CYCLES - 1);
      end else if (g_wait != 3'd0) begin
        g_wait <= g_wait - 3'd1;
      end

      if (round_wait != 3'd0)
        round_wait <= round_wait - 3'd1;

      if (round_issue) begin
        round_wait <= 3'(ROUND_CYCLES - 1);
        round_base <= next_base;
        scoring <= next_base < 6'(HYPOTHESES);
        if (rb_begin)
          g_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_valid <= '0;
    end else begin
      for (int i = 0; i < N_LANES; i++) begin
        job_valid[i] <= round_issue && lane_enable[i]
                     && (rb_begin ? 6'd0 : round_base) + 6'(lane_rank[i]) < 6'(HYPOTHESES);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (round_issue) begin
      for (int i = 0; i < N_LANES; i++)
        job_hyp[5 * i +: 5] <= 5'((rb_begin ? 6'd0 : round_base) + 6'(lane_rank[i]));
    end
  end

  // Root gate enables
  // Each unit keeps its clock until a later event proves it idle: the
  // regenerator and estimator until every covariance is written, the
  // canceller until every G has been sent, the whitening unit until round 0
  // of the last RB, and the report unit and the lanes until report_done.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      en_regen <= 1'b0;
      en_nest <= 1'b0;
      en_canc <= 1'b0;
      en_whiten <= 1'b0;
      en_report <= 1'b0;
      en_lane <= '0;
    end else if (seq_state == SEQ_IDLE && start_req) begin
      en_regen <= 1'b1;
      en_nest <= 1'b1;
      en_canc <= 1'b1;
      en_whiten <= 1'b1;
      en_report <= 1'b1;
      en_lane <= set_lane_mask;
    end else if (seq_state == SEQ_RUN) begin
      if (re_state == RE_DONE && cov_count == 7'(RBS)) begin
        en_regen <= 1'b0;
        en_nest <= 1'b0;
      end
      if (g_count == 7'(RBS)) begin
        en_canc <= 1'b0;
        if (!g_pending)
          en_whiten <= 1'b0;
      end
      if (report_done) begin
        en_report <= 1'b0;
        en_lane <= '0;
      end
    end
  end

endmodule
