// Receive buffer of one port: link words in on lclk, rows out on hclk
//
// The lclk side writes one word per cycle into the even and odd SRAMs in turn, pads an odd
// packet to a whole row at recv_last and commits it, or rewinds to the last commit on
// recv_drop or when the packet did not fit. The committed row pointer reaches hclk through
// a published copy that steps one row per cycle, so its Gray code changes one bit per edge.
// The hclk read row pointer comes back the same way and becomes recv_freed.
module receive_buffer (
  input  logic        lclk,
  input  logic        lclk_reset,
  input  logic        recv_valid,
  input  logic [63:0] recv_data,
  input  logic        recv_last,
  input  logic        recv_drop,
  output logic [8:0]  recv_freed,

  input  logic        hclk,
  input  logic        hclk_reset,
  output logic        row_available,
  input  logic        row_read,
  output logic [63:0] row_even,
  output logic [63:0] row_odd
);

  function automatic logic [7:0] binary_to_gray(input logic [7:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  function automatic logic [7:0] gray_to_binary(input logic [7:0] gray);
    logic [7:0] binary;
    for (int index = 0; index < 8; index++) begin
      binary[index] = ^(gray >> index);
    end
    return binary;
  endfunction

  logic        word_valid;
  logic [63:0] word_data;
  logic        word_last;
  logic        word_drop;
  logic [8:0]  write_word;
  logic [7:0]  commit_row;
  logic        overflow;
  logic [7:0]  freed_row;
  logic        row_full;
  logic        blocked;
  logic        write_even;
  logic        write_odd;
  logic [7:0]  publish_row;
  logic [7:0]  publish_next;
  logic [7:0]  publish_gray;
  logic [7:0]  read_gray_lclk;

  logic [7:0]  commit_gray_hclk;
  logic [7:0]  commit_row_hclk;
  logic [7:0]  read_row;
  logic [7:0]  read_next;
  logic [7:0]  read_gray;

  // Partition outputs
  always_ff @(posedge lclk) begin
    if (lclk_reset) begin
      word_valid <= 1'b0;
      word_data <= '0;
      word_last <= 1'b0;
      word_drop <= 1'b0;
    end else begin
      word_valid <= recv_valid;
      word_data <= recv_data;
      word_last <= recv_last;
      word_drop <= recv_drop;
    end
  end

  // Room check on the first word of each row
  assign freed_row = recv_freed[8:1];
  assign row_full = (write_word[8] != freed_row[7]) && (write_word[7:1] == freed_row[6:0]);
  assign blocked = overflow || (!write_word[0] && row_full);
  assign write_even = word_valid && !write_word[0] && !blocked;
  assign write_odd = word_valid && write_word[0] && !blocked;

  // Write pointer, commit and rewind
  always_ff @(posedge lclk) begin
    if (lclk_reset) begin
      write_word <= '0;
      commit_row <= '0;
      overflow <= 1'b0;
    end else if (word_valid) begin
      if (word_last) begin
        overflow <= 1'b0;
        if (word_drop || blocked) begin
          write_word <= {commit_row, 1'b0};
        end else begin
          write_word <= {write_word[8:1] + 8'd1, 1'b0};
          commit_row <= write_word[8:1] + 8'd1;
        end
      end else if (blocked) begin
        overflow <= 1'b1;
      end else begin
        write_word <= write_word + 9'd1;
      end
    end
  end

  // Published commit, one row per cycle
  assign publish_next = (publish_row != commit_row) ? publish_row + 8'd1 : publish_row;

  always_ff @(posedge lclk) begin
    if (lclk_reset) begin
      publish_row <= '0;
      publish_gray <= '0;
    end else begin
      publish_row <= publish_next;
      publish_gray <= binary_to_gray(publish_next);
    end
  end

  // Freed words back to the partition
  sync_bits #(
    .WIDTH(8)
  ) u_read_sync (
    .clk(lclk),
    .d  (read_gray),
    .q  (read_gray_lclk)
  );

  always_ff @(posedge lclk) begin
    if (lclk_reset) begin
      recv_freed <= '0;
    end else begin
      recv_freed <= {gray_to_binary(read_gray_lclk), 1'b0};
    end
  end

  // Even and odd words
  buffer_ram u_even (
    .write_clk    (lclk),
    .write_enable (write_even),
    .write_address(write_word[7:1]),
    .write_data   (word_data),
    .read_clk     (hclk),
    .read_enable  (row_read),
    .read_address (read_row[6:0]),
    .read_data    (row_even)
  );

  buffer_ram u_odd (
    .write_clk    (lclk),
    .write_enable (write_odd),
    .write_address(write_word[7:1]),
    .write_data   (word_data),
    .read_clk     (hclk),
    .read_enable  (row_read),
    .read_address (read_row[6:0]),
    .read_data    (row_odd)
  );

  // Committed rows seen in hclk
  sync_bits #(
    .WIDTH(8)
  ) u_commit_sync (
    .clk(hclk),
    .d  (publish_gray),
    .q  (commit_gray_hclk)
  );

  // The Gray register takes the next pointer, so a freed row reaches lclk without an extra hclk cycle
  assign read_next = read_row + {7'd0, row_read};

  always_ff @(posedge hclk) begin
    if (hclk_reset) begin
      commit_row_hclk <= '0;
      read_row <= '0;
      read_gray <= '0;
    end else begin
      commit_row_hclk <= gray_to_binary(commit_gray_hclk);
      read_row <= read_next;
      read_gray <= binary_to_gray(read_next);
    end
  end

  assign row_available = commit_row_hclk != read_row;

  // Gray buses. The hclk reset comes through plain flops, random for two
  // edges from power-up, so the hclk check also rests while lclk is in reset.
  assert property (@(posedge lclk) disable iff (lclk_reset) $countones(publish_gray ^ $past(publish_gray)) <= 1);
  assert property (@(posedge hclk) disable iff (hclk_reset || lclk_reset) $countones(read_gray ^ $past(read_gray)) <= 1);

endmodule
