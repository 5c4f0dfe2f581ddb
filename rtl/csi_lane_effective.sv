// Effective channel E = G W, one complex element per cycle. Element k of a
// job (antenna k / 2, layer k mod 2) reads the G row in cycle 2 + k after
// job_valid and leaves on e_i, e_q five cycles later. Each port is turned
// by a multiple of 90 degrees, and the odd-phase ports, always 0 and 2 or
// 1 and 3, are summed apart and turned by 45 degrees with 23170 / 2^15.
module csi_lane_effective (
  input  logic        clk,
  input  logic        start,
  input  logic [3:0]  pmi,
  input  logic [127:0] work [4],
  output logic [16:0] e_i,
  output logic [16:0] e_q
);

  // Codebook, u_n as powers of exp(j pi/4), entry 0 always 0
  logic [2:0] power [4];
  logic [1:0] second_column;

  always_comb begin
    power[0] = 3'd0;
    case (pmi)
      4'd0: {power[3], power[2], power[1]} = {3'd4, 3'd4, 3'd4};
      4'd1: {power[3], power[2], power[1]} = {3'd2, 3'd0, 3'd6};
      4'd2: {power[3], power[2], power[1]} = {3'd0, 3'd4, 3'd0};
      4'd3: {power[3], power[2], power[1]} = {3'd6, 3'd0, 3'd2};
      4'd4: {power[3], power[2], power[1]} = {3'd7, 3'd6, 3'd5};
      4'd5: {power[3], power[2], power[1]} = {3'd5, 3'd2, 3'd7};
      4'd6: {power[3], power[2], power[1]} = {3'd3, 3'd6, 3'd1};
      4'd7: {power[3], power[2], power[1]} = {3'd1, 3'd2, 3'd3};
      4'd8: {power[3], power[2], power[1]} = {3'd0, 3'd0, 3'd4};
      4'd9: {power[3], power[2], power[1]} = {3'd6, 3'd4, 3'd6};
      4'd10: {power[3], power[2], power[1]} = {3'd4, 3'd0, 3'd0};
      4'd11: {power[3], power[2], power[1]} = {3'd2, 3'd4, 3'd2};
      4'd12: {power[3], power[2], power[1]} = {3'd0, 3'd4, 3'd4};
      4'd13: {power[3], power[2], power[1]} = {3'd4, 3'd0, 3'd4};
      4'd14: {power[3], power[2], power[1]} = {3'd4, 3'd4, 3'd0};
      default: {power[3], power[2], power[1]} = {3'd0, 3'd0, 3'd0};
    endcase
    case (pmi)
      4'd0, 4'd4, 4'd5, 4'd9: second_column = 2'd3;
      4'd6, 4'd7, 4'd10, 4'd11, 4'd13, 4'd14: second_column = 2'd2;
      default: second_column = 2'd1;
    endcase
  end

  // Phase of W entry (port, column) is 0 on the diagonal, else 4 + u_c - u_k
  logic [2:0] phase0 [4];
  logic [2:0] phase1 [4];
  logic [2:0] phase0_q [4];
  logic [2:0] phase1_q [4];

  always_comb begin
    for (int port = 0; port < 4; port++) begin
      phase0[port] = (port == 0) ? 3'd0 : 3'd4 + power[port];
      phase1[port] = (port == int'(second_column)) ? 3'd0 : 3'd4 + power[port] - power[second_column];
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      for (int index = 0; index < 4; index++) begin
        phase0_q[index] <= phase0[index];
      end
      for (int index = 0; index < 4; index++) begin
        phase1_q[index] <= phase1[index];
      end
    end
  end

  // Step control. The antenna select is one register per port to keep
  // its fanout low, and the turn of each port follows a cycle later.
  logic [2:0] step_q;
  logic [2:0] step_next;
  logic [2:0] phase_next [4];
  logic [2:0] phase_step_q [4];
  logic [3:0] antenna_q [4];
  logic       swap_q [4];
  logic       negate_i_q [4];
  logic       negate_q_q [4];
  logic       first_odd_q;
  logic       second_odd_q;

  assign step_next = start ? 3'd0 : step_q + 3'd1;

  always_comb begin
    for (int port = 0; port < 4; port++) begin
      if (start) begin
        phase_next[port] = phase0[port];
      end else if (step_next[0]) begin
        phase_next[port] = phase1_q[port];
      end else begin
        phase_next[port] = phase0_q[port];
      end
    end
  end

  always_ff @(posedge clk) begin
    step_q <= step_next;
    for (int index = 0; index < 4; index++) begin
      phase_step_q[index] <= phase_next[index];
    end
    for (int port = 0; port < 4; port++) begin
      antenna_q[port] <= 4'b0001 << step_next[2:1];
      swap_q[port] <= phase_step_q[port][1];
      negate_i_q[port] <= phase_step_q[port][2] ^ phase_step_q[port][1];
      negate_q_q[port] <= phase_step_q[port][2];
    end
    first_odd_q <= phase_step_q[0][0];
    second_odd_q <= phase_step_q[1][0];
  end

  // Row of G for the antenna
  logic [31:0] row_q [4];

  always_ff @(posedge clk) begin
    for (int port = 0; port < 4; port++) begin
      logic [31:0] word;
      word = '0;
      for (int antenna = 0; antenna < 4; antenna++) begin
        word |= work[port][32 * antenna +: 32] & {32{antenna_q[port][antenna]}};
      end
      row_q[port] <= word;
    end
  end

  // Each port turned by 90 degrees times phase / 2. A negated value is
  // kept as its complement and the missing one joins the pair sum.
  logic [16:0] turned_i [4];
  logic [16:0] turned_q [4];

  always_comb begin
    for (int port = 0; port < 4; port++) begin
      logic [15:0] g_i;
      logic [15:0] g_q;
      g_i = swap_q[port] ? row_q[port][31:16] : row_q[port][15:0];
      g_q = swap_q[port] ? row_q[port][15:0] : row_q[port][31:16];
      turned_i[port] = {g_i[15], g_i} ^ {17{negate_i_q[port]}};
      turned_q[port] = {g_q[15], g_q} ^ {17{negate_q_q[port]}};
    end
  end

  // Port pairs, ports 0 + 2 first and 1 + 3 second
  logic [17:0] first_i_q;
  logic [17:0] first_q_q;
  logic [17:0] second_i_q;
  logic [17:0] second_q_q;
  logic        first_slanted_q;
  logic        second_slanted_q;

  always_ff @(posedge clk) begin
    first_i_q <= 18'(signed'(turned_i[0])) + 18'(signed'(turned_i[2])) + 18'(negate_i_q[0]) + 18'(negate_i_q[2]);
    first_q_q <= 18'(signed'(turned_q[0])) + 18'(signed'(turned_q[2])) + 18'(negate_q_q[0]) + 18'(negate_q_q[2]);
    second_i_q <= 18'(signed'(turned_i[1])) + 18'(signed'(turned_i[3])) + 18'(negate_i_q[1]) + 18'(negate_i_q[3]);
    second_q_q <= 18'(signed'(turned_q[1])) + 18'(signed'(turned_q[3])) + 18'(negate_q_q[1]) + 18'(negate_q_q[3]);
    first_slanted_q <= first_odd_q;
    second_slanted_q <= second_odd_q;
  end

  // S_even + 1 (the 1 rounds the final shift) and S_odd turned by 45
  // degrees before the scaling: x = S_odd,I - S_odd,Q, y = S_odd,I + S_odd,Q
  logic [17:0] straight_i;
  logic [17:0] straight_q;
  logic [17:0] slanted_i;
  logic [17:0] slanted_q;
  logic [18:0] even_i_q;
  logic [18:0] even_q_q;
  logic [18:0] x_q;
  logic [18:0] y_q;

  always_comb begin
    straight_i = (first_slanted_q ? 18'd0 : first_i_q);
    straight_q = (first_slanted_q ? 18'd0 : first_q_q);
    if (first_slanted_q) begin
      slanted_i = first_i_q;
      slanted_q = first_q_q;
    end else if (second_slanted_q) begin
      slanted_i = second_i_q;
      slanted_q = second_q_q;
    end else begin
      slanted_i = '0;
      slanted_q = '0;
    end
  end

  always_ff @(posedge clk) begin
    even_i_q <= 19'(signed'(straight_i)) + 19'(signed'(second_slanted_q ? 18'd0 : second_i_q)) + 19'd1;
    even_q_q <= 19'(signed'(straight_q)) + 19'(signed'(second_slanted_q ? 18'd0 : second_q_q)) + 19'd1;
    x_q <= 19'(signed'(slanted_i)) - 19'(signed'(slanted_q));
    y_q <= 19'(signed'(slanted_i)) + 19'(signed'(slanted_q));
  end

  // 2^15 (S_even + 1) + 23170 x as carry-save rows. 23170 is
  // 2^14 + 2^12 + 2^11 + 2^9 + 2^7 + 2^1. Both operands are offset by 2^18
  // to make them unsigned, and one constant row takes the offsets back.
  localparam logic [35:0] OFFSET = 36'(-((64'd1 << 33) + 64'd23170 * (64'd1 << 18)));
  localparam logic [23:0] SHIFTS = {4'd14, 4'd12, 4'd11, 4'd9, 4'd7, 4'd1};

  function automatic logic [8*36-1:0] scale_shape();
    logic [8*36-1:0] mask;
    mask = '0;
    for (int bit_index = 0; bit_index < 19; bit_index++) begin
      mask[bit_index + 15] = 1'b1;
      for (int term = 0; term < 6; term++) begin
        mask[(term + 1) * 36 + bit_index + int'(SHIFTS[4 * term +: 4])] = 1'b1;
      end
    end
    mask[7 * 36 +: 36] = OFFSET;
    return mask;
  endfunction

  logic [35:0] rows_i [8];
  logic [35:0] rows_q [8];
  logic [35:0] scaled_i [2];
  logic [35:0] scaled_q [2];
  logic [35:0] scaled_i_q [2];
  logic [35:0] scaled_q_q [2];

  always_comb begin
    rows_i[0] = 36'({~even_i_q[18], even_i_q[17:0]}) << 15;
    rows_q[0] = 36'({~even_q_q[18], even_q_q[17:0]}) << 15;
    for (int term = 0; term < 6; term++) begin
      rows_i[term + 1] = 36'({~x_q[18], x_q[17:0]}) << SHIFTS[4 * term +: 4];
      rows_q[term + 1] = 36'({~y_q[18], y_q[17:0]}) << SHIFTS[4 * term +: 4];
    end
    rows_i[7] = OFFSET;
    rows_q[7] = OFFSET;
  end

  csi_lane_compress #(
    .ROWS  (8),
    .WIDTH (36),
    .MASK  (scale_shape())
  ) scale_i (
    .rows   (rows_i),
    .result (scaled_i)
  );

  csi_lane_compress #(
    .ROWS  (8),
    .WIDTH (36),
    .MASK  (scale_shape())
  ) scale_q (
    .rows   (rows_q),
    .result (scaled_q)
  );

  always_ff @(posedge clk) begin
    for (int index = 0; index < 2; index++) begin
      scaled_i_q[index] <= scaled_i[index];
    end
    for (int index = 0; index < 2; index++) begin
      scaled_q_q[index] <= scaled_q[index];
    end
  end

  // Final add, drop 16 bits and saturate to 17
  function automatic logic [16:0] narrow_e(input logic [35:0] sum, input logic [35:0] carry);
    logic [35:0] total;
    logic [19:0] rounded;
    total = sum + carry;
    rounded = total[35:16];
    if (!rounded[19] && rounded[18:16] != 3'b000) begin
      return 17'h0FFFF;
    end
    if (rounded[19] && rounded[18:16] != 3'b111) begin
      return 17'h10000;
    end
    return rounded[16:0];
  endfunction

  always_ff @(posedge clk) begin
    e_i <= narrow_e(scaled_i_q[0], scaled_i_q[1]);
    e_q <= narrow_e(scaled_q_q[0], scaled_q_q[1]);
  end

endmodule
