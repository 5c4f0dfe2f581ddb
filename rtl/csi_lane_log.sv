// log2 of a positive 56-bit integer in Q.12, six cycles
module csi_lane_log (
  input  logic        clk,
  input  logic [55:0] x,
  output logic [17:0] log2_x
);

  // normalize, first half
  logic [55:0] coarse;
  logic [2:0]  zeros_high;
  logic [24:0] coarse_q;
  logic [2:0]  zeros_high_q;

  always_comb begin
    coarse = x;
    zeros_high = '0;
    if (coarse[55:24] == '0) begin
      coarse = coarse << 32;
      zeros_high[2] = 1'b1;
    end
    if (coarse[55:40] == '0) begin
      coarse = coarse << 16;
      zeros_high[1] = 1'b1;
    end
    if (coarse[55:48] == '0) begin
      coarse = coarse << 8;
      zeros_high[0] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    coarse_q <= coarse[55:31];
    zeros_high_q <= zeros_high;
  end

  // normalize, second half, and round the mantissa to 17 bits
  logic [24:0] fine;
  logic [2:0]  zeros_low;
  logic [17:0] mantissa_q;
  logic [5:0]  position_q;

  always_comb begin
    fine = coarse_q;
    zeros_low = '0;
    if (fine[24:21] == '0) begin
      fine = fine << 4;
      zeros_low[2] = 1'b1;
    end
    if (fine[24:23] == '0) begin
      fine = fine << 2;
      zeros_low[1] = 1'b1;
    end
    if (!fine[24]) begin
      fine = fine << 1;
      zeros_low[0] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    mantissa_q <= 18'(fine[24:8]) + 18'(fine[7]);
    position_q <= 6'd55 - {zeros_high_q, zeros_low};
  end

  // table of log2(1 + i/64) in Q.15 and the step to the next entry
  logic [6:0]  index;
  logic [25:0] entry;
  logic [15:0] base_q;
  logic [9:0]  slope_q;
  logic [9:0]  remainder_q;
  logic [5:0]  position_table_q;

  assign index = {mantissa_q[17], mantissa_q[15:10]};

  always_comb begin
    case (index)
      7'd0: entry = {16'd0, 10'd733};
      7'd1: entry = {16'd733, 10'd722};
      7'd2: entry = {16'd1455, 10'd711};
      7'd3: entry = {16'd2166, 10'd700};
      7'd4: entry = {16'd2866, 10'd690};
      7'd5: entry = {16'd3556, 10'd680};
      7'd6: entry = {16'd4236, 10'd671};
      7'd7: entry = {16'd4907, 10'd661};
      7'd8: entry = {16'd5568, 10'd652};
      7'd9: entry = {16'd6220, 10'd643};
      7'd10: entry = {16'd6863, 10'd635};
      7'd11: entry = {16'd7498, 10'd626};
      7'd12: entry = {16'd8124, 10'd618};
      7'd13: entry = {16'd8742, 10'd610};
      7'd14: entry = {16'd9352, 10'd602};
      7'd15: entry = {16'd9954, 10'd595};
      7'd16: entry = {16'd10549, 10'd587};
      7'd17: entry = {16'd11136, 10'd580};
      7'd18: entry = {16'd11716, 10'd573};
      7'd19: entry = {16'd12289, 10'd566};
      7'd20: entry = {16'd12855, 10'd560};
      7'd21: entry = {16'd13415, 10'd553};
      7'd22: entry = {16'd13968, 10'd546};
      7'd23: entry = {16'd14514, 10'd541};
      7'd24: entry = {16'd15055, 10'd534};
      7'd25: entry = {16'd15589, 10'd528};
      7'd26: entry = {16'd16117, 10'd522};
      7'd27: entry = {16'd16639, 10'd517};
      7'd28: entry = {16'd17156, 10'd511};
      7'd29: entry = {16'd17667, 10'd506};
      7'd30: entry = {16'd18173, 10'd500};
      7'd31: entry = {16'd18673, 10'd495};
      7'd32: entry = {16'd19168, 10'd490};
      7'd33: entry = {16'd19658, 10'd485};
      7'd34: entry = {16'd20143, 10'd480};
      7'd35: entry = {16'd20623, 10'd475};
      7'd36: entry = {16'd21098, 10'd470};
      7'd37: entry = {16'd21568, 10'd466};
      7'd38: entry = {16'd22034, 10'd461};
      7'd39: entry = {16'd22495, 10'd457};
      7'd40: entry = {16'd22952, 10'd452};
      7'd41: entry = {16'd23404, 10'd448};
      7'd42: entry = {16'd23852, 10'd444};
      7'd43: entry = {16'd24296, 10'd440};
      7'd44: entry = {16'd24736, 10'd436};
      7'd45: entry = {16'd25172, 10'd432};
      7'd46: entry = {16'd25604, 10'd427};
      7'd47: entry = {16'd26031, 10'd424};
      7'd48: entry = {16'd26455, 10'd421};
      7'd49: entry = {16'd26876, 10'd416};
      7'd50: entry = {16'd27292, 10'd413};
      7'd51: entry = {16'd27705, 10'd409};
      7'd52: entry = {16'd28114, 10'd406};
      7'd53: entry = {16'd28520, 10'd402};
      7'd54: entry = {16'd28922, 10'd399};
      7'd55: entry = {16'd29321, 10'd396};
      7'd56: entry = {16'd29717, 10'd392};
      7'd57: entry = {16'd30109, 10'd389};
      7'd58: entry = {16'd30498, 10'd386};
      7'd59: entry = {16'd30884, 10'd383};
      7'd60: entry = {16'd31267, 10'd380};
      7'd61: entry = {16'd31647, 10'd377};
      7'd62: entry = {16'd32024, 10'd373};
      7'd63: entry = {16'd32397, 10'd371};
      7'd64: entry = {16'd32768, 10'd0};
      default: entry = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    base_q <= entry[25:10];
    slope_q <= entry[9:0];
    remainder_q <= mantissa_q[17] ? 10'd0 : mantissa_q[9:0];
    position_table_q <= position_q;
  end

  // Interpolation. The 10 x 10 product is compressed in one cycle, then
  // added and rounded in the next.
  logic [19:0] products [10];
  logic [19:0] product [2];
  logic [19:0] product_q [2];
  logic [15:0] base_product_q;
  logic [5:0]  position_product_q;

  always_comb begin
    for (int k = 0; k < 10; k++) begin
      products[k] = 20'(slope_q & {10{remainder_q[k]}}) << k;
    end
  end

  function automatic logic [10*20-1:0] product_shape();
    logic [10*20-1:0] mask;
    mask = '0;
    for (int k = 0; k < 10; k++) begin
      mask[k * 20 + k +: 10] = '1;
    end
    return mask;
  endfunction

  csi_lane_compress #(
    .ROWS  (10),
    .WIDTH (20),
    .MASK  (product_shape())
  ) interpolation (
    .rows   (products),
    .result (product)
  );

  always_ff @(posedge clk) begin
    for (int row = 0; row < 2; row++) begin
      product_q[row] <= product[row];
    end
    base_product_q <= base_q;
    position_product_q <= position_table_q;
  end

  logic [19:0] step;
  logic [9:0]  step_q;
  logic [15:0] base_step_q;
  logic [5:0]  position_step_q;

  assign step = product_q[0] + product_q[1] + 20'd512;

  always_ff @(posedge clk) begin
    step_q <= step[19:10];
    base_step_q <= base_product_q;
    position_step_q <= position_product_q;
  end

  logic [21:0] total;

  assign total = {position_step_q, 15'd0} + 22'(base_step_q) + 22'(step_q) + 22'd4;

  always_ff @(posedge clk) begin
    log2_x <= total[20:3];
  end

endmodule
