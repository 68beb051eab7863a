`timescale 1ns/1fs
// Transaction-level reference model of the slice: word order, credits and port registers
package link_reference;
  import link_pkg::*;

  localparam int UP = 0;
  localparam int DOWN = 1;

  typedef struct packed {
    logic [31:0] serial;
    logic [5:0]  length;
    logic [63:0] header;
    logic        lossable;
    logic        written_off;
  } packet_record;

  // Failures
  int failures = 0;
  int failure_limit = 12;

  function automatic void fail(input string message);
    failures++;
    if (failures <= failure_limit) $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
  endfunction

  // Payload words are a function of the packet, so a lost or repeated packet shows in every word
  function automatic logic [63:0] payload_word(input int direction, input int port, input logic [31:0] serial,
                                                 input int index);
    logic [63:0] value;
    value = {serial, 8'(direction), 8'(port), 16'(index)};
    value = value * 64'h9E37_79B9_7F4A_7C15;
    value = value ^ (value >> 29);
    value = value * 64'hBF58_476D_1CE4_E5B9;
    return value ^ (value >> 32);
  endfunction

  // Expected packets per port and direction, oldest first
  packet_record expected_packets [2][PORTS][$];
  logic loss_window [2][PORTS] = '{default: '{default: 1'b0}};
  int delivered_packets [2][PORTS] = '{default: '{default: 0}};
  int lost_packets [2][PORTS] = '{default: '{default: 0}};

  // End of the last up packet that reached the host, as a charged count
  logic [11:0] delivered_end [PORTS] = '{default: 12'd0};
  logic        delivered_known [PORTS] = '{default: 1'b0};

  function automatic void expect_packet(input int direction, input int port, input packet_record record);
    record.lossable = record.lossable | loss_window[direction][port];
    record.written_off = 1'b0;
    expected_packets[direction][port].push_back(record);
  endfunction

  // Everything that is queued may be lost, and so may what is sent until the window closes
  function automatic void open_loss_window(input int direction, input int port);
    loss_window[direction][port] = 1'b1;
    foreach (expected_packets[direction][port][i]) expected_packets[direction][port][i].lossable = 1'b1;
  endfunction

  function automatic void close_loss_window(input int direction, input int port);
    loss_window[direction][port] = 1'b0;
  endfunction

  // Find the packet that a received header starts; lossable packets before it are dropped
  function automatic bit match_header(input int direction, input int port, input logic [63:0] header,
                                      input logic [63:0] mask, output packet_record record);
    string name;
    name = direction == UP ? "up" : "down";
    while (expected_packets[direction][port].size() > 0) begin
      record = expected_packets[direction][port][0];
      if (((record.header ^ header) & mask) == 64'd0) begin
        void'(expected_packets[direction][port].pop_front());
        delivered_packets[direction][port]++;
        if (record.written_off) begin
          fail($sformatf("port %0d %s: packet %0d (charged count %03h) received after the far end wrote it off at a retrain",
                         port, name, record.serial, record.header[43:32]));
        end
        if (direction == UP) begin
          delivered_end[port] = record.header[43:32] + 12'(stored_words(record.length));
          delivered_known[port] = 1'b1;
        end
        return 1'b1;
      end
      if (!record.lossable) begin
        fail($sformatf("port %0d %s: header %016h received, expected %016h (serial %0d, length %0d)",
                       port, name, header & mask, record.header & mask, record.serial, record.length));
        void'(expected_packets[direction][port].pop_front());
        return 1'b0;
      end
      void'(expected_packets[direction][port].pop_front());
      lost_packets[direction][port]++;
    end
    fail($sformatf("port %0d %s: header %016h received with no packet expected", port, name, header));
    record = '0;
    return 1'b0;
  endfunction

  // Drop an aborted packet, which must have been lossable
  function automatic void abort_packet(input int direction, input int port, input packet_record record);
    if (!record.lossable && !loss_window[direction][port]) begin
      fail($sformatf("port %0d %s: packet %0d aborted outside a reset", port,
                     direction == UP ? "up" : "down", record.serial));
    end
  endfunction

  // At the end, only lossable packets may be left
  function automatic void check_drained(input int direction, input int port);
    while (expected_packets[direction][port].size() > 0) begin
      packet_record record;
      record = expected_packets[direction][port].pop_front();
      if (!record.lossable) begin
        fail($sformatf("port %0d %s: packet %0d (length %0d) never arrived", port,
                       direction == UP ? "up" : "down", record.serial, record.length));
      end else begin
        lost_packets[direction][port]++;
      end
    end
  endfunction

  // Credit counts are 12-bit and compared as signed differences
  function automatic int count_difference(input logic [11:0] later, input logic [11:0] earlier);
    logic [11:0] difference;
    difference = later - earlier;
    return difference[11] ? int'(difference) - 4096 : int'(difference);
  endfunction

  // At training a far end takes the slice's TS2 A and writes off every up packet that A does not count. None of
  // those may reach the host, and every packet that the host already has must be counted.
  function automatic void write_off(input int port, input logic [11:0] accounted);
    if (delivered_known[port] && count_difference(delivered_end[port], accounted) > 0) begin
      fail($sformatf("port %0d up: the host received a packet that ends at charged count %03h, beyond the TS2 A %03h that the far end took",
                     port, delivered_end[port], accounted));
    end
    foreach (expected_packets[UP][port][i]) begin
      if (count_difference(expected_packets[UP][port][i].header[43:32], accounted) >= 0) begin
        expected_packets[UP][port][i].lossable = 1'b1;
        expected_packets[UP][port][i].written_off = 1'b1;
      end
    end
  endfunction

  function automatic int clamp_limit(input logic [31:0] value);
    int limit;
    limit = value[11] ? int'(value[11:0]) - 4096 : int'(value[11:0]);
    if (limit < 0) return 0;
    if (limit > BUFFER_WORDS) return BUFFER_WORDS;
    return limit;
  endfunction

  // Port registers as the far end can see them
  logic [31:0] register_value [PORTS][8];
  logic        register_known [PORTS][8];

  function automatic void reset_registers(input int port);
    for (int i = 0; i < 8; i++) register_known[port][i] = 1'b0;
    register_value[port][REG_ID[4:2]] = PORT_ID;
    register_known[port][REG_ID[4:2]] = 1'b1;
    register_value[port][REG_LANE_ENABLE[4:2]] = 32'h0000_00FF;
    register_known[port][REG_LANE_ENABLE[4:2]] = 1'b1;
    register_value[port][REG_POLARITY[4:2]] = 32'h0000_0000;
    register_known[port][REG_POLARITY[4:2]] = 1'b1;
    register_value[port][REG_CREDIT_LIMIT[4:2]] = 32'h0000_0100;
    register_known[port][REG_CREDIT_LIMIT[4:2]] = 1'b1;
  endfunction

  // Writable registers read back what was written; the ID register ignores writes
  function automatic void register_write(input int port, input logic [7:0] address, input logic [31:0] data);
    if (address == REG_LANE_ENABLE || address == REG_CREDIT_LIMIT || address == REG_POLARITY) begin
      register_value[port][address[4:2]] = data;
      register_known[port][address[4:2]] = 1'b1;
    end
  endfunction

  function automatic void register_check(input int port, input logic [7:0] address, input logic [31:0] value);
    if ((address[1:0] != 2'd0 || address >= 8'h20) && value != 32'd0) begin
      fail($sformatf("port %0d unlisted register %02h reads %08h, expected 0", port, address, value));
    end
    if (address[1:0] == 2'd0 && address < 8'h20 && register_known[port][address[4:2]] &&
        register_value[port][address[4:2]] != value) begin
      fail($sformatf("port %0d register %02h reads %08h, expected %08h", port, address, value,
                     register_value[port][address[4:2]]));
    end
  endfunction

endpackage
