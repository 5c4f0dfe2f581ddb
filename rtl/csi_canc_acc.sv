// Covariance accumulator. Reads the four residual words of each finished RB
// back from ram_smp0/ram_smp1 and works through each word in eight steps, two
// of the 16 sums per step. The sums sit in a ring of eight pairs that turns
// once per word, and after the last word every pair is rounded into a shift
// register that becomes the covariance write.
module csi_canc_acc (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,
  input  logic [3:0]   cfg_cov_shift,
  input  logic [6:0]   written,
  output logic         request,
  output logic         bank,
  output logic [7:0]   addr,
  input  logic         grant,
  input  logic [127:0] s0_rdata,
  input  logic [127:0] s1_rdata,
  output logic         cw_we,
  output logic [6:0]   cw_addr,
  output logic [255:0] cw_wdata,
  output logic [6:0]   cov_count
);

  // word reads
  logic [6:0] read_rb;
  logic [1:0] read_j;
  logic [2:0] flight;
  logic [1:0] flight_bank;
  logic       arrive_bank;
  logic       next_valid;
  logic       word_valid;
  logic [2:0] step;
  logic       advance;

  assign bank = read_rb[0];
  assign addr = {read_rb[6:1], read_j};
  assign request = (read_rb != 7'd100) & (read_rb < written) & (flight == 3'd0) & ~next_valid;
  assign advance = next_valid & (~word_valid | (step == 3'd7));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_rb <= 7'd0;
      read_j <= 2'd0;
      flight <= 3'd0;
    end else if (start) begin
      read_rb <= 7'd0;
      read_j <= 2'd0;
      flight <= 3'd0;
    end else begin
      flight <= {flight[1:0], grant};
      if (grant) begin
        read_j <= read_j + 2'd1;
        if (read_j == 2'd3) begin
          read_rb <= read_rb + 7'd1;
        end
      end
    end
    flight_bank <= {flight_bank[0], bank};
    arrive_bank <= flight_bank[1];
  end

  // staging word, then working word
  logic [127:0]       arrival;
  logic signed [13:0] next_i [4];
  logic signed [13:0] next_q [4];
  logic signed [13:0] word_i [4];
  logic signed [13:0] word_q [4];
  logic [1:0]         word_j;
  logic [6:0]         word_rb;

  assign arrival = arrive_bank ? s1_rdata : s0_rdata;

  always_ff @(posedge clk) begin
    if (flight[2]) begin
      for (int a = 0; a < 4; a++) begin
        next_i[a] <= arrival[32*a +: 14];
        next_q[a] <= arrival[32*a+16 +: 14];
      end
    end
    if (advance) begin
      word_i <= next_i;
      word_q <= next_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
      word_valid <= 1'b0;
      step <= 3'd0;
      word_j <= 2'd3;
      word_rb <= 7'd127;
    end else if (start) begin
      next_valid <= 1'b0;
      word_valid <= 1'b0;
      step <= 3'd0;
      word_j <= 2'd3;
      word_rb <= 7'd127;
    end else begin
      if (flight[2]) begin
        next_valid <= 1'b1;
      end else if (advance) begin
        next_valid <= 1'b0;
      end
      if (advance) begin
        word_valid <= 1'b1;
      end else if (step == 3'd7) begin
        word_valid <= 1'b0;
      end
      if (word_valid) begin
        step <= step + 3'd1;
      end
      if (advance) begin
        word_j <= word_j + 2'd1;
        if (word_j == 2'd3) begin
          word_rb <= word_rb + 7'd1;
        end
      end
    end
  end

  // operand selection
  logic       diagonal;
  logic [1:0] first;
  logic [1:0] second;

  always_comb begin
    case (step)
      3'd0: {first, second} = {2'd0, 2'd1};
      3'd1: {first, second} = {2'd2, 2'd3};
      3'd2: {first, second} = {2'd1, 2'd0};
      3'd3: {first, second} = {2'd2, 2'd0};
      3'd4: {first, second} = {2'd2, 2'd1};
      3'd5: {first, second} = {2'd3, 2'd0};
      3'd6: {first, second} = {2'd3, 2'd1};
      default: {first, second} = {2'd3, 2'd2};
    endcase
  end

  assign diagonal = (step[2:1] == 2'd0);

  logic signed [13:0] left [4];
  logic signed [13:0] right [4];
  logic               op_valid;
  logic               op_diagonal;
  logic               op_clear;
  logic               op_last;
  logic [6:0]         op_rb;

  always_ff @(posedge clk) begin
    left[0] <= word_i[first];
    right[0] <= diagonal ? word_i[first] : word_i[second];
    left[1] <= word_q[first];
    right[1] <= diagonal ? word_q[first] : word_q[second];
    left[2] <= diagonal ? word_i[second] : word_q[first];
    right[2] <= word_i[second];
    left[3] <= diagonal ? word_q[second] : word_i[first];
    right[3] <= word_q[second];
    op_diagonal <= diagonal;
    op_clear <= (word_j == 2'd0);
    op_last <= (word_j == 2'd3);
    op_rb <= word_rb;
  end

  // two products per term, compressed to four rows, then added
  logic [28:0] term_rows [2][4];
  logic        mul_valid;
  logic        mul_clear;
  logic        mul_last;
  logic [6:0]  mul_rb;

  for (genvar t = 0; t < 2; t++) begin : multiply
    logic signed [13:0] x [2];
    logic signed [13:0] m [2];
    logic [28:0]        rows [4];

    assign x[0] = left[2*t];
    assign m[0] = right[2*t];
    assign x[1] = left[2*t+1];
    assign m[1] = right[2*t+1];

    csi_canc_dot #(.PAIRS(2), .X_BITS(14), .M_BITS(14), .WIDTH(29), .OUTPUTS(4)) dot (
      .x,
      .m,
      .negate({(t == 1) & ~op_diagonal, 1'b0}),
      .bias(29'd0),
      .rows
    );

    always_ff @(posedge clk) begin
      term_rows[t] <= rows;
    end
  end

  always_ff @(posedge clk) begin
    mul_clear <= op_clear;
    mul_last <= op_last;
    mul_rb <= op_rb;
  end

  logic signed [28:0] term [2];
  logic               term_valid;
  logic               term_clear;
  logic               term_last;
  logic [6:0]         term_rb;

  for (genvar t = 0; t < 2; t++) begin : add
    logic [28:0] sum [2];

    csi_canc_tree #(.ROWS(4), .WIDTH(29)) adder (
      .in(term_rows[t]),
      .out(sum)
    );

    always_ff @(posedge clk) begin
      term[t] <= sum[0] + sum[1];
    end
  end

  always_ff @(posedge clk) begin
    term_clear <= mul_clear;
    term_last <= mul_last;
    term_rb <= mul_rb;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_valid <= 1'b0;
      mul_valid <= 1'b0;
      term_valid <= 1'b0;
    end else begin
      op_valid <= word_valid;
      mul_valid <= op_valid;
      term_valid <= mul_valid;
    end
  end

  // accumulate loop
  function automatic logic signed [27:0] add_saturated(input logic signed [27:0] sum, input logic signed [28:0] value);
    logic signed [29:0] total;
    total = 30'(sum) + 30'(value);
    if (total[29:27] == {3{total[29]}}) begin
      add_saturated = total[27:0];
    end else begin
      add_saturated = {total[29], {27{~total[29]}}};
    end
  endfunction

  logic signed [27:0] ring [8][2];
  logic signed [27:0] head [2];
  logic               sum_valid;
  logic               sum_final;
  logic [6:0]         sum_rb;
  logic [2:0]         sum_step;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      head[k] = term_clear ? 28'sd0 : ring[0][k];
    end
  end

  always_ff @(posedge clk) begin
    if (term_valid) begin
      for (int p = 0; p < 7; p++) begin
        ring[p] <= ring[p+1];
      end
      for (int k = 0; k < 2; k++) begin
        ring[7][k] <= add_saturated(head[k], term[k]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
      sum_step <= 3'd0;
    end else if (start) begin
      sum_valid <= 1'b0;
      sum_step <= 3'd0;
    end else begin
      sum_valid <= term_valid & term_last;
      if (term_valid) begin
        sum_step <= sum_step + 3'd1;
      end
    end
    sum_final <= (sum_step == 3'd7);
    sum_rb <= term_rb;
  end

  // rounding to 16 bits
  logic [14:0] half_lsb;

  always_ff @(posedge clk) begin
    half_lsb <= (cfg_cov_shift == 4'd0) ? 15'd0 : 15'(15'd1 << (cfg_cov_shift - 4'd1));
  end

  // The rounding add and the shift with clamp take one cycle each.
  logic signed [28:0] biased [2];
  logic               round_valid;
  logic               round_final;
  logic [6:0]         round_rb;

  always_ff @(posedge clk) begin
    if (sum_valid) begin
      for (int k = 0; k < 2; k++) begin
        biased[k] <= 29'(ring[7][k]) + 29'(half_lsb);
      end
      round_final <= sum_final;
      round_rb <= sum_rb;
    end
  end

  function automatic logic [15:0] narrow(input logic signed [28:0] value, input logic [3:0] shift);
    logic signed [28:0] shifted;
    shifted = value >>> shift;
    if (shifted[28:15] == {14{shifted[28]}}) begin
      narrow = shifted[15:0];
    end else begin
      narrow = {shifted[28], {15{~shifted[28]}}};
    end
  endfunction

  always_ff @(posedge clk) begin
    if (round_valid) begin
      cw_wdata <= {narrow(biased[1], cfg_cov_shift), narrow(biased[0], cfg_cov_shift), cw_wdata[255:32]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      round_valid <= 1'b0;
      cw_we <= 1'b0;
      cov_count <= 7'd0;
    end else if (start) begin
      round_valid <= 1'b0;
      cw_we <= 1'b0;
      cov_count <= 7'd0;
    end else begin
      round_valid <= sum_valid;
      cw_we <= round_valid & round_final;
      if (cw_we) begin
        cov_count <= cov_count + 7'd1;
      end
    end
    if (round_valid) begin
      cw_addr <= round_rb;
    end
  end

endmodule
