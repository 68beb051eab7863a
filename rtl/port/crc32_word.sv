// CRC-32 of a packet, one 64-bit word per cycle
//
// The data term of each word goes into a register first, so that the state
// loop holds only the state term and one XOR with the registered data term.
// A word marked first starts from the initial value, whose state term is a
// constant. Both matrices are derived from link_pkg::crc_next at elaboration.
// Neither the term nor the state takes a reset, because a packet's first word
// replaces the state and the result is read only after it.
module crc32_word
  import link_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        word_valid,
  input  logic        word_first,
  input  logic [63:0] word,
  output logic [31:0] crc
);

  // Column j of each matrix is crc_next of a single one at bit j, because crc_next is linear
  // Row i of a matrix is held flat at bits 64i (data) or 32i (state), because Icarus takes no packed array parameters
  function automatic logic [32*64-1:0] data_masks();
    logic [32*64-1:0] masks;
    logic [31:0] column;
    masks = '0;
    for (int j = 0; j < 64; j++) begin
      column = crc_next(32'd0, 64'd1 << j);
      for (int i = 0; i < 32; i++) begin
        masks[64 * i + j] = column[i];
      end
    end
    return masks;
  endfunction

  function automatic logic [32*32-1:0] state_masks();
    logic [32*32-1:0] masks;
    logic [31:0] column;
    masks = '0;
    for (int j = 0; j < 32; j++) begin
      column = crc_next(32'd1 << j, 64'd0);
      for (int i = 0; i < 32; i++) begin
        masks[32 * i + j] = column[i];
      end
    end
    return masks;
  endfunction

  localparam logic [32*64-1:0] DATA_MASK = data_masks();
  localparam logic [32*32-1:0] STATE_MASK = state_masks();
  localparam logic [31:0] INIT_TERM = crc_next(CRC_INIT, 64'd0);

  logic [31:0] data_term;
  logic [31:0] state_term;
  logic [31:0] term;
  logic        term_valid;
  logic        term_first;

  // Data term
  always_comb begin
    for (int i = 0; i < 32; i++) begin
      data_term[i] = ^(word & DATA_MASK[64 * i +: 64]);
    end
  end

  always_ff @(posedge clk) begin
    term <= data_term;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      term_valid <= 1'b0;
      term_first <= 1'b0;
    end else begin
      term_valid <= word_valid;
      term_first <= word_first;
    end
  end

  // State loop
  always_comb begin
    for (int i = 0; i < 32; i++) begin
      state_term[i] = ^(crc & STATE_MASK[32 * i +: 32]);
    end
  end

  always_ff @(posedge clk) begin
    if (term_valid) begin
      crc <= (term_first ? INIT_TERM : state_term) ^ term;
    end
  end

endmodule
