// Send buffer of one port: rows in on hclk, link words out on lclk
//
// The hclk side writes the rows that down_split hands it and publishes the committed row
// pointer one row per cycle as Gray code. The lclk side prefetches visible rows into a
// three-row FIFO and starts a packet only when every row of it is visible in lclk, then
// streams the header and payload words back to back while the registered send_ready is
// high, skipping the pad word of an odd packet. Its read row pointer returns to hclk as
// the rows freed for credits.
module send_buffer (
  input  logic        hclk,
  input  logic        hclk_reset,
  input  logic        row_write,
  input  logic [63:0] row_even,
  input  logic [63:0] row_odd,
  input  logic        row_commit,
  output logic [7:0]  freed_row,

  input  logic        lclk,
  input  logic        lclk_reset,
  output logic        send_valid,
  output logic [63:0] send_data,
  output logic        send_last,
  input  logic        send_ready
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

  // Three rows are the fewest that keep the stream gapless when a pad word is skipped
  localparam int PREFETCH_ROWS = 3;
  localparam int SLOT_BITS = $clog2(PREFETCH_ROWS);
  localparam logic [SLOT_BITS-1:0] LAST_SLOT = SLOT_BITS'(PREFETCH_ROWS - 1);

  logic [7:0]        write_row;
  logic [7:0]        commit_row;
  logic [7:0]        publish_row;
  logic [7:0]        publish_next;
  logic [7:0]        publish_gray;
  logic [7:0]        read_gray_hclk;

  logic [7:0]        commit_gray_lclk;
  logic [7:0]        commit_row_lclk;
  logic [7:0]        read_row;
  logic [7:0]        read_next;
  logic [7:0]        read_gray;
  logic              row_fetch;
  logic              row_arriving;
  logic [63:0]       fetched_even;
  logic [63:0]       fetched_odd;
  logic [PREFETCH_ROWS-1:0][63:0] fifo_even;
  logic [PREFETCH_ROWS-1:0][63:0] fifo_odd;
  logic [SLOT_BITS-1:0]           fifo_write_slot;
  logic [SLOT_BITS-1:0]           fifo_read_slot;
  logic [SLOT_BITS:0]             fifo_count;
  logic              ready;
  logic              head_valid;
  logic [63:0]       head_even;
  logic [63:0]       head_odd;
  logic [5:0]        length;
  logic              busy;
  logic              word_select;
  logic [5:0]        remaining;
  logic [7:0]        stream_row;
  logic [7:0]        visible_rows;
  logic              popped;
  logic              fits;
  logic              start;
  logic              push;
  logic              last_word;
  logic              row_pop;

  // Write side
  always_ff @(posedge hclk) begin
    if (hclk_reset) begin
      write_row <= '0;
      commit_row <= '0;
    end else if (row_write) begin
      write_row <= write_row + 8'd1;
      if (row_commit) begin
        commit_row <= write_row + 8'd1;
      end
    end
  end

  // Published commit, one row per cycle
  assign publish_next = (publish_row != commit_row) ? publish_row + 8'd1 : publish_row;

  always_ff @(posedge hclk) begin
    if (hclk_reset) begin
      publish_row <= '0;
      publish_gray <= '0;
    end else begin
      publish_row <= publish_next;
      publish_gray <= binary_to_gray(publish_next);
    end
  end

  // Freed rows seen in hclk
  sync_bits #(
    .WIDTH(8)
  ) u_read_sync (
    .clk(hclk),
    .d  (read_gray),
    .q  (read_gray_hclk)
  );

  always_ff @(posedge hclk) begin
    if (hclk_reset) begin
      freed_row <= '0;
    end else begin
      freed_row <= gray_to_binary(read_gray_hclk);
    end
  end

  // Even and odd words
  buffer_ram u_even (
    .write_clk    (hclk),
    .write_enable (row_write),
    .write_address(write_row[6:0]),
    .write_data   (row_even),
    .read_clk     (lclk),
    .read_enable  (row_fetch),
    .read_address (read_row[6:0]),
    .read_data    (fetched_even)
  );

  buffer_ram u_odd (
    .write_clk    (hclk),
    .write_enable (row_write),
    .write_address(write_row[6:0]),
    .write_data   (row_odd),
    .read_clk     (lclk),
    .read_enable  (row_fetch),
    .read_address (read_row[6:0]),
    .read_data    (fetched_odd)
  );

  // Committed rows seen in lclk
  sync_bits #(
    .WIDTH(8)
  ) u_commit_sync (
    .clk(lclk),
    .d  (publish_gray),
    .q  (commit_gray_lclk)
  );

  // Prefetch, counting the row in flight
  assign row_fetch = (commit_row_lclk != read_row) && (fifo_count + (SLOT_BITS + 1)'(row_arriving) < (SLOT_BITS + 1)'(PREFETCH_ROWS));

  assign read_next = read_row + {7'd0, row_fetch};

  always_ff @(posedge lclk) begin
    if (lclk_reset) begin
      commit_row_lclk <= '0;
      read_row <= '0;
      read_gray <= '0;
      row_arriving <= 1'b0;
    end else begin
      commit_row_lclk <= gray_to_binary(commit_gray_lclk);
      read_row <= read_next;
      read_gray <= binary_to_gray(read_next);
      row_arriving <= row_fetch;
    end
  end

  always_ff @(posedge lclk) begin
    if (lclk_reset) begin
      fifo_even <= '0;
      fifo_odd <= '0;
      fifo_write_slot <= '0;
      fifo_read_slot <= '0;
      fifo_count <= '0;
    end else begin
      if (row_arriving) begin
        fifo_even[fifo_write_slot] <= fetched_even;
        fifo_odd[fifo_write_slot] <= fetched_odd;
        fifo_write_slot <= (fifo_write_slot == LAST_SLOT) ? '0 : fifo_write_slot + 1'b1;
      end
      if (row_pop) begin
        fifo_read_slot <= (fifo_read_slot == LAST_SLOT) ? '0 : fifo_read_slot + 1'b1;
      end
      fifo_count <= fifo_count + (SLOT_BITS + 1)'(row_arriving) - (SLOT_BITS + 1)'(row_pop);
    end
  end

  assign head_valid = fifo_count != '0;
  assign head_even = fifo_even[fifo_read_slot];
  assign head_odd = fifo_odd[fifo_read_slot];

  // Start only with the whole packet visible. visible_rows lags stream_row by a cycle, so one more row is asked for right after a pop.
  assign length = head_even[21:16];
  assign fits = popped ? (visible_rows > {3'd0, length[5:1]} + 8'd1) : (visible_rows > {3'd0, length[5:1]});
  assign start = !busy && head_valid && fits && ready;
  assign push = start || (busy && head_valid && ready);
  assign last_word = busy ? (remaining == 6'd1) : (length == 6'd0);
  assign row_pop = push && (word_select || last_word);

  always_ff @(posedge lclk) begin
    if (lclk_reset) begin
      ready <= 1'b0;
      busy <= 1'b0;
      word_select <= 1'b0;
      remaining <= '0;
      stream_row <= '0;
      visible_rows <= '0;
      popped <= 1'b0;
    end else begin
      ready <= send_ready;
      if (push) begin
        busy <= !last_word;
        word_select <= !row_pop;
        remaining <= busy ? remaining - 6'd1 : length;
      end
      if (row_pop) begin
        stream_row <= stream_row + 8'd1;
      end
      visible_rows <= commit_row_lclk - stream_row;
      popped <= row_pop;
    end
  end

  // Stream to the partition
  always_ff @(posedge lclk) begin
    if (lclk_reset) begin
      send_valid <= 1'b0;
      send_data <= '0;
      send_last <= 1'b0;
    end else begin
      send_valid <= push;
      send_data <= word_select ? head_odd : head_even;
      send_last <= push && last_word;
    end
  end

  // Gray buses. The hclk reset comes through plain flops, random for two
  // edges from power-up, so the hclk check also rests while lclk is in reset.
  assert property (@(posedge hclk) disable iff (hclk_reset || lclk_reset) $countones(publish_gray ^ $past(publish_gray)) <= 1);
  assert property (@(posedge lclk) disable iff (lclk_reset) $countones(read_gray ^ $past(read_gray)) <= 1);

endmodule
