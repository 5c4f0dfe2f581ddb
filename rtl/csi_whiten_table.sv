// Seed and cube for the reciprocal square root, one segment per 1/16 of the mantissa
module csi_whiten_table (
  input  logic [5:0]  index,
  output logic [17:0] seed3,
  output logic [15:0] cube
);

  logic [33:0] entry;

  always_comb begin
    case (index)
      6'd16: entry = {18'd193629, 16'd62602};
      6'd17: entry = {18'd188013, 16'd57311};
      6'd18: entry = {18'd182859, 16'd52726};
      6'd19: entry = {18'd178107, 16'd48721};
      6'd20: entry = {18'd173706, 16'd45198};
      6'd21: entry = {18'd169617, 16'd42081};
      6'd22: entry = {18'd165804, 16'd39306};
      6'd23: entry = {18'd162237, 16'd36824};
      6'd24: entry = {18'd158892, 16'd34593};
      6'd25: entry = {18'd155745, 16'd32578};
      6'd26: entry = {18'd152778, 16'd30751};
      6'd27: entry = {18'd149973, 16'd29088};
      6'd28: entry = {18'd147318, 16'd27570};
      6'd29: entry = {18'd144798, 16'd26180};
      6'd30: entry = {18'd142404, 16'd24902};
      6'd31: entry = {18'd140127, 16'd23727};
      6'd32: entry = {18'd137952, 16'd22639};
      6'd33: entry = {18'd135879, 16'd21634};
      6'd34: entry = {18'd133896, 16'd20700};
      6'd35: entry = {18'd131994, 16'd19831};
      6'd36: entry = {18'd130173, 16'd19021};
      6'd37: entry = {18'd128427, 16'd18266};
      6'd38: entry = {18'd126747, 16'd17559};
      6'd39: entry = {18'd125133, 16'd16896};
      6'd40: entry = {18'd123579, 16'd16275};
      6'd41: entry = {18'd122079, 16'd15689};
      6'd42: entry = {18'd120636, 16'd15139};
      6'd43: entry = {18'd119241, 16'd14620};
      6'd44: entry = {18'd117894, 16'd14130};
      6'd45: entry = {18'd116589, 16'd13666};
      6'd46: entry = {18'd115329, 16'd13228};
      6'd47: entry = {18'd114108, 16'd12812};
      6'd48: entry = {18'd112926, 16'd12418};
      6'd49: entry = {18'd111780, 16'd12044};
      6'd50: entry = {18'd110667, 16'd11688};
      6'd51: entry = {18'd109587, 16'd11349};
      6'd52: entry = {18'd108540, 16'd11027};
      6'd53: entry = {18'd107520, 16'd10719};
      6'd54: entry = {18'd106530, 16'd10425};
      6'd55: entry = {18'd105564, 16'd10144};
      6'd56: entry = {18'd104625, 16'd9876};
      6'd57: entry = {18'd103713, 16'd9620};
      6'd58: entry = {18'd102822, 16'd9374};
      6'd59: entry = {18'd101955, 16'd9139};
      6'd60: entry = {18'd101109, 16'd8913};
      6'd61: entry = {18'd100284, 16'd8697};
      6'd62: entry = {18'd99477, 16'd8489};
      6'd63: entry = {18'd98691, 16'd8289};
      default: entry = 34'd0;
    endcase
  end

  assign seed3 = entry[33:16];
  assign cube = entry[15:0];

endmodule
