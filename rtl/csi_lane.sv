// Scoring lane. G of one RB is loaded one column per cycle and copied to the
// work buffer by the first job after column 3. Each job forms E = G W one
// element per cycle, builds its 2x2 Gram matrix from squares, takes the
// exact determinant on one more squarer and turns three log2 values into
// per-layer spectral efficiency. A job may start every 8 cycles, and its
// result leaves 38 cycles after job_valid.
module csi_lane (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         g_valid,
  input  logic [1:0]   g_col,
  input  logic [127:0] g_data,
  input  logic         job_valid,
  input  logic [4:0]   job_hyp,
  output logic         res_valid,
  output logic [4:0]   res_hyp,
  output logic [11:0]  res_se0,
  output logic [11:0]  res_se1,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [1:0]   scan_in,
  output logic [1:0]   scan_out
);

  // scan chains are stitched by the flow
  assign scan_out = 2'b00;

  // port registers
  logic         g_valid_q;
  logic [1:0]   g_col_q;
  logic [127:0] g_data_q;
  logic         job_valid_q;
  logic [4:0]   job_hyp_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      g_valid_q <= 1'b0;
      job_valid_q <= 1'b0;
    end else begin
      g_valid_q <= g_valid;
      job_valid_q <= job_valid;
    end
  end

  always_ff @(posedge clk) begin
    g_col_q <= g_col;
    g_data_q <= g_data;
    job_hyp_q <= job_hyp;
  end

  // Job timing. tag[t] is high in cycle t of a job, counted from job_valid
  // at the port, so tag[1] is job_valid_q. Jobs are at least 8 cycles
  // apart, so no two jobs meet on a tagged step.
  logic [37:1] tag;
  logic [37:2] tag_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_q <= '0;
    end else begin
      tag_q <= {tag_q[36:2], job_valid_q};
    end
  end

  assign tag = {tag_q, job_valid_q};

  // G double buffer
  logic [127:0] load_buffer [4];
  logic [127:0] work_buffer [4];
  logic         loaded;
  logic         swap;

  assign swap = job_valid_q && loaded;

  always_ff @(posedge clk) begin
    if (g_valid_q) begin
      load_buffer[g_col_q] <= g_data_q;
    end
    if (swap) begin
      for (int port = 0; port < 4; port++) begin
        work_buffer[port] <= load_buffer[port];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loaded <= 1'b0;
    end else if (g_valid_q && g_col_q == 2'd3) begin
      loaded <= 1'b1;
    end else if (swap) begin
      loaded <= 1'b0;
    end
  end

  // Hypothesis, carried along in steps of 8 cycles
  logic [4:0] hyp_effective_q;
  logic [4:0] hyp_gram_q;
  logic [4:0] hyp_finish_q;
  logic [4:0] hyp_log_q;
  logic [4:0] hyp_rate_q;

  always_ff @(posedge clk) begin
    if (tag[1]) begin
      hyp_effective_q <= job_hyp_q;
    end
    if (tag[9]) begin
      hyp_gram_q <= hyp_effective_q;
    end
    if (tag[17]) begin
      hyp_finish_q <= hyp_gram_q;
    end
    if (tag[25]) begin
      hyp_log_q <= hyp_finish_q;
    end
    if (tag[33]) begin
      hyp_rate_q <= hyp_log_q;
    end
  end

  // Effective channel, element k in cycle 7 + k
  logic [127:0] work [4];
  logic [16:0]  e_i;
  logic [16:0]  e_q;

  always_comb begin
    for (int port = 0; port < 4; port++) begin
      work[port] = work_buffer[port];
    end
  end

  csi_lane_effective effective (
    .clk   (clk),
    .start (job_valid_q),
    .pmi   (job_hyp_q[3:0]),
    .work  (work),
    .e_i   (e_i),
    .e_q   (e_q)
  );

  // Gram matrix, b0, b1, r and i from cycle 21
  logic        load_pair_q;
  logic [27:0] b0;
  logic [27:0] b1;
  logic [27:0] cross_real;
  logic [27:0] cross_imag;

  always_ff @(posedge clk) begin
    load_pair_q <= tag[7] | tag[9] | tag[11] | tag[13];
  end

  csi_lane_gram gram (
    .clk             (clk),
    .e_i             (e_i),
    .e_q             (e_q),
    .load_pair       (load_pair_q),
    .ring_first      (tag[9] | tag[10]),
    .rank2           (hyp_finish_q[4]),
    .finish_diagonal (tag[19]),
    .finish_cross    (tag[20]),
    .b0              (b0),
    .b1              (b1),
    .r               (cross_real),
    .i               (cross_imag)
  );

  // Determinant, from cycle 28
  logic [55:0] det;

  csi_lane_det determinant (
    .clk  (clk),
    .step (tag[25:21]),
    .b0   (b0),
    .b1   (b1),
    .r    (cross_real),
    .i    (cross_imag),
    .det  (det)
  );

  // log2 of b0, b1 and D, six cycles each
  logic [55:0] log_input;
  logic [17:0] log_output;

  always_comb begin
    if (tag[21]) begin
      log_input = 56'(b0);
    end else if (tag[22]) begin
      log_input = 56'(b1);
    end else begin
      log_input = det;
    end
  end

  csi_lane_log logarithm (
    .clk    (clk),
    .x      (log_input),
    .log2_x (log_output)
  );

  // The offsets of C are added as the diagonal logarithms are kept, so
  // each C is one subtraction from the log output.
  logic [18:0] offset0_q;
  logic [18:0] offset1_q;

  always_ff @(posedge clk) begin
    if (tag[27]) begin
      offset0_q <= 19'(log_output) + 19'd36864;
    end
    if (tag[28]) begin
      offset1_q <= 19'(log_output) + 19'd36864;
    end
  end

  // log2(1 + SINR) per layer in Q.12, clamped to [0, 8). L(D) is on the log
  // output in cycle 34 only, so both layers are taken there.
  //   rank 1: C0 = L(b0) - 8 x 4096
  //   rank 2: C0 = L(D) - L(b1) - 9 x 4096, C1 = L(D) - L(b0) - 9 x 4096
  function automatic logic [14:0] clamp_capacity(input logic [19:0] value);
    if (value[19]) begin
      return 15'd0;
    end
    if (value[18:15] != 4'd0) begin
      return 15'h7FFF;
    end
    return value[14:0];
  endfunction

  logic [19:0] capacity0;
  logic [19:0] capacity1;
  logic [14:0] capacity0_q;
  logic [14:0] capacity1_q;

  always_comb begin
    if (hyp_rate_q[4]) begin
      capacity0 = 20'(log_output) - 20'(offset1_q);
    end else begin
      capacity0 = 20'(offset0_q) - 20'd69632;
    end
    capacity1 = 20'(log_output) - 20'(offset0_q);
  end

  always_ff @(posedge clk) begin
    if (tag[34]) begin
      capacity0_q <= clamp_capacity(capacity0);
      capacity1_q <= clamp_capacity(capacity1);
    end
  end

  // Spectral efficiency 0.85 C in Q.8 on one shared constant multiply.
  // 1741 = 2^10 + 2^9 + 2^7 + 2^6 + 2^3 + 2^2 + 1, plus 2^14 to round.
  localparam logic [27:0] GAIN_SHIFTS = {4'd10, 4'd9, 4'd7, 4'd6, 4'd3, 4'd2, 4'd0};

  function automatic logic [8*26-1:0] gain_shape();
    logic [8*26-1:0] mask;
    mask = '0;
    for (int term = 0; term < 7; term++) begin
      mask[term * 26 + int'(GAIN_SHIFTS[4 * term +: 4]) +: 15] = '1;
    end
    mask[7 * 26 + 14] = 1'b1;
    return mask;
  endfunction

  logic [14:0] capacity;
  logic [25:0] gain_rows [8];
  logic [25:0] scaled [2];
  logic [25:0] scaled_q [2];

  assign capacity = tag[36] ? capacity1_q : capacity0_q;

  always_comb begin
    for (int term = 0; term < 7; term++) begin
      gain_rows[term] = 26'(capacity) << GAIN_SHIFTS[4 * term +: 4];
    end
    gain_rows[7] = 26'd16384;
  end

  csi_lane_compress #(
    .ROWS  (8),
    .WIDTH (26),
    .MASK  (gain_shape())
  ) gain (
    .rows   (gain_rows),
    .result (scaled)
  );

  always_ff @(posedge clk) begin
    for (int index = 0; index < 2; index++) begin
      scaled_q[index] <= scaled[index];
    end
  end

  // Cap at the CQI 15 efficiency of 5.5547 b/s/Hz
  logic [25:0] rounded;
  logic [11:0] efficiency;
  logic [11:0] efficiency0_q;

  assign rounded = scaled_q[0] + scaled_q[1];
  assign efficiency = (rounded[25:15] > 11'd1422) ? 12'd1422 : 12'(rounded[25:15]);

  always_ff @(posedge clk) begin
    efficiency0_q <= efficiency;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= tag[37];
    end
  end

  always_ff @(posedge clk) begin
    if (tag[37]) begin
      res_hyp <= hyp_rate_q;
      res_se0 <= efficiency0_q;
      res_se1 <= hyp_rate_q[4] ? efficiency : 12'd0;
    end
  end

endmodule
