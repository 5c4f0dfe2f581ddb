// Sum of COUNT squares as OUT_ROWS rows that add up to it modulo 2^OUT
module csi_lane_square #(
  parameter int COUNT = 1,
  parameter int BITS = 17,
  parameter int OUT = 38,
  parameter int OUT_ROWS = 2
) (
  input  logic [BITS-1:0] m [COUNT],
  input  logic            negative [COUNT],
  output logic [OUT-1:0]  result [OUT_ROWS]
);

  // Each operand x arrives as m = x for x >= 0 and m = -x - 1 otherwise,
  // so x^2 = m^2 + negative (2m + 1) and the triangle stays BITS wide.
  localparam int FOLD = BITS / 2 + 1;
  localparam int ROWS = COUNT * (FOLD + 1);

  // Row k of the triangle holds m_i at 2i and m_i m_j at i + j + 1 for
  // j > i, with i = k and i = k + FOLD, which never overlap.
  function automatic logic [ROWS*OUT-1:0] shape();
    logic [ROWS*OUT-1:0] mask;
    mask = '0;
    for (int operand = 0; operand < COUNT; operand++) begin
      for (int row = 0; row < FOLD; row++) begin
        for (int i = row; i < BITS; i += FOLD) begin
          mask[(operand * (FOLD + 1) + row) * OUT + 2 * i] = 1'b1;
          for (int j = i + 1; j < BITS; j++) begin
            mask[(operand * (FOLD + 1) + row) * OUT + i + j + 1] = 1'b1;
          end
        end
      end
      for (int i = 0; i <= BITS; i++) begin
        mask[(operand * (FOLD + 1) + FOLD) * OUT + i] = 1'b1;
      end
    end
    return mask;
  endfunction

  logic [OUT-1:0] rows [ROWS];

  always_comb begin
    for (int operand = 0; operand < COUNT; operand++) begin
      for (int row = 0; row < FOLD; row++) begin
        rows[operand * (FOLD + 1) + row] = '0;
        for (int i = row; i < BITS; i += FOLD) begin
          rows[operand * (FOLD + 1) + row][2 * i] = m[operand][i];
          for (int j = i + 1; j < BITS; j++) begin
            rows[operand * (FOLD + 1) + row][i + j + 1] = m[operand][i] & m[operand][j];
          end
        end
      end
      rows[operand * (FOLD + 1) + FOLD] = negative[operand] ? OUT'({m[operand], 1'b1}) : '0;
    end
  end

  csi_lane_compress #(
    .ROWS     (ROWS),
    .WIDTH    (OUT),
    .OUT_ROWS (OUT_ROWS),
    .MASK     (shape())
  ) tree (
    .rows   (rows),
    .result (result)
  );

endmodule
