`timescale 1ns/1fs
// 8b/10b line code for the testbench, symbol bit 0 = a
package line_code;

  // Sub-block codes at negative running disparity, abcdei and fghj with a in bit 0
  function automatic logic [5:0] six_bit_code(input logic [4:0] value);
    logic [5:0] abcdei;
    case (value)
      5'd0:  abcdei = 6'b100111;
      5'd1:  abcdei = 6'b011101;
      5'd2:  abcdei = 6'b101101;
      5'd3:  abcdei = 6'b110001;
      5'd4:  abcdei = 6'b110101;
      5'd5:  abcdei = 6'b101001;
      5'd6:  abcdei = 6'b011001;
      5'd7:  abcdei = 6'b111000;
      5'd8:  abcdei = 6'b111001;
      5'd9:  abcdei = 6'b100101;
      5'd10: abcdei = 6'b010101;
      5'd11: abcdei = 6'b110100;
      5'd12: abcdei = 6'b001101;
      5'd13: abcdei = 6'b101100;
      5'd14: abcdei = 6'b011100;
      5'd15: abcdei = 6'b010111;
      5'd16: abcdei = 6'b011011;
      5'd17: abcdei = 6'b100011;
      5'd18: abcdei = 6'b010011;
      5'd19: abcdei = 6'b110010;
      5'd20: abcdei = 6'b001011;
      5'd21: abcdei = 6'b101010;
      5'd22: abcdei = 6'b011010;
      5'd23: abcdei = 6'b111010;
      5'd24: abcdei = 6'b110011;
      5'd25: abcdei = 6'b100110;
      5'd26: abcdei = 6'b010110;
      5'd27: abcdei = 6'b110110;
      5'd28: abcdei = 6'b001110;
      5'd29: abcdei = 6'b101110;
      5'd30: abcdei = 6'b011110;
      default: abcdei = 6'b101011;
    endcase
    return abcdei;
  endfunction

  function automatic logic [3:0] four_bit_code(input logic [2:0] value, input logic control);
    logic [3:0] fghj;
    case (value)
      3'd0: fghj = 4'b1011;
      3'd1: fghj = control ? 4'b0110 : 4'b1001;
      3'd2: fghj = control ? 4'b1010 : 4'b0101;
      3'd3: fghj = 4'b1100;
      3'd4: fghj = 4'b1101;
      3'd5: fghj = control ? 4'b0101 : 4'b1010;
      3'd6: fghj = control ? 4'b1001 : 4'b0110;
      default: fghj = 4'b1110;
    endcase
    return fghj;
  endfunction

  function automatic int ones(input logic [5:0] bits, input int width);
    int count;
    count = 0;
    for (int i = 0; i < width; i++) count += bits[i];
    return count;
  endfunction

  // Reverse a sub-block so that its first line bit lands in bit 0
  function automatic logic [5:0] line_order6(input logic [5:0] abcdei);
    return {abcdei[0], abcdei[1], abcdei[2], abcdei[3], abcdei[4], abcdei[5]};
  endfunction

  function automatic logic [3:0] line_order4(input logic [3:0] fghj);
    return {fghj[0], fghj[1], fghj[2], fghj[3]};
  endfunction

  // Encode one byte; positive is the running disparity before and after
  function automatic logic [9:0] encode(input logic [7:0] value, input logic control, inout logic positive);
    logic [5:0] first;
    logic [3:0] second;
    logic [4:0] low;
    logic [2:0] high;
    int first_ones;
    int second_ones;
    low = value[4:0];
    high = value[7:5];

    // 5b/6b
    first = (control && low == 5'd28) ? 6'b001111 : six_bit_code(low);
    first_ones = ones(first, 6);
    if (positive && (first_ones != 3 || first == 6'b111000)) first = ~first;
    if (first_ones != 3) positive = ~positive;

    // 3b/4b, with the alternate x.7 where the primary would make a run of five
    if (high == 3'd7 && (control ||
        (!positive && (low == 5'd17 || low == 5'd18 || low == 5'd20)) ||
        (positive && (low == 5'd11 || low == 5'd13 || low == 5'd14)))) begin
      second = 4'b0111;
    end else begin
      second = four_bit_code(high, control);
    end
    second_ones = ones({2'b00, second}, 4);
    if (positive && (second_ones != 2 || second == 4'b1100 || control)) second = ~second;
    if (second_ones != 2) positive = ~positive;

    return {line_order4(second), line_order6(first)};
  endfunction

  // Decode table, indexed by {running disparity, symbol}: {valid, disparity after, control, byte}
  logic [10:0] decode_table [2048];
  logic table_built = 1'b0;

  function automatic logic control_valid(input logic [7:0] value);
    return value == 8'h1C || value == 8'h3C || value == 8'h5C || value == 8'h7C || value == 8'h9C ||
           value == 8'hBC || value == 8'hDC || value == 8'hFC || value == 8'hF7 || value == 8'hFB ||
           value == 8'hFD || value == 8'hFE;
  endfunction

  function automatic void build_table();
    logic positive;
    logic [9:0] symbol;
    if (table_built) return;
    for (int i = 0; i < 2048; i++) decode_table[i] = 11'd0;
    for (int start = 0; start < 2; start++) begin
      for (int control = 0; control < 2; control++) begin
        for (int value = 0; value < 256; value++) begin
          if (control == 0 || control_valid(8'(value))) begin
            positive = start[0];
            symbol = encode(8'(value), control[0], positive);
            decode_table[{start[0], symbol}] = {1'b1, positive, control[0], 8'(value)};
          end
        end
      end
    end
    table_built = 1'b1;
  endfunction

  // Decode one symbol: returns {code error, disparity error, control, byte}
  function automatic logic [10:0] decode(input logic [9:0] symbol, inout logic positive);
    logic [10:0] entry;
    entry = decode_table[{positive, symbol}];
    if (entry[10]) begin
      positive = entry[9];
      return {2'b00, entry[8:0]};
    end
    entry = decode_table[{~positive, symbol}];
    if (entry[10]) begin
      positive = entry[9];
      return {2'b01, entry[8:0]};
    end
    return {2'b10, 9'd0};
  endfunction

  // A balanced symbol that is no code word at either disparity, for code violations
  function automatic logic [9:0] violation_symbol();
    for (int candidate = 0; candidate < 1024; candidate++) begin
      if ($countones(candidate[9:0]) == 5 && $countones(candidate[5:0]) == 3 &&
          !decode_table[{1'b0, candidate[9:0]}][10] && !decode_table[{1'b1, candidate[9:0]}][10]) begin
        return candidate[9:0];
      end
    end
    return 10'h000;
  endfunction

  // An alternate .7 sub-block after a 6-bit block that may not take it, with each sub-block at the disparity it
  // expects. The 1000 form follows a block that leaves the disparity positive, the 0111 form one that leaves it
  // negative. The running disparity after the symbol follows its last sub-block.
  function automatic logic [9:0] misused_alternate(input logic plus_form, inout logic positive);
    logic [5:0] first;
    logic [3:0] second;
    if (plus_form) begin
      first = positive ? 6'b100101 : 6'b111001;
      second = 4'b1000;
    end else begin
      first = positive ? 6'b000110 : 6'b100101;
      second = 4'b0111;
    end
    positive = !plus_form;
    return {line_order4(second), line_order6(first)};
  endfunction

  // D3 or D0 with the 0100 form of x.0, which needs a positive disparity before it. At negative disparity it
  // follows the balanced D3 block (a disparity error), at positive disparity the D0 block that leaves it negative
  // (a code violation). The disparity after is negative.
  function automatic logic [9:0] wrong_disparity_four(inout logic positive);
    logic [5:0] first;
    first = positive ? 6'b011000 : 6'b110001;
    positive = 1'b0;
    return {line_order4(4'b0100), line_order6(first)};
  endfunction

  // The balanced D12 block with a 4-bit block of all ones or all zeros, which no table holds. D12 ends in 01, so
  // neither form makes a comma with the symbols around it. The disparity after follows the 4-bit block.
  function automatic logic [9:0] invalid_four(inout logic positive);
    logic [3:0] second;
    second = positive ? 4'b0000 : 4'b1111;
    positive = !positive;
    return {line_order4(second), line_order6(6'b001101)};
  endfunction

  // Running disparity after a symbol, sub-block by sub-block (IEEE 802.3, 36.2.4.4). A sub-block with more ones
  // than zeros leaves it positive, as do the balanced 000111 and 0011. One with more zeros leaves it negative, as do
  // 111000 and 1100. Any other sub-block keeps it.
  function automatic logic disparity_after(input logic [9:0] symbol, input logic positive);
    logic [5:0] first;
    logic [3:0] second;
    logic       middle;
    first = line_order6(symbol[5:0]);
    second = line_order4(symbol[9:6]);
    if (ones(first, 6) > 3 || first == 6'b000111) middle = 1'b1;
    else if (ones(first, 6) < 3 || first == 6'b111000) middle = 1'b0;
    else middle = positive;
    if (ones({2'b00, second}, 4) > 2 || second == 4'b0011) return 1'b1;
    if (ones({2'b00, second}, 4) < 2 || second == 4'b1100) return 1'b0;
    return middle;
  endfunction

  // Codes whose 0011, 1100, 000111 or 111000 sub-block sets the running disparity, sent where that disparity is
  // wrong. At negative disparity: D11.3, D14.3 and D18.3 in their positive forms and D7.1 with 000111. At positive
  // disparity: D6.3 and D19.3 in their negative forms, D31 with 1100 (a code violation) and D7.6 with 111000.
  // The running disparity after the code is the standard's.
  function automatic logic [9:0] sub_block_code(input int pair, inout logic positive, output int index);
    logic [9:0] symbol;
    index = positive ? 4 + pair % 4 : pair % 4;
    case (index)
      0: symbol = 10'h30B;
      1: symbol = 10'h30E;
      2: symbol = 10'h332;
      3: symbol = 10'h278;
      4: symbol = 10'h0E6;
      5: symbol = 10'h0D3;
      6: symbol = 10'h0D5;
      default: symbol = 10'h187;
    endcase
    positive = disparity_after(symbol, positive);
    return symbol;
  endfunction

endpackage
