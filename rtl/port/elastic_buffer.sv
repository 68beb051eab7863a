// Elastic buffer: decoded lane symbols from the rx clock into lclk
//
// A 16-entry ring is written every rx clock cycle and read every lclk cycle,
// and its 5-bit Gray pointers cross both ways through sync_bits. The
// synchronized pointers only steer the skip decisions, dropping a SKP on the
// write side when the seen fill is high and adding one on the read side when it
// is low. On overflow, underflow or loss of lock the read side stops the write
// side, drains the ring to empty and starts again at the fill target, with both
// pointers still moving one step per edge.
module elastic_buffer
  import link_pkg::*;
(
  input  logic       write_clk,
  input  logic       write_reset,
  input  logic [7:0] write_data,
  input  logic       write_control,
  input  logic       write_error,
  input  logic       write_locked,
  input  logic       read_clk,
  input  logic       read_reset,
  output logic [7:0] read_data,
  output logic       read_control,
  output logic       read_error,
  output logic       read_running,
  output logic       read_fault
);

  localparam int ADDRESS_BITS = $clog2(ELASTIC_DEPTH);
  localparam int POINTER_BITS = ADDRESS_BITS + 1;
  localparam logic [POINTER_BITS-1:0] DROP_ABOVE = POINTER_BITS'(ELASTIC_TARGET + 1);
  localparam logic [POINTER_BITS-1:0] ADD_BELOW = POINTER_BITS'(ELASTIC_TARGET - 1);
  localparam logic [POINTER_BITS-1:0] START_AT = POINTER_BITS'(ELASTIC_TARGET);

  // The read side sees the write pointer up to four of its cycles late (two
  // synchronizer flops, sampling phase and the fill register). A seen fill of 12
  // is therefore the last point at which no unread entry can have been written
  // over, and it is treated as an overflow.
  localparam logic [POINTER_BITS-1:0] OVERFLOW_AT = POINTER_BITS'(ELASTIC_DEPTH - 4);

  function automatic logic [POINTER_BITS-1:0] to_gray(input logic [POINTER_BITS-1:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  function automatic logic [POINTER_BITS-1:0] to_binary(input logic [POINTER_BITS-1:0] gray);
    logic [POINTER_BITS-1:0] binary;
    binary[POINTER_BITS-1] = gray[POINTER_BITS-1];
    for (int b = POINTER_BITS - 2; b >= 0; b--) begin
      binary[b] = binary[b+1] ^ gray[b];
    end
    return binary;
  endfunction

  // Ring of {error, control, data}
  logic [9:0] entries [ELASTIC_DEPTH];

  // Write side crossings
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] write_gray;
  logic [POINTER_BITS-1:0] read_gray;
  logic [POINTER_BITS-1:0] read_gray_synced;
  logic                    halt_request;
  logic                    halt_seen;
  logic                    locked_launch;
  logic                    halt_delayed;
  logic                    halt_acknowledge;

  sync_bits #(.WIDTH(POINTER_BITS)) u_read_pointer_sync (
    .clk(write_clk),
    .d  (read_gray),
    .q  (read_gray_synced)
  );

  sync_bits #(.WIDTH(1)) u_halt_sync (
    .clk(write_clk),
    .d  (halt_request),
    .q  (halt_seen)
  );

  // Write side skip detection
  logic input_comma;
  logic input_skip;
  logic after_skip_symbol;
  logic drop_done;
  logic write_open;
  logic drop;
  logic write_enable;

  assign input_comma = write_control & ~write_error & (write_data == SYMBOL_COM);
  assign input_skip = write_control & ~write_error & (write_data == SYMBOL_SKP);

  // The seen fill is registered against the local pointer as it will be after
  // this edge, so only the other side's synchronizer lag is left in it
  logic [POINTER_BITS-1:0] read_seen;
  logic [POINTER_BITS-1:0] write_fill_hold;
  logic [POINTER_BITS-1:0] write_fill;

  assign read_seen = to_binary(read_gray_synced);
  assign write_fill_hold = write_pointer - read_seen;

  assign write_open = write_locked & ~halt_seen;
  assign drop = write_open & input_skip & after_skip_symbol & ~drop_done & (write_fill > DROP_ABOVE);
  assign write_enable = write_open & ~drop;

  always_ff @(posedge write_clk) begin
    if (write_reset) begin
      write_pointer <= '0;
      write_gray <= '0;
      write_fill <= '0;
      after_skip_symbol <= 1'b0;
      drop_done <= 1'b0;
    end else begin
      if (write_enable) begin
        write_pointer <= write_pointer + 1'b1;
        write_gray <= to_gray(write_pointer + 1'b1);
        write_fill <= write_fill_hold + 1'b1;
      end else begin
        write_fill <= write_fill_hold;
      end
      after_skip_symbol <= input_comma | input_skip;
      if (input_comma) begin
        drop_done <= 1'b0;
      end else if (drop) begin
        drop_done <= 1'b1;
      end
    end
  end

  // Ring entries take no reset, because the read side starts only at a seen fill of 8
  always_ff @(posedge write_clk) begin
    if (write_enable) begin
      entries[write_pointer[ADDRESS_BITS-1:0]] <= {write_error, write_control, write_data};
    end
  end

  // The acknowledge leaves two cycles after writing stops, so the read side
  // sees the final write pointer no later than the acknowledge
  always_ff @(posedge write_clk) begin
    if (write_reset) begin
      locked_launch <= 1'b0;
      halt_delayed <= 1'b0;
      halt_acknowledge <= 1'b0;
    end else begin
      locked_launch <= write_locked;
      halt_delayed <= halt_seen;
      halt_acknowledge <= halt_delayed;
    end
  end

  // Read side crossings
  logic [POINTER_BITS-1:0] write_gray_synced;
  logic                    locked_seen;
  logic                    acknowledge_seen;

  sync_bits #(.WIDTH(POINTER_BITS)) u_write_pointer_sync (
    .clk(read_clk),
    .d  (write_gray),
    .q  (write_gray_synced)
  );

  sync_bits #(.WIDTH(1)) u_locked_sync (
    .clk(read_clk),
    .d  (locked_launch),
    .q  (locked_seen)
  );

  sync_bits #(.WIDTH(1)) u_acknowledge_sync (
    .clk(read_clk),
    .d  (halt_acknowledge),
    .q  (acknowledge_seen)
  );

  // Read state
  typedef enum logic [2:0] {
    WAIT_FILL,
    RUN,
    HALT,
    DRAIN,
    RELEASE
  } read_state_t;

  read_state_t             state;
  read_state_t             state_next;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] write_seen;
  logic [POINTER_BITS-1:0] read_fill_hold;
  logic [POINTER_BITS-1:0] read_fill;
  logic                    add_done;

  assign write_seen = to_binary(write_gray_synced);
  assign read_fill_hold = write_seen - read_pointer;

  // Skip insertion after a COM or SKP on the output
  logic output_comma;
  logic output_skip;
  logic add;
  logic fault;
  logic reading;
  logic advance;

  assign output_comma = read_running & read_control & ~read_error & (read_data == SYMBOL_COM);
  assign output_skip = read_running & read_control & ~read_error & (read_data == SYMBOL_SKP);

  assign fault = (state == RUN) & ((read_fill == '0) | (read_fill >= OVERFLOW_AT));
  assign reading = (state == RUN) & ~fault & locked_seen;
  assign add = reading & (output_comma | output_skip) & (output_comma | ~add_done) & (read_fill < ADD_BELOW);
  assign advance = (reading & ~add) | ((state == DRAIN) & (read_fill != '0));

  always_comb begin
    state_next = state;
    case (state)
      WAIT_FILL: begin
        if (locked_seen && read_fill >= START_AT && read_fill < OVERFLOW_AT) begin
          state_next = RUN;
        end else if (!locked_seen && read_fill != '0) begin
          state_next = HALT;
        end
      end
      RUN: begin
        if (!reading) begin
          state_next = HALT;
        end
      end
      HALT: begin
        if (acknowledge_seen) begin
          state_next = DRAIN;
        end
      end
      DRAIN: begin
        if (read_fill == '0) begin
          state_next = RELEASE;
        end
      end
      RELEASE: begin
        if (!acknowledge_seen) begin
          state_next = WAIT_FILL;
        end
      end
      default: begin
        state_next = WAIT_FILL;
      end
    endcase
  end

  always_ff @(posedge read_clk) begin
    if (read_reset) begin
      state <= WAIT_FILL;
      read_pointer <= '0;
      read_gray <= '0;
      read_fill <= '0;
      halt_request <= 1'b0;
      add_done <= 1'b0;
      read_fault <= 1'b0;
    end else begin
      state <= state_next;
      if (advance) begin
        read_pointer <= read_pointer + 1'b1;
        read_gray <= to_gray(read_pointer + 1'b1);
        read_fill <= read_fill_hold - 1'b1;
      end else begin
        read_fill <= read_fill_hold;
      end
      halt_request <= (state_next == HALT) | (state_next == DRAIN);
      if (add) begin
        add_done <= 1'b1;
      end else if (reading && output_comma) begin
        add_done <= 1'b0;
      end
      read_fault <= fault;
    end
  end

  // Read outputs, the symbol valid only with read_running
  always_ff @(posedge read_clk) begin
    if (read_reset) begin
      read_running <= 1'b0;
    end else begin
      read_running <= reading;
    end
  end

  always_ff @(posedge read_clk) begin
    if (add) begin
      read_data <= SYMBOL_SKP;
      read_control <= 1'b1;
      read_error <= 1'b0;
    end else if (reading) begin
      {read_error, read_control, read_data} <= entries[read_pointer[ADDRESS_BITS-1:0]];
    end
  end

  // Gray pointers move one bit per edge
  assert property (@(posedge write_clk) disable iff (write_reset) $countones(write_gray ^ $past(write_gray)) <= 1);
  assert property (@(posedge read_clk) disable iff (read_reset) $countones(read_gray ^ $past(read_gray)) <= 1);

endmodule
