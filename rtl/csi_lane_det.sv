// Exact determinant D = b0 b1 - r^2 - i^2 from four squares on one squarer,
// 4D = (b0 + b1)^2 - (b0 - b1)^2 - 4 r^2 - 4 i^2. The operands go in on
// step[0] to step[3], the sum is kept in carry-save form and D leaves
// three cycles after the last operand. Every partial sum lies between 4D
// and (b0 + b1)^2, so 58 bits hold it.
module csi_lane_det (
  input  logic        clk,
  input  logic [4:0]  step,
  input  logic [27:0] b0,
  input  logic [27:0] b1,
  input  logic [27:0] r,
  input  logic [27:0] i,
  output logic [55:0] det
);

  // Operand as complement and sign. |b0 - b1| comes from two subtractions
  // side by side, so no sign waits for a carry chain.
  logic [28:0] both;
  logic [28:0] forward;
  logic [28:0] backward;
  logic [28:0] operand_m;
  logic        operand_negative;
  logic [28:0] m_q [1];
  logic        negative_q [1];

  assign both = 29'(b0) + 29'(b1);
  assign forward = 29'(b0) - 29'(b1);
  assign backward = 29'(b1) - 29'(b0);

  always_comb begin
    operand_negative = 1'b0;
    if (step[0]) begin
      operand_m = both;
    end else if (step[1]) begin
      operand_m = forward[28] ? backward : forward;
    end else if (step[2]) begin
      operand_negative = r[27];
      operand_m = 29'(r[26:0] ^ {27{r[27]}});
    end else begin
      operand_negative = i[27];
      operand_m = 29'(i[26:0] ^ {27{i[27]}});
    end
  end

  always_ff @(posedge clk) begin
    negative_q[0] <= operand_negative;
    m_q[0] <= operand_m;
  end

  // Square as four rows
  logic [57:0] square [4];
  logic [57:0] square_q [4];

  csi_lane_square #(
    .COUNT    (1),
    .BITS     (29),
    .OUT      (58),
    .OUT_ROWS (4)
  ) squarer (
    .m        (m_q),
    .negative (negative_q),
    .result   (square)
  );

  always_ff @(posedge clk) begin
    for (int index = 0; index < 4; index++) begin
      square_q[index] <= square[index];
    end
  end

  // Carry-save accumulation. Subtracting four rows takes their complements
  // and 4.
  logic        first_q;
  logic        subtract_q;
  logic        quarter_q;
  logic [57:0] total_q [2];
  logic [57:0] rows [7];
  logic [57:0] total [2];

  always_ff @(posedge clk) begin
    first_q <= step[1];
    subtract_q <= step[2] | step[3] | step[4];
    quarter_q <= step[3] | step[4];
  end

  always_comb begin
    rows[0] = first_q ? '0 : total_q[0];
    rows[1] = first_q ? '0 : total_q[1];
    for (int row = 0; row < 4; row++) begin
      rows[row + 2] = (quarter_q ? square_q[row] << 2 : square_q[row]) ^ {58{subtract_q}};
    end
    rows[6] = subtract_q ? 58'd4 : 58'd0;
  end

  csi_lane_compress #(
    .ROWS  (7),
    .WIDTH (58),
    .MASK  ({58'd4, {6{{58{1'b1}}}}})
  ) accumulate (
    .rows   (rows),
    .result (total)
  );

  always_ff @(posedge clk) begin
    for (int index = 0; index < 2; index++) begin
      total_q[index] <= total[index];
    end
  end

  logic [57:0] resolved;

  assign resolved = total_q[0] + total_q[1];

  always_ff @(posedge clk) begin
    det <= resolved[57:2];
  end

endmodule
