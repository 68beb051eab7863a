// 8b/10b encoder for one symbol, code bit 0 = a (first on the line)
module encoder_8b10b (
  input  logic [7:0] symbol_data,
  input  logic       symbol_control,
  input  logic       disparity_in,
  output logic [9:0] code,
  output logic       disparity_out
);

  logic [4:0] low;
  logic [2:0] high;
  logic [5:0] six_negative;
  logic [5:0] six;
  logic       six_unbalanced;
  logic       disparity_middle;
  logic [3:0] four_negative;
  logic [3:0] four;
  logic       four_unbalanced;
  logic       four_flips;
  logic       alternate_seven;
  logic [9:0] line_order;

  // Disparity flags are 1 for positive running disparity
  assign low = symbol_data[4:0];
  assign high = symbol_data[7:5];

  // 5b/6b, written abcdei for negative running disparity
  always_comb begin
    case (low)
      5'd0: six_negative = 6'b100111;
      5'd1: six_negative = 6'b011101;
      5'd2: six_negative = 6'b101101;
      5'd3: six_negative = 6'b110001;
      5'd4: six_negative = 6'b110101;
      5'd5: six_negative = 6'b101001;
      5'd6: six_negative = 6'b011001;
      5'd7: six_negative = 6'b111000;
      5'd8: six_negative = 6'b111001;
      5'd9: six_negative = 6'b100101;
      5'd10: six_negative = 6'b010101;
      5'd11: six_negative = 6'b110100;
      5'd12: six_negative = 6'b001101;
      5'd13: six_negative = 6'b101100;
      5'd14: six_negative = 6'b011100;
      5'd15: six_negative = 6'b010111;
      5'd16: six_negative = 6'b011011;
      5'd17: six_negative = 6'b100011;
      5'd18: six_negative = 6'b010011;
      5'd19: six_negative = 6'b110010;
      5'd20: six_negative = 6'b001011;
      5'd21: six_negative = 6'b101010;
      5'd22: six_negative = 6'b011010;
      5'd23: six_negative = 6'b111010;
      5'd24: six_negative = 6'b110011;
      5'd25: six_negative = 6'b100110;
      5'd26: six_negative = 6'b010110;
      5'd27: six_negative = 6'b110110;
      5'd28: six_negative = symbol_control ? 6'b001111 : 6'b001110;
      5'd29: six_negative = 6'b101110;
      5'd30: six_negative = 6'b011110;
      default: six_negative = 6'b101011;
    endcase
  end

  // D.07 is balanced but still has two forms
  assign six_unbalanced = 3'(six_negative[0]) + 3'(six_negative[1]) + 3'(six_negative[2]) + 3'(six_negative[3]) + 3'(six_negative[4]) + 3'(six_negative[5]) != 3'd3;
  assign six = (disparity_in && (six_unbalanced || low == 5'd7)) ? ~six_negative : six_negative;
  assign disparity_middle = disparity_in ^ six_unbalanced;

  // 3b/4b, written fghj for negative running disparity before the sub-block
  assign alternate_seven = disparity_middle ? (low == 5'd11 || low == 5'd13 || low == 5'd14) : (low == 5'd17 || low == 5'd18 || low == 5'd20);

  always_comb begin
    if (symbol_control) begin
      case (high)
        3'd0: four_negative = 4'b1011;
        3'd1: four_negative = 4'b0110;
        3'd2: four_negative = 4'b1010;
        3'd3: four_negative = 4'b1100;
        3'd4: four_negative = 4'b1101;
        3'd5: four_negative = 4'b0101;
        3'd6: four_negative = 4'b1001;
        default: four_negative = 4'b0111;
      endcase
    end else begin
      case (high)
        3'd0: four_negative = 4'b1011;
        3'd1: four_negative = 4'b1001;
        3'd2: four_negative = 4'b0101;
        3'd3: four_negative = 4'b1100;
        3'd4: four_negative = 4'b1101;
        3'd5: four_negative = 4'b1010;
        3'd6: four_negative = 4'b0110;
        default: four_negative = alternate_seven ? 4'b0111 : 4'b1110;
      endcase
    end
  end

  // Every K form at positive disparity is the complement, and so are D.x.3 and the unbalanced D forms
  assign four_unbalanced = high == 3'd0 || high == 3'd4 || high == 3'd7;
  assign four_flips = symbol_control || four_unbalanced || high == 3'd3;
  assign four = (disparity_middle && four_flips) ? ~four_negative : four_negative;
  assign disparity_out = disparity_middle ^ four_unbalanced;

  // Letter a is the leftmost in the tables and goes first on the line
  assign line_order = {six, four};

  always_comb begin
    for (int i = 0; i < 10; i++) begin
      code[i] = line_order[9 - i];
    end
  end

endmodule
