// Splits one port's host beats into send buffer rows
//
// A beat for the port is written as two rows on two cycles, words 0 and 1 straight from the
// host input register and words 2 and 3 from a row held here, or as one row when it is a
// last beat of one or two words. Because the adapter sends a port at most one beat in two
// cycles, the held row is always written before the next beat arrives. The last row of a
// packet commits the send buffer, and a beat that used only one row returns the other row
// to the credit count at once.
module down_split (
  input  logic         hclk,
  input  logic         reset,
  input  logic         beat_valid,
  input  logic [255:0] beat_data,
  input  logic         beat_last,
  input  logic         beat_second_row,
  output logic         row_write,
  output logic [63:0]  row_even,
  output logic [63:0]  row_odd,
  output logic         row_commit,
  output logic         single_row
);

  logic         second_pending;
  logic [127:0] held_row;
  logic         held_last;

  assign single_row = beat_valid && beat_last && !beat_second_row;

  // Words 2 and 3 for the next cycle
  always_ff @(posedge hclk) begin
    if (reset) begin
      second_pending <= 1'b0;
      held_row <= '0;
      held_last <= 1'b0;
    end else begin
      second_pending <= beat_valid && !single_row;
      if (beat_valid) begin
        held_row <= beat_data[255:128];
        held_last <= beat_last;
      end
    end
  end

  // Row writer
  assign row_write = beat_valid || second_pending;
  assign row_even = second_pending ? held_row[63:0] : beat_data[63:0];
  assign row_odd = second_pending ? held_row[127:64] : beat_data[127:64];
  assign row_commit = second_pending ? held_last : single_row;

endmodule
