// Gram terms of E from squares only. For antenna a, unit x squares e0 and
// then e0 + e1, unit y squares e1 and then (i0 + q1, q0 - i1), so that
// 2 Re(conj(e0) e1) and 2 Im(conj(e0) e1) are the second sums less
// |e0|^2 + |e1|^2. Each unit keeps its two running sums in a two-entry
// ring, and the job's b0, b1, r and i follow three cycles after the last.
module csi_lane_gram (
  input  logic        clk,
  input  logic [16:0] e_i,
  input  logic [16:0] e_q,
  input  logic        load_pair,
  input  logic        ring_first,
  input  logic        rank2,
  input  logic        finish_diagonal,
  input  logic        finish_cross,
  output logic [27:0] b0,
  output logic [27:0] b1,
  output logic [27:0] r,
  output logic [27:0] i
);

  // Element pair of one antenna
  logic [16:0] previous_i_q;
  logic [16:0] previous_q_q;

  always_ff @(posedge clk) begin
    previous_i_q <= e_i;
    previous_q_q <= e_q;
  end

  // Squarer operands, kept as complement and sign. The first cycle of an
  // antenna takes e0 and e1, the second their sums.
  logic [16:0] x_m_q [2];
  logic        x_negative_q [2];
  logic [16:0] y_m_q [2];
  logic        y_negative_q [2];
  logic [17:0] x_value [2];
  logic [17:0] y_value [2];
  logic [17:0] x_next [2];
  logic [17:0] y_next [2];

  always_comb begin
    for (int part = 0; part < 2; part++) begin
      x_value[part] = {x_negative_q[part], x_m_q[part] ^ {17{x_negative_q[part]}}};
      y_value[part] = {y_negative_q[part], y_m_q[part] ^ {17{y_negative_q[part]}}};
    end
    if (load_pair) begin
      x_next[0] = 18'(signed'(previous_i_q));
      x_next[1] = 18'(signed'(previous_q_q));
      y_next[0] = 18'(signed'(e_i));
      y_next[1] = 18'(signed'(e_q));
    end else begin
      x_next[0] = x_value[0] + y_value[0];
      x_next[1] = x_value[1] + y_value[1];
      y_next[0] = x_value[0] + y_value[1];
      y_next[1] = x_value[1] - y_value[0];
    end
  end

  always_ff @(posedge clk) begin
    for (int part = 0; part < 2; part++) begin
      x_negative_q[part] <= x_next[part][17];
      x_m_q[part] <= x_next[part][16:0] ^ {17{x_next[part][17]}};
      y_negative_q[part] <= y_next[part][17];
      y_m_q[part] <= y_next[part][16:0] ^ {17{y_next[part][17]}};
    end
  end

  // Sums of two squares as six rows
  logic [37:0] x_rows [6];
  logic [37:0] y_rows [6];
  logic [37:0] x_rows_q [6];
  logic [37:0] y_rows_q [6];

  csi_lane_square #(
    .COUNT    (2),
    .BITS     (17),
    .OUT      (38),
    .OUT_ROWS (6)
  ) square_x (
    .m        (x_m_q),
    .negative (x_negative_q),
    .result   (x_rows)
  );

  csi_lane_square #(
    .COUNT    (2),
    .BITS     (17),
    .OUT      (38),
    .OUT_ROWS (6)
  ) square_y (
    .m        (y_m_q),
    .negative (y_negative_q),
    .result   (y_rows)
  );

  always_ff @(posedge clk) begin
    for (int row = 0; row < 6; row++) begin
      x_rows_q[row] <= x_rows[row];
      y_rows_q[row] <= y_rows[row];
    end
  end

  // Rings of carry-save sums. Entry 0 takes the newest sum, entry 1 the
  // other kind, so after antenna 3 entry 0 holds a00 (a11) and a cycle
  // later P (Q). No carry is resolved inside the loop.
  logic [37:0] x_ring_q [2][2];
  logic [37:0] y_ring_q [2][2];
  logic        first_q;
  logic [37:0] x_add [8];
  logic [37:0] y_add [8];
  logic [37:0] x_sum [2];
  logic [37:0] y_sum [2];

  always_ff @(posedge clk) begin
    first_q <= ring_first;
  end

  always_comb begin
    for (int row = 0; row < 2; row++) begin
      x_add[row] = first_q ? '0 : x_ring_q[1][row];
      y_add[row] = first_q ? '0 : y_ring_q[1][row];
    end
    for (int row = 0; row < 6; row++) begin
      x_add[row + 2] = x_rows_q[row];
      y_add[row + 2] = y_rows_q[row];
    end
  end

  csi_lane_compress #(
    .ROWS  (8),
    .WIDTH (38)
  ) ring_x (
    .rows   (x_add),
    .result (x_sum)
  );

  csi_lane_compress #(
    .ROWS  (8),
    .WIDTH (38)
  ) ring_y (
    .rows   (y_add),
    .result (y_sum)
  );

  always_ff @(posedge clk) begin
    for (int row = 0; row < 2; row++) begin
      x_ring_q[0][row] <= x_sum[row];
      x_ring_q[1][row] <= x_ring_q[0][row];
      y_ring_q[0][row] <= y_sum[row];
      y_ring_q[1][row] <= y_ring_q[0][row];
    end
  end

  // Resolved sums, a00 and a11 one cycle before P and Q
  logic [37:0] x_total_q;
  logic [37:0] y_total_q;

  always_ff @(posedge clk) begin
    x_total_q <= x_ring_q[0][0] + x_ring_q[0][1];
    y_total_q <= y_ring_q[0][0] + y_ring_q[0][1];
  end

  // Diagonals with offset and rounding, and their sum, while P and Q
  // resolve. The cross terms then need one subtraction, where 256 rounds
  // and 1 completes the complement.
  logic [37:0] diagonal_offset;
  logic [37:0] diagonals_q;
  logic [37:0] b0_raw_q;
  logic [37:0] b1_raw_q;
  logic [38:0] real_raw_q;
  logic [38:0] imag_raw_q;

  assign diagonal_offset = rank2 ? 38'd131200 : 38'd65664;

  always_ff @(posedge clk) begin
    diagonals_q <= x_total_q + y_total_q;
    b0_raw_q <= x_total_q + diagonal_offset;
    b1_raw_q <= y_total_q + diagonal_offset;
  end

  always_ff @(posedge clk) begin
    real_raw_q <= {1'b0, x_total_q} + ~{1'b0, diagonals_q} + 39'd257;
    imag_raw_q <= {1'b0, y_total_q} + ~{1'b0, diagonals_q} + 39'd257;
  end

  // Q.8 narrowing to 28 bits
  function automatic logic [27:0] narrow_diagonal(input logic [37:0] raw);
    return (raw[37:36] != 2'b00) ? 28'hFFFFFFF : raw[35:8];
  endfunction

  function automatic logic [27:0] narrow_cross(input logic [38:0] raw);
    logic [29:0] shifted;
    shifted = raw[38:9];
    if (!shifted[29] && shifted[28:27] != 2'b00) begin
      return 28'h7FFFFFF;
    end
    if (shifted[29] && shifted[28:27] != 2'b11) begin
      return 28'h8000000;
    end
    return shifted[27:0];
  endfunction

  always_ff @(posedge clk) begin
    if (finish_diagonal) begin
      b0 <= narrow_diagonal(b0_raw_q);
      b1 <= narrow_diagonal(b1_raw_q);
    end
    if (finish_cross) begin
      r <= narrow_cross(real_raw_q);
      i <= narrow_cross(imag_raw_q);
    end
  end

endmodule
