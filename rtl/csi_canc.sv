// Canceller. Each sample RE reads the port-0 and port-1 estimates of both
// half RBs of its RB on its first beat, and a fixed twelve-cycle pipeline
// removes the neighbor CRS or the sliced neighbor data symbol and writes the
// residual. Per half RB we keep the estimates, 8-bit mantissas for the MRC,
// a slicing threshold and the reconstruction base, each set switching over
// in the cycle in which the first sample RE of the RB reaches its user.
module csi_canc (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,
  input  logic [2:0]   cfg_pa,
  input  logic [1:0]   cfg_mod,
  input  logic         cfg_two_ports,
  input  logic [3:0]   cfg_cov_shift,
  input  logic         x_valid,
  input  logic [95:0]  x_data,
  input  logic         x_sample,
  input  logic [7:0]   x_half,
  input  logic [6:0]   x_rb,
  input  logic [1:0]   x_j,
  input  logic [1:0]   x_crs,
  input  logic [1:0]   x_sgn,
  input  logic [13:0]  x_crs_i,
  input  logic [13:0]  x_crs_q,
  input  logic         x_last,
  output logic         rq_valid,
  output logic [7:0]   rq_addr,
  input  logic [127:0] n0_rdata,
  input  logic [127:0] n1_rdata,
  output logic         s0_ce,
  output logic         s0_we,
  output logic [7:0]   s0_addr,
  output logic [127:0] s0_wdata,
  input  logic [127:0] s0_rdata,
  output logic         s1_ce,
  output logic         s1_we,
  output logic [7:0]   s1_addr,
  output logic [127:0] s1_wdata,
  input  logic [127:0] s1_rdata,
  output logic         cw_we,
  output logic [6:0]   cw_addr,
  output logic [255:0] cw_wdata,
  output logic [6:0]   cov_count,
  output logic         canc_busy
);

  // symbol scale table
  logic [15:0] scale;

  always_ff @(posedge clk) begin
    case ({cfg_pa, cfg_mod})
      5'b000_01: scale <= 16'd7345;
      5'b000_10: scale <= 16'd3584;
      5'b001_01: scale <= 16'd8462;
      5'b001_10: scale <= 16'd4129;
      5'b010_01: scale <= 16'd10374;
      5'b010_10: scale <= 16'd5062;
      5'b011_01: scale <= 16'd11953;
      5'b011_10: scale <= 16'd5832;
      5'b100_01: scale <= 16'd14654;
      5'b100_10: scale <= 16'd7151;
      5'b101_01: scale <= 16'd16442;
      5'b101_10: scale <= 16'd8023;
      5'b110_01: scale <= 16'd18449;
      5'b110_10: scale <= 16'd9002;
      5'b111_01: scale <= 16'd20700;
      5'b111_10: scale <= 16'd10100;
      5'b000_00, 5'b000_11: scale <= 16'd16423;
      5'b001_00, 5'b001_11: scale <= 16'd18921;
      5'b010_00, 5'b010_11: scale <= 16'd23198;
      5'b011_00, 5'b011_11: scale <= 16'd26727;
      5'b100_00, 5'b100_11: scale <= 16'd32768;
      5'b101_00, 5'b101_11: scale <= 16'd36766;
      5'b110_00, 5'b110_11: scale <= 16'd41252;
      default: scale <= 16'd46286;
    endcase
  end

  // estimate reads, two per RB
  logic first_beat;
  logic second_read;

  assign first_beat = x_valid & x_sample & (x_j == 2'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rq_valid <= 1'b0;
      second_read <= 1'b0;
    end else begin
      rq_valid <= first_beat | second_read;
      second_read <= first_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (first_beat) begin
      rq_addr <= x_half;
    end else if (second_read) begin
      rq_addr[0] <= ~rq_addr[0];
    end
  end

  logic [2:0] read_valid;
  logic [2:0] read_first;
  logic [2:0] read_odd;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 3'd0;
    end else begin
      read_valid <= {read_valid[1:0], rq_valid};
    end
    read_first <= {read_first[1:0], second_read};
    read_odd <= {read_odd[1:0], rq_addr[0]};
  end

  logic data_valid;
  logic data_first;
  logic data_odd;

  assign data_valid = read_valid[2];
  assign data_first = read_first[2];
  assign data_odd = read_odd[2];

  // block shift and mantissas of the port-0 estimate
  logic signed [15:0] fresh [8];
  logic [14:0]        spread;
  logic [3:0]         fresh_shift;
  logic signed [7:0]  fresh_mantissa [8];

  always_comb begin
    spread = '0;
    for (int k = 0; k < 8; k++) begin
      fresh[k] = n0_rdata[16*k +: 16];
      spread = spread | (fresh[k][15] ? ~fresh[k][14:0] : fresh[k][14:0]);
    end
    fresh_shift = 4'd0;
    for (int b = 7; b < 15; b++) begin
      if (spread[b]) begin
        fresh_shift = 4'(b - 6);
      end
    end
  end

  // The value is shifted with one fraction bit kept, so the rounding add
  // is only ten bits wide.
  logic signed [16:0] fresh_doubled [8];
  logic signed [16:0] fresh_shifted [8];
  logic signed [9:0]  fresh_rounded [8];

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      fresh_doubled[k] = {fresh[k], 1'b0};
      fresh_shifted[k] = fresh_doubled[k] >>> fresh_shift;
      fresh_rounded[k] = (fresh_shifted[k][9:0] + 10'sd1) >>> 1;
      fresh_mantissa[k] = (fresh_rounded[k] == 10'sd128) ? 8'sd127 : fresh_rounded[k][7:0];
    end
  end

  // per-half estimates
  logic signed [15:0] est0 [2][8];
  logic signed [15:0] est1 [2][8];
  logic signed [7:0]  mantissa [2][8];

  always_ff @(posedge clk) begin
    if (data_valid) begin
      for (int k = 0; k < 8; k++) begin
        est0[data_odd][k] <= n0_rdata[16*k +: 16];
        est1[data_odd][k] <= n1_rdata[16*k +: 16];
        mantissa[data_odd][k] <= fresh_mantissa[k];
      end
    end
  end

  // threshold chain, one step per cycle for each half
  logic       chain_valid [1:5];
  logic       chain_odd [1:5];
  logic [3:0] chain_shift [1:5];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 1; s <= 5; s++) begin
        chain_valid[s] <= 1'b0;
      end
    end else begin
      chain_valid[1] <= data_valid;
      for (int s = 2; s <= 5; s++) begin
        chain_valid[s] <= chain_valid[s-1];
      end
    end
    chain_odd[1] <= data_odd;
    chain_shift[1] <= fresh_shift;
    for (int s = 2; s <= 5; s++) begin
      chain_odd[s] <= chain_odd[s-1];
      chain_shift[s] <= chain_shift[s-1];
    end
  end

  // power of the mantissas
  logic [17:0] square_rows [4][2];
  logic [17:0] square_in [8];
  logic [17:0] square_out [2];
  logic [17:0] square_sum [2];
  logic [17:0] power;

  for (genvar a = 0; a < 4; a++) begin : square
    logic signed [7:0] operand [2];
    logic [17:0]       rows [2];

    assign operand[0] = mantissa[chain_odd[1]][2*a];
    assign operand[1] = mantissa[chain_odd[1]][2*a+1];

    csi_canc_dot #(.PAIRS(2), .X_BITS(8), .M_BITS(8), .WIDTH(18)) dot (
      .x(operand),
      .m(operand),
      .negate(2'b00),
      .rows
    );

    always_ff @(posedge clk) begin
      square_rows[a] <= rows;
    end
  end

  always_comb begin
    for (int a = 0; a < 4; a++) begin
      square_in[2*a] = square_rows[a][0];
      square_in[2*a+1] = square_rows[a][1];
    end
  end

  csi_canc_tree #(.ROWS(8), .WIDTH(18)) square_tree (
    .in(square_in),
    .out(square_out)
  );

  always_ff @(posedge clk) begin
    square_sum <= square_out;
    power <= square_sum[0] + square_sum[1];
  end

  // threshold = rnd(power * scale, 17)
  logic signed [17:0] scale_digits [1];
  logic signed [18:0] power_operand [1];
  logic [33:0]        threshold_out [3];
  logic [33:0]        threshold_rows [3];
  logic [33:0]        threshold_total;
  logic [15:0]        threshold [2];
  logic [3:0]         slice_shift [2];

  assign scale_digits[0] = {2'b00, scale};
  assign power_operand[0] = {1'b0, power};

  csi_canc_dot #(.PAIRS(1), .X_BITS(18), .M_BITS(19), .WIDTH(34), .BIAS(34'h10000), .OUTPUTS(3)) threshold_dot (
    .x(scale_digits),
    .m(power_operand),
    .negate(1'b0),
    .rows(threshold_out)
  );

  always_ff @(posedge clk) begin
    threshold_rows <= threshold_out;
  end

  assign threshold_total = threshold_rows[0] + threshold_rows[1] + threshold_rows[2];

  always_ff @(posedge clk) begin
    if (chain_valid[5]) begin
      threshold[chain_odd[5]] <= threshold_total[32:17];
      slice_shift[chain_odd[5]] <= chain_shift[5];
    end
  end

  // reconstruction base hc = rnd(est0 * scale, 14), four products per cycle
  // Both halves of an RB go through the multipliers in four cycles, in the
  // order first-low, first-high, second-low, second-high antenna pair. The
  // results wait in work registers and move to the base registers together,
  // because the last sample RE of the previous RB may still be reading them.
  logic [6:1] base_step;
  logic       base_first_odd;
  logic       base_odd;
  logic       base_high;
  logic       product_odd;
  logic       product_high;
  logic       product_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      base_step <= '0;
    end else begin
      base_step <= {base_step[5:1], data_valid & data_first};
    end
    if (data_valid & data_first) begin
      base_first_odd <= data_odd;
    end
  end

  assign base_odd = base_first_odd ^ (base_step[3] | base_step[4]);
  assign base_high = base_step[2] | base_step[4];

  logic signed [15:0] base_estimate [4][1];
  logic signed [16:0] base_scale [1];
  logic [31:0]        base_rows [4][2];
  logic signed [17:0] work [2][8];
  logic signed [17:0] base [2][8];

  assign base_scale[0] = {1'b0, scale};

  for (genvar k = 0; k < 4; k++) begin : base_product
    logic [31:0] rows [2];

    assign base_estimate[k][0] = est0[base_odd][base_high ? k + 4 : k];

    csi_canc_dot #(.PAIRS(1), .X_BITS(16), .M_BITS(17), .WIDTH(32), .BIAS(32'h2000)) dot (
      .x(base_estimate[k]),
      .m(base_scale),
      .negate(1'b0),
      .rows
    );

    always_ff @(posedge clk) begin
      base_rows[k] <= rows;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= |base_step[4:1];
    end
    product_odd <= base_odd;
    product_high <= base_high;
  end

  logic [31:0] product_total [4];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      product_total[k] = base_rows[k][0] + base_rows[k][1];
    end
  end

  always_ff @(posedge clk) begin
    if (product_valid) begin
      for (int k = 0; k < 4; k++) begin
        work[product_odd][product_high ? k + 4 : k] <= product_total[k][31:14];
      end
    end
    if (base_step[6]) begin
      base <= work;
    end
  end

  // sample pipeline
  logic        valid [1:12];
  logic [6:0]  rb [1:12];
  logic [1:0]  j [1:12];
  logic        odd [1:11];
  logic        crs [1:5];
  logic        crs_port [1:5];
  logic [1:0]  sgn [1:5];
  logic [95:0] raw [1:6];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 1; s <= 12; s++) begin
        valid[s] <= 1'b0;
      end
    end else begin
      valid[1] <= x_valid & x_sample;
      for (int s = 2; s <= 12; s++) begin
        valid[s] <= valid[s-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    rb[1] <= x_rb;
    j[1] <= x_j;
    odd[1] <= x_half[0];
    crs[1] <= x_crs[0] | (x_crs[1] & cfg_two_ports);
    crs_port[1] <= ~x_crs[0];
    sgn[1] <= x_sgn;
    raw[1] <= x_data;
    for (int s = 2; s <= 12; s++) begin
      rb[s] <= rb[s-1];
      j[s] <= j[s-1];
    end
    for (int s = 2; s <= 11; s++) begin
      odd[s] <= odd[s-1];
    end
    for (int s = 2; s <= 5; s++) begin
      crs[s] <= crs[s-1];
      crs_port[s] <= crs_port[s-1];
      sgn[s] <= sgn[s-1];
      raw[s] <= raw[s-1];
    end
    raw[6] <= raw[5];
  end

  // stage 5: estimate for the CRS removal
  // A data RE takes a zero estimate, which leaves y unchanged below.
  logic signed [15:0] crs_i [4];
  logic signed [15:0] crs_q [4];
  logic [1:0]         crs_sgn;
  logic               data [6:11];

  always_ff @(posedge clk) begin
    for (int a = 0; a < 4; a++) begin
      if (!crs[5]) begin
        crs_i[a] <= '0;
        crs_q[a] <= '0;
      end else if (crs_port[5]) begin
        crs_i[a] <= est1[odd[5]][2*a];
        crs_q[a] <= est1[odd[5]][2*a+1];
      end else begin
        crs_i[a] <= est0[odd[5]][2*a];
        crs_q[a] <= est0[odd[5]][2*a+1];
      end
    end
    crs_sgn <= sgn[5];
    data[6] <= ~crs[5];
    for (int s = 7; s <= 11; s++) begin
      data[s] <= data[s-1];
    end
  end

  // stage 6: CRS removal
  // y - rnd(V, 3) is (8y + 3 - V) >> 3 with V = sI eI - sQ eQ for I and
  // sQ eI + sI eQ for Q. The negations become inverted rows, and their +1
  // goes into the three empty low bits of 8y. The result is saturated to the
  // residual width at once because nothing else is subtracted on CRS REs.
  logic signed [13:0] y_left_i [7:12][4];
  logic signed [13:0] y_left_q [7:12][4];

  function automatic logic [18:0] estimate_row(input logic signed [15:0] value, input logic invert);
    estimate_row = invert ? ~19'(value) : 19'(value);
  endfunction

  function automatic logic signed [13:0] narrow_crs(input logic [18:0] sum);
    logic signed [15:0] removed;
    removed = 16'(sum >> 3);
    if (removed > 16'sd8191) begin
      narrow_crs = 14'sd8191;
    end else if (removed < -16'sd8192) begin
      narrow_crs = -14'sd8192;
    end else begin
      narrow_crs = 14'(removed);
    end
  endfunction

  for (genvar a = 0; a < 4; a++) begin : crs_antenna
    logic signed [11:0] y_i;
    logic signed [11:0] y_q;
    logic [18:0]        rows_i [3];
    logic [18:0]        rows_q [3];
    logic [18:0]        sum_i [2];
    logic [18:0]        sum_q [2];
    logic [2:0]         low_i;
    logic [2:0]         low_q;

    assign y_i = raw[6][24*a +: 12];
    assign y_q = raw[6][24*a+12 +: 12];

    // I: -V = -sI eI + sQ eQ
    assign low_i = 3'd3 + {2'b00, ~crs_sgn[0]} + {2'b00, crs_sgn[1]};
    assign rows_i[0] = {16'(y_i), low_i};
    assign rows_i[1] = estimate_row(crs_i[a], ~crs_sgn[0]);
    assign rows_i[2] = estimate_row(crs_q[a], crs_sgn[1]);

    // Q: -V = -sQ eI - sI eQ
    assign low_q = 3'd3 + {2'b00, ~crs_sgn[1]} + {2'b00, ~crs_sgn[0]};
    assign rows_q[0] = {16'(y_q), low_q};
    assign rows_q[1] = estimate_row(crs_i[a], ~crs_sgn[1]);
    assign rows_q[2] = estimate_row(crs_q[a], ~crs_sgn[0]);

    csi_canc_tree #(.ROWS(3), .WIDTH(19)) adder_i (
      .in(rows_i),
      .out(sum_i)
    );

    csi_canc_tree #(.ROWS(3), .WIDTH(19)) adder_q (
      .in(rows_q),
      .out(sum_q)
    );

    always_ff @(posedge clk) begin
      y_left_i[7][a] <= narrow_crs(sum_i[0] + sum_i[1]);
      y_left_q[7][a] <= narrow_crs(sum_q[0] + sum_q[1]);
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 8; s <= 12; s++) begin
      y_left_i[s] <= y_left_i[s-1];
      y_left_q[s] <= y_left_q[s-1];
    end
  end

  // stages 5 to 7: MRC with the mantissas
  logic [22:0] mrc_rows [2][4][2];
  logic [22:0] mrc_in [2][8];
  logic [22:0] mrc_out [2][2];
  logic [22:0] mrc_sum [2][2];
  logic signed [22:0] z_i [8:10];
  logic signed [22:0] z_q [8:10];

  for (genvar a = 0; a < 4; a++) begin : antenna
    logic signed [7:0]  weight [2];
    logic signed [11:0] straight [2];
    logic signed [11:0] crossed [2];
    logic [22:0]        rows_i [2];
    logic [22:0]        rows_q [2];

    assign weight[0] = mantissa[odd[5]][2*a];
    assign weight[1] = mantissa[odd[5]][2*a+1];
    assign straight[0] = raw[5][24*a +: 12];
    assign straight[1] = raw[5][24*a+12 +: 12];
    assign crossed[0] = straight[1];
    assign crossed[1] = straight[0];

    csi_canc_dot #(.PAIRS(2), .X_BITS(8), .M_BITS(12), .WIDTH(23)) dot_i (
      .x(weight),
      .m(straight),
      .negate(2'b00),
      .rows(rows_i)
    );

    csi_canc_dot #(.PAIRS(2), .X_BITS(8), .M_BITS(12), .WIDTH(23)) dot_q (
      .x(weight),
      .m(crossed),
      .negate(2'b10),
      .rows(rows_q)
    );

    always_ff @(posedge clk) begin
      mrc_rows[0][a] <= rows_i;
      mrc_rows[1][a] <= rows_q;
    end
  end

  for (genvar c = 0; c < 2; c++) begin : component
    always_comb begin
      for (int a = 0; a < 4; a++) begin
        mrc_in[c][2*a] = mrc_rows[c][a][0];
        mrc_in[c][2*a+1] = mrc_rows[c][a][1];
      end
    end

    csi_canc_tree #(.ROWS(8), .WIDTH(23)) adder (
      .in(mrc_in[c]),
      .out(mrc_out[c])
    );
  end

  always_ff @(posedge clk) begin
    mrc_sum <= mrc_out;
    z_i[8] <= mrc_sum[0][0] + mrc_sum[0][1];
    z_q[8] <= mrc_sum[1][0] + mrc_sum[1][1];
    z_i[9] <= z_i[8];
    z_q[9] <= z_q[8];
    z_i[10] <= z_i[9];
    z_q[10] <= z_q[9];
  end

  // stage 10: slicing
  function automatic logic [1:0] slice(
    input logic signed [22:0] z,
    input logic [3:0]         shift,
    input logic [15:0]        unit,
    input logic [1:0]         mode
  );
    logic [21:0] magnitude;
    logic        above1;
    logic        above2;
    logic        above3;
    magnitude = (z[22] ? ~z[21:0] : z[21:0]) >> shift;
    above1 = magnitude >= 22'(unit);
    above2 = magnitude >= 22'({unit, 1'b0});
    above3 = magnitude >= 22'(unit) + 22'({unit, 1'b0});
    case (mode)
      2'd1: slice = {1'b0, above1};
      2'd2: slice = 2'(above1) + 2'(above2) + 2'(above3);
      default: slice = 2'd0;
    endcase
  endfunction

  logic [1:0] index_i;
  logic [1:0] index_q;
  logic       negative_i;
  logic       negative_q;

  always_ff @(posedge clk) begin
    index_i <= slice(z_i[10], slice_shift[odd[10]], threshold[odd[10]], cfg_mod);
    index_q <= slice(z_q[10], slice_shift[odd[10]], threshold[odd[10]], cfg_mod);
    negative_i <= z_i[10][22];
    negative_q <= z_q[10][22];
  end

  // stage 11: reconstruction rows
  // A term l h with the odd level l = 1 + 2 i0 + 4 i1 is the rows h, 2h and
  // 4h. A negative term takes the inverted rows and 3 in the constant row.
  // The constant also holds the 8 that rounds V to 1/16.
  function automatic logic [21:0] level_row(
    input logic signed [17:0] value,
    input logic               enable,
    input logic [1:0]         shift,
    input logic               negative
  );
    logic [21:0] row;
    row = enable ? 22'(value) << shift : 22'd0;
    level_row = negative ? ~row : row;
  endfunction

  logic [21:0] recon_in [2][4][7];
  logic [21:0] recon_out [2][4][2];
  logic [21:0] recon_rows [2][4][2];

  always_comb begin
    for (int a = 0; a < 4; a++) begin
      logic signed [17:0] h_i;
      logic signed [17:0] h_q;
      logic               minus_i;
      logic               minus_q;
      h_i = base[odd[11]][2*a];
      h_q = base[odd[11]][2*a+1];
      minus_i = data[11] & negative_i;
      minus_q = data[11] & negative_q;

      // V_I = l_I h_I - l_Q h_Q
      recon_in[0][a][0] = level_row(h_i, data[11], 2'd0, minus_i);
      recon_in[0][a][1] = level_row(h_i, data[11] & index_i[0], 2'd1, minus_i);
      recon_in[0][a][2] = level_row(h_i, data[11] & index_i[1], 2'd2, minus_i);
      recon_in[0][a][3] = level_row(h_q, data[11], 2'd0, data[11] & ~negative_q);
      recon_in[0][a][4] = level_row(h_q, data[11] & index_q[0], 2'd1, data[11] & ~negative_q);
      recon_in[0][a][5] = level_row(h_q, data[11] & index_q[1], 2'd2, data[11] & ~negative_q);
      recon_in[0][a][6] = 22'd8 + (minus_i ? 22'd3 : 22'd0) + (data[11] & ~negative_q ? 22'd3 : 22'd0);

      // V_Q = l_Q h_I + l_I h_Q
      recon_in[1][a][0] = level_row(h_i, data[11], 2'd0, minus_q);
      recon_in[1][a][1] = level_row(h_i, data[11] & index_q[0], 2'd1, minus_q);
      recon_in[1][a][2] = level_row(h_i, data[11] & index_q[1], 2'd2, minus_q);
      recon_in[1][a][3] = level_row(h_q, data[11], 2'd0, minus_i);
      recon_in[1][a][4] = level_row(h_q, data[11] & index_i[0], 2'd1, minus_i);
      recon_in[1][a][5] = level_row(h_q, data[11] & index_i[1], 2'd2, minus_i);
      recon_in[1][a][6] = 22'd8 + (minus_q ? 22'd3 : 22'd0) + (minus_i ? 22'd3 : 22'd0);
    end
  end

  for (genvar c = 0; c < 2; c++) begin : recon_part
    for (genvar a = 0; a < 4; a++) begin : recon_antenna
      csi_canc_tree #(.ROWS(7), .WIDTH(22)) adder (
        .in(recon_in[c][a]),
        .out(recon_out[c][a])
      );
    end
  end

  always_ff @(posedge clk) begin
    recon_rows <= recon_out;
  end

  // stage 12: residual and SRAM write
  // y - (V >> 4) is (16 y + 15 - V) >> 4, and -V is the two rows inverted
  // plus 2. Every term fits 22 bits, so the sum may wrap in between.
  function automatic logic [15:0] residual(input logic [21:0] total);
    logic signed [17:0] difference;
    difference = 18'(total >> 4);
    if (difference > 18'sd8191) begin
      residual = 16'h1fff;
    end else if (difference < -18'sd8192) begin
      residual = 16'he000;
    end else begin
      residual = 16'(difference);
    end
  endfunction

  logic [21:0] residual_total [2][4];

  for (genvar c = 0; c < 2; c++) begin : residual_part
    for (genvar a = 0; a < 4; a++) begin : residual_antenna
      logic signed [13:0] left;
      logic [21:0]        rows [4];
      logic [21:0]        sum [2];

      assign left = (c == 0) ? y_left_i[12][a] : y_left_q[12][a];
      assign rows[0] = {{4{left[13]}}, left, 4'b0001};
      assign rows[1] = ~recon_rows[c][a][0];
      assign rows[2] = ~recon_rows[c][a][1];
      assign rows[3] = 22'd16;

      csi_canc_tree #(.ROWS(4), .WIDTH(22)) adder (
        .in(rows),
        .out(sum)
      );

      assign residual_total[c][a] = sum[0] + sum[1];
    end
  end

  logic         write_even;
  logic         write_odd;
  logic         acc_request;
  logic         acc_bank;
  logic [7:0]   acc_addr;
  logic         acc_grant;
  logic [127:0] write_data;

  assign write_even = valid[12] & ~rb[12][0];
  assign write_odd = valid[12] & rb[12][0];
  assign acc_grant = acc_request & ~(valid[12] & (rb[12][0] == acc_bank));

  always_comb begin
    for (int a = 0; a < 4; a++) begin
      write_data[32*a +: 16] = residual(residual_total[0][a]);
      write_data[32*a+16 +: 16] = residual(residual_total[1][a]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s0_ce <= 1'b0;
      s0_we <= 1'b0;
      s1_ce <= 1'b0;
      s1_we <= 1'b0;
    end else begin
      s0_ce <= write_even | (acc_grant & ~acc_bank);
      s0_we <= write_even;
      s1_ce <= write_odd | (acc_grant & acc_bank);
      s1_we <= write_odd;
    end
  end

  always_ff @(posedge clk) begin
    s0_addr <= write_even ? {rb[12][6:1], j[12]} : acc_addr;
    s1_addr <= write_odd ? {rb[12][6:1], j[12]} : acc_addr;
    if (valid[12]) begin
      s0_wdata <= write_data;
    end
  end

  assign s1_wdata = s0_wdata;

  // completed RBs and busy
  logic [6:0] written;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written <= 7'd0;
      canc_busy <= 1'b0;
    end else if (start) begin
      written <= 7'd0;
      canc_busy <= 1'b1;
    end else begin
      if (valid[12] && j[12] == 2'd3) begin
        written <= written + 7'd1;
      end
      if (cov_count == 7'd100) begin
        canc_busy <= 1'b0;
      end
    end
  end

  csi_canc_acc acc (
    .clk,
    .rst_n,
    .start,
    .cfg_cov_shift,
    .written,
    .request(acc_request),
    .bank(acc_bank),
    .addr(acc_addr),
    .grant(acc_grant),
    .s0_rdata,
    .s1_rdata,
    .cw_we,
    .cw_addr,
    .cw_wdata,
    .cov_count
  );

endmodule
