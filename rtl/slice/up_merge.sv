// Packs one port's receive buffer rows into host beats
//
// A row is read whenever one is committed and the two-beat FIFO has room for it, and its
// data arrive from the SRAMs a cycle later. The first row of a packet carries the header,
// whose length gives the packet's row count and the word count of its last beat. Two rows
// make a beat (word 0 in bits 63:0), and a packet's last beat may hold only one row.
module up_merge (
  input  logic         hclk,
  input  logic         reset,
  input  logic         row_available,
  output logic         row_read,
  input  logic [63:0]  row_even,
  input  logic [63:0]  row_odd,
  output logic         beat_valid,
  output logic [255:0] beat_data,
  output logic         beat_last,
  output logic [1:0]   beat_count,
  input  logic         beat_taken
);

  logic               row_arriving;
  logic [4:0]         rows_left;
  logic [1:0]         packet_count;
  logic               header_row;
  logic [5:0]         length;
  logic               last_row;
  logic [1:0]         last_count;
  logic               close_slot;
  logic [1:0][127:0]  slot_low;
  logic [1:0][127:0]  slot_high;
  logic [1:0]         slot_last;
  logic [1:0][1:0]    slot_count;
  logic [1:0]         slot_full;
  logic               fill_slot;
  logic               fill_half;
  logic               head_slot;
  logic               room;

  // Room for a row that may open a new beat, counting the row still in flight
  assign room = !(slot_full[0] && slot_full[1]) && !((slot_full[0] || slot_full[1]) && (fill_half || row_arriving));
  assign row_read = row_available && room;

  // Packet framing of the arriving row
  assign header_row = rows_left == 5'd0;
  assign length = row_even[21:16];
  assign last_row = header_row ? (length[5:1] == 5'd0) : (rows_left == 5'd1);
  assign last_count = header_row ? length[1:0] : packet_count;
  assign close_slot = fill_half || last_row;

  always_ff @(posedge hclk) begin
    if (reset) begin
      row_arriving <= 1'b0;
      rows_left <= '0;
      packet_count <= '0;
    end else begin
      row_arriving <= row_read;
      if (row_arriving) begin
        if (header_row) begin
          rows_left <= length[5:1];
          packet_count <= length[1:0];
        end else begin
          rows_left <= rows_left - 5'd1;
        end
      end
    end
  end

  // Beat assembly
  always_ff @(posedge hclk) begin
    if (reset) begin
      slot_low <= '0;
      slot_high <= '0;
      slot_last <= '0;
      slot_count <= '0;
      fill_slot <= 1'b0;
      fill_half <= 1'b0;
    end else if (row_arriving) begin
      if (fill_half) begin
        slot_high[fill_slot] <= {row_odd, row_even};
      end else begin
        slot_low[fill_slot] <= {row_odd, row_even};
      end
      if (close_slot) begin
        slot_last[fill_slot] <= last_row;
        slot_count[fill_slot] <= last_row ? last_count : 2'd3;
        fill_slot <= !fill_slot;
        fill_half <= 1'b0;
      end else begin
        fill_half <= 1'b1;
      end
    end
  end

  // Beat FIFO
  always_ff @(posedge hclk) begin
    if (reset) begin
      slot_full <= '0;
      head_slot <= 1'b0;
    end else begin
      if (row_arriving && close_slot) begin
        slot_full[fill_slot] <= 1'b1;
      end
      if (beat_taken) begin
        slot_full[head_slot] <= 1'b0;
        head_slot <= !head_slot;
      end
    end
  end

  assign beat_valid = slot_full[head_slot];
  assign beat_data = {slot_high[head_slot], slot_low[head_slot]};
  assign beat_last = slot_last[head_slot];
  assign beat_count = slot_count[head_slot];

endmodule
