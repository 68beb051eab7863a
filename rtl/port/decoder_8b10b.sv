// 8b/10b symbol decoder
//
// The code is split into its 6-bit (abcdei) and 4-bit (fghj) sub-blocks, each
// looked up in its own table. The disparity each sub-block demands is checked
// against the incoming running disparity, and codes that no encoder can emit
// (bad sub-blocks, runs of five across e-i-f, misused alternate .7) are flagged.
// Purely combinational.
module decoder_8b10b (
  input  logic [9:0] code,
  input  logic       disparity_in,
  output logic [7:0] data,
  output logic       control,
  output logic       code_error,
  output logic       disparity_error,
  output logic       disparity_out
);

  logic [5:0] six;
  logic [3:0] four;
  logic [3:0] four_lookup;
  logic [4:0] low;
  logic [2:0] high;
  logic       six_valid;
  logic       four_valid;
  logic [2:0] six_ones;
  logic [2:0] four_ones;
  logic       e;
  logic       i;

  // Sub-blocks in table order, a and f leftmost
  assign six = {code[0], code[1], code[2], code[3], code[4], code[5]};
  assign four = {code[6], code[7], code[8], code[9]};
  assign e = code[4];
  assign i = code[5];

  // 5b/6b table
  always_comb begin
    six_valid = 1'b1;
    case (six)
      6'b100111, 6'b011000:            low = 5'd0;
      6'b011101, 6'b100010:            low = 5'd1;
      6'b101101, 6'b010010:            low = 5'd2;
      6'b110001:                       low = 5'd3;
      6'b110101, 6'b001010:            low = 5'd4;
      6'b101001:                       low = 5'd5;
      6'b011001:                       low = 5'd6;
      6'b111000, 6'b000111:            low = 5'd7;
      6'b111001, 6'b000110:            low = 5'd8;
      6'b100101:                       low = 5'd9;
      6'b010101:                       low = 5'd10;
      6'b110100:                       low = 5'd11;
      6'b001101:                       low = 5'd12;
      6'b101100:                       low = 5'd13;
      6'b011100:                       low = 5'd14;
      6'b010111, 6'b101000:            low = 5'd15;
      6'b011011, 6'b100100:            low = 5'd16;
      6'b100011:                       low = 5'd17;
      6'b010011:                       low = 5'd18;
      6'b110010:                       low = 5'd19;
      6'b001011:                       low = 5'd20;
      6'b101010:                       low = 5'd21;
      6'b011010:                       low = 5'd22;
      6'b111010, 6'b000101:            low = 5'd23;
      6'b110011, 6'b001100:            low = 5'd24;
      6'b100110:                       low = 5'd25;
      6'b010110:                       low = 5'd26;
      6'b110110, 6'b001001:            low = 5'd27;
      6'b001110, 6'b001111, 6'b110000: low = 5'd28;
      6'b101110, 6'b010001:            low = 5'd29;
      6'b011110, 6'b100001:            low = 5'd30;
      6'b101011, 6'b010100:            low = 5'd31;
      default: begin
        low = 5'd0;
        six_valid = 1'b0;
      end
    endcase
  end

  // K28 flavours
  logic k28;
  logic k28_plus;

  assign k28 = (six == 6'b001111) | (six == 6'b110000);
  assign k28_plus = (six == 6'b110000);

  // K28 sent at positive disparity carries the neutral .1 .2 .5 .6 codes
  // complemented. Complementing every code after 110000 is harmless, because
  // both forms of the other codes decode to the same value.
  assign four_lookup = k28_plus ? ~four : four;

  // 3b/4b table
  always_comb begin
    four_valid = 1'b1;
    case (four_lookup)
      4'b1011, 4'b0100:                   high = 3'd0;
      4'b1001:                            high = 3'd1;
      4'b0101:                            high = 3'd2;
      4'b1100, 4'b0011:                   high = 3'd3;
      4'b1101, 4'b0010:                   high = 3'd4;
      4'b1010:                            high = 3'd5;
      4'b0110:                            high = 3'd6;
      4'b1110, 4'b0001, 4'b0111, 4'b1000: high = 3'd7;
      default: begin
        high = 3'd0;
        four_valid = 1'b0;
      end
    endcase
  end

  // Sub-block weights
  assign six_ones = {2'b00, code[0]} + {2'b00, code[1]} + {2'b00, code[2]} + {2'b00, code[3]} + {2'b00, code[4]} + {2'b00, code[5]};
  assign four_ones = {2'b00, code[6]} + {2'b00, code[7]} + {2'b00, code[8]} + {2'b00, code[9]};

  // Disparity each sub-block demands before it
  logic six_needs_minus;
  logic six_needs_plus;
  logic four_needs_minus;
  logic four_needs_plus;
  logic six_sets_middle;
  logic middle_plus;

  assign six_needs_minus = (six_ones == 3'd4) | (six == 6'b111000);
  assign six_needs_plus = (six_ones == 3'd2) | (six == 6'b000111);
  assign four_needs_minus = (four_ones == 3'd3) | (four == 4'b1100);
  assign four_needs_plus = (four_ones == 3'd1) | (four == 4'b0011);
  assign six_sets_middle = six_needs_minus | six_needs_plus;
  assign middle_plus = (six_ones == 3'd4) | (six == 6'b000111);

  // Alternate .7 belongs to D17 D18 D20 and D11 D13 D14 or to a K code
  logic alternate_minus;
  logic alternate_plus;
  logic k_seven_minus;
  logic k_seven_plus;
  logic alternate_control;
  logic alternate_bad;

  assign alternate_minus = (four == 4'b0111);
  assign alternate_plus = (four == 4'b1000);
  assign k_seven_minus = (six == 6'b110000) | (six == 6'b000101) | (six == 6'b001001) | (six == 6'b010001) | (six == 6'b100001);
  assign k_seven_plus = (six == 6'b001111) | (six == 6'b111010) | (six == 6'b110110) | (six == 6'b101110) | (six == 6'b011110);
  assign alternate_control = (alternate_minus & ~(e & i)) | (alternate_plus & (e | i));
  assign alternate_bad = (alternate_minus & ~(e & i) & ~k_seven_minus) | (alternate_plus & (e | i) & ~k_seven_plus);

  // Code checks
  logic middle_conflict;
  logic run_of_five;
  logic k28_primary_seven;

  assign middle_conflict = six_sets_middle & ((middle_plus & four_needs_minus) | (~middle_plus & four_needs_plus));
  assign run_of_five = (e & i & (four == 4'b1110)) | (~e & ~i & (four == 4'b0001));
  assign k28_primary_seven = k28 & ((four == 4'b1110) | (four == 4'b0001));

  assign code_error = ~six_valid | ~four_valid | middle_conflict | run_of_five | k28_primary_seven | alternate_bad;

  // Running disparity check
  logic needs_minus;
  logic needs_plus;

  assign needs_minus = six_sets_middle ? six_needs_minus : four_needs_minus;
  assign needs_plus = six_sets_middle ? six_needs_plus : four_needs_plus;
  assign disparity_error = ~code_error & ((needs_minus & disparity_in) | (needs_plus & ~disparity_in));

  // Running disparity after each sub-block
  logic six_ends_plus;
  logic six_ends_minus;
  logic four_ends_plus;
  logic four_ends_minus;
  logic middle;

  // The balanced 000111 and 0011 leave it positive and 111000 and 1100
  // negative whatever came before, so a disparity error on one of them does
  // not flag the valid symbols after it.
  assign six_ends_plus = (six_ones > 3'd3) | (six == 6'b000111);
  assign six_ends_minus = (six_ones < 3'd3) | (six == 6'b111000);
  assign four_ends_plus = (four_ones > 3'd2) | (four == 4'b0011);
  assign four_ends_minus = (four_ones < 3'd2) | (four == 4'b1100);
  assign middle = six_ends_plus | (~six_ends_minus & disparity_in);
  assign disparity_out = four_ends_plus | (~four_ends_minus & middle);

  // Outputs
  assign data = {high, low};
  assign control = k28 | alternate_control;

endmodule
