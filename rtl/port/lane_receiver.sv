// Lane receiver: polarity, comma alignment and 8b/10b decode on the lane's rx clock
//
// Symbols are inverted when the lane's polarity says so, and K28.5 is searched
// at all ten bit offsets of a window over the last two symbols. Two commas at
// one offset with no other comma between them lock that offset. Sixteen code
// violations in a block of 256 locked symbols, or phy_valid low, drop the lock.
// The symbol at the locked offset is decoded with running disparity, starting
// negative after reset.
module lane_receiver
  import link_pkg::*;
(
  input  logic       clk,
  input  logic       reset,
  input  logic [9:0] phy_data,
  input  logic       phy_valid,
  input  logic       invert,
  output logic [7:0] symbol_data,
  output logic       symbol_control,
  output logic       symbol_error,
  output logic       locked
);

  // Input and symbol history
  // The symbol pipeline takes no reset, because the lock and its delay line
  // hold the lane off until real symbols have passed through it.
  logic [9:0] current;
  logic [9:0] previous;
  logic [9:0] older;
  logic [9:0] oldest;
  logic       current_valid;

  always_ff @(posedge clk) begin
    current <= phy_data ^ {10{invert}};
    previous <= current;
    older <= previous;
    oldest <= older;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      current_valid <= 1'b0;
    end else begin
      current_valid <= phy_valid;
    end
  end

  // Comma search over the last two symbols, bit 0 earliest on the line. Ten
  // offsets need only 19 bits, offset 10 being offset 0 of the next window.
  logic [18:0] window;
  logic [9:0]  comma_at;
  logic [9:0]  hits;
  logic        hits_valid;

  assign window = {current[8:0], previous};

  for (genvar offset = 0; offset < 10; offset++) begin : g_search
    assign comma_at[offset] = (window[offset+9:offset] == COMMA_MINUS) | (window[offset+9:offset] == COMMA_PLUS);
  end

  always_ff @(posedge clk) begin
    hits <= comma_at;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      hits_valid <= 1'b0;
    end else begin
      hits_valid <= current_valid;
    end
  end

  // Lock state
  logic       lock_state;
  logic [9:0] offset_select;
  logic [9:0] candidate;
  logic [7:0] block_count;
  logic [3:0] violation_count;
  logic       violation;
  logic       any_hit;
  logic       foreign_hit;

  assign any_hit = |hits;
  assign foreign_hit = |(hits & ~offset_select);

  always_ff @(posedge clk) begin
    if (reset || !hits_valid) begin
      lock_state <= 1'b0;
      candidate <= '0;
      block_count <= '0;
      violation_count <= '0;
    end else if (!lock_state) begin
      block_count <= '0;
      violation_count <= '0;
      if (any_hit && hits == candidate) begin
        lock_state <= 1'b1;
      end else if (any_hit) begin
        candidate <= hits;
      end
    end else begin
      block_count <= block_count + 8'd1;
      if (violation && violation_count == 4'd15) begin
        lock_state <= 1'b0;
        candidate <= '0;
      end else if (block_count == 8'd255) begin
        violation_count <= {3'd0, violation};
      end else if (violation) begin
        violation_count <= violation_count + 4'd1;
      end
    end
  end

  // The offset is kept after the lock drops, so the decode keeps running on it
  always_ff @(posedge clk) begin
    if (reset) begin
      offset_select <= 10'd1;
    end else if (hits_valid && !lock_state && any_hit && hits == candidate) begin
      offset_select <= candidate;
    end
  end

  // Alignment, one symbol behind the search so that the locking comma meets the new offset
  logic [18:0] window_late;
  logic [9:0]  aligned;
  logic [9:0]  aligned_next;

  assign window_late = {older[8:0], oldest};

  always_comb begin
    aligned_next = '0;
    for (int offset = 0; offset < 10; offset++) begin
      aligned_next = aligned_next | (window_late[offset+:10] & {10{offset_select[offset]}});
    end
  end

  always_ff @(posedge clk) begin
    aligned <= aligned_next;
  end

  // Decode
  logic [7:0] decoded_data;
  logic       decoded_control;
  logic       code_error;
  logic       disparity_error;
  logic       disparity;
  logic       disparity_next;

  decoder_8b10b u_decoder (
    .code           (aligned),
    .disparity_in   (disparity),
    .data           (decoded_data),
    .control        (decoded_control),
    .code_error     (code_error),
    .disparity_error(disparity_error),
    .disparity_out  (disparity_next)
  );

  always_ff @(posedge clk) begin
    symbol_data <= decoded_data;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      symbol_control <= 1'b0;
      symbol_error <= 1'b0;
      disparity <= 1'b0;
    end else begin
      symbol_control <= decoded_control;
      symbol_error <= code_error | disparity_error;
      disparity <= disparity_next;
    end
  end

  // Lock and foreign commas delayed to line up with the decoded symbol. The
  // locking comma leaves the decoder just before locked rises, so the first
  // locked symbol already sees the right running disparity.
  logic locked_aligned;
  logic locked_decoded;
  logic foreign_late;
  logic foreign_aligned;
  logic foreign_decoded;

  always_ff @(posedge clk) begin
    if (reset) begin
      locked_aligned <= 1'b0;
      locked_decoded <= 1'b0;
      locked <= 1'b0;
      foreign_late <= 1'b0;
      foreign_aligned <= 1'b0;
      foreign_decoded <= 1'b0;
    end else begin
      locked_aligned <= lock_state;
      locked_decoded <= locked_aligned;
      locked <= locked_decoded;
      foreign_late <= lock_state & foreign_hit;
      foreign_aligned <= foreign_late;
      foreign_decoded <= foreign_aligned;
    end
  end

  assign violation = foreign_decoded | (locked & symbol_error);

endmodule
