// Carry-save sum of two signed 18x18 products, each added or subtracted
module csi_whiten_mul (
  input  logic signed [17:0] x0,
  input  logic signed [17:0] c0,
  input  logic               neg0,
  input  logic signed [17:0] x1,
  input  logic signed [17:0] c1,
  input  logic               neg1,
  output logic [39:0]        sum,
  output logic [39:0]        carry
);

  localparam int DIGITS = 9;

  // Every partial product is kept as a 19-bit pattern with its sign bit
  // inverted, and the constant below removes the 2^18 that this adds to
  // each of the 18 rows. This avoids sign extension across the tree.
  localparam logic [39:0] SIGN_FIX = 40'hF5_5558_0000;

  logic [39:0] rows [21];

  function automatic logic [18:0] booth_row(
    input logic signed [17:0] x,
    input logic [2:0]         bits,
    input logic               negate
  );
    logic        one;
    logic        two;
    logic        sign;
    logic [18:0] magnitude;
    one = bits[1] ^ bits[0];
    two = (bits[2] & ~bits[1] & ~bits[0]) | (~bits[2] & bits[1] & bits[0]);
    sign = bits[2] ^ negate;
    if (one) begin
      magnitude = {x[17], x};
    end else if (two) begin
      magnitude = {x, 1'b0};
    end else begin
      magnitude = 19'd0;
    end
    return magnitude ^ {19{sign}};
  endfunction

  // Partial products
  always_comb begin
    logic [18:0] pattern;
    logic [2:0]  bits;
    logic [39:0] signs0;
    logic [39:0] signs1;
    signs0 = 40'd0;
    signs1 = 40'd0;
    for (int i = 0; i < DIGITS; i++) begin
      bits = {c0[2 * i + 1], c0[2 * i], (i == 0) ? 1'b0 : c0[2 * i - 1]};
      pattern = booth_row(x0, bits, neg0);
      rows[i] = 40'({~pattern[18], pattern[17:0]}) << (2 * i);
      signs0[2 * i] = bits[2] ^ neg0;

      bits = {c1[2 * i + 1], c1[2 * i], (i == 0) ? 1'b0 : c1[2 * i - 1]};
      pattern = booth_row(x1, bits, neg1);
      rows[DIGITS + i] = 40'({~pattern[18], pattern[17:0]}) << (2 * i);
      signs1[2 * i] = bits[2] ^ neg1;
    end
    rows[18] = signs0;
    rows[19] = signs1;
    rows[20] = SIGN_FIX;
  end

  // Carry-save tree, 21 rows down to 2
  logic [39:0] level1 [14];
  logic [39:0] level2 [10];
  logic [39:0] level3 [7];
  logic [39:0] level4 [5];
  logic [39:0] level5 [4];
  logic [39:0] level6 [3];

  function automatic logic [79:0] compress(input logic [39:0] a, input logic [39:0] b, input logic [39:0] c);
    logic [39:0] majority;
    majority = (a & b) | (a & c) | (b & c);
    return {a ^ b ^ c, majority[38:0], 1'b0};
  endfunction

  always_comb begin
    for (int g = 0; g < 7; g++) begin
      {level1[2 * g], level1[2 * g + 1]} = compress(rows[3 * g], rows[3 * g + 1], rows[3 * g + 2]);
    end

    for (int g = 0; g < 4; g++) begin
      {level2[2 * g], level2[2 * g + 1]} = compress(level1[3 * g], level1[3 * g + 1], level1[3 * g + 2]);
    end
    level2[8] = level1[12];
    level2[9] = level1[13];

    for (int g = 0; g < 3; g++) begin
      {level3[2 * g], level3[2 * g + 1]} = compress(level2[3 * g], level2[3 * g + 1], level2[3 * g + 2]);
    end
    level3[6] = level2[9];

    for (int g = 0; g < 2; g++) begin
      {level4[2 * g], level4[2 * g + 1]} = compress(level3[3 * g], level3[3 * g + 1], level3[3 * g + 2]);
    end
    level4[4] = level3[6];

    {level5[0], level5[1]} = compress(level4[0], level4[1], level4[2]);
    level5[2] = level4[3];
    level5[3] = level4[4];

    {level6[0], level6[1]} = compress(level5[0], level5[1], level5[2]);
    level6[2] = level5[3];

    {sum, carry} = compress(level6[0], level6[1], level6[2]);
  end

endmodule
