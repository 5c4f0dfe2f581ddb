// Carry-save reduction of ROWS addends to OUT_ROWS rows, modulo 2^WIDTH.
// MASK marks the bits that can be non-zero (row r, column c at r * WIDTH + c).
// Rows are reduced a whole word at a time by 3:2 counters, so the tree stays
// a few vector operations per level in simulation and maps to full adders in
// synthesis; masked bits are constant and drop out.
module csi_lane_compress #(
  parameter int                    ROWS = 3,
  parameter int                    WIDTH = 8,
  parameter int                    OUT_ROWS = 2,
  parameter logic [ROWS*WIDTH-1:0] MASK = '1
) (
  input  logic [WIDTH-1:0] rows [ROWS],
  output logic [WIDTH-1:0] result [OUT_ROWS]
);

  function automatic int after(input int count);
    return (count / 3) * 2 + count % 3;
  endfunction

  function automatic int height(input int level);
    int count;
    count = ROWS;
    for (int l = 0; l < level; l++) begin
      count = after(count);
    end
    return count;
  endfunction

  function automatic int level_count();
    int count;
    int levels;
    count = ROWS;
    levels = 0;
    while (count > OUT_ROWS) begin
      count = after(count);
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  logic [WIDTH-1:0] first [ROWS];

  // Inputs
  for (genvar row = 0; row < ROWS; row++) begin : inputs
    assign first[row] = rows[row] & MASK[row * WIDTH +: WIDTH];
  end

  // 3:2 levels
  // Each level keeps its own rows, so the simulator sees no loop through
  // one shared array.
  for (genvar level = 0; level < LEVELS; level++) begin : levels
    localparam int COUNT = height(level);
    localparam int GROUPS = COUNT / 3;

    logic [WIDTH-1:0] current [ROWS];
    logic [WIDTH-1:0] next [ROWS];

    if (level == 0) begin : from_inputs
      assign current = first;
    end else begin : from_level
      assign current = levels[level - 1].next;
    end

    for (genvar group = 0; group < GROUPS; group++) begin : counters
      logic [WIDTH-1:0] a;
      logic [WIDTH-1:0] b;
      logic [WIDTH-1:0] c;
      logic [WIDTH-1:0] carry;

      assign a = current[3 * group];
      assign b = current[3 * group + 1];
      assign c = current[3 * group + 2];
      assign carry = (a & b) | (a & c) | (b & c);
      assign next[2 * group] = a ^ b ^ c;
      assign next[2 * group + 1] = {carry[WIDTH-2:0], 1'b0};
    end

    for (genvar row = 3 * GROUPS; row < COUNT; row++) begin : passed
      assign next[row - GROUPS] = current[row];
    end

    for (genvar row = after(COUNT); row < ROWS; row++) begin : unused
      assign next[row] = '0;
    end
  end

  // Outputs
  for (genvar row = 0; row < OUT_ROWS; row++) begin : outputs
    if (row >= height(LEVELS)) begin : empty
      assign result[row] = '0;
    end else if (LEVELS == 0) begin : direct
      assign result[row] = first[row];
    end else begin : reduced
      assign result[row] = levels[LEVELS - 1].next[row];
    end
  end

endmodule
