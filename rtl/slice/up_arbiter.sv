// Host up bus: per-beat round robin over the ports
//
// Every cycle the arbiter grants one ready beat, starting after the last port granted, and
// writes it into the free one of two pin-register banks, which are written and read in turn.
// The host_up outputs are the bank at read_bank, so host_up_ready only clears that bank's
// valid flag and steps read_bank, and no data register waits on it. A port that is reset
// while its packet is open on the bus owes an error beat, which is sent before any new beat
// of that port.
module up_arbiter (
  input  logic              hclk,
  input  logic              reset,
  input  logic [3:0]        port_reset,
  input  logic [3:0]        beat_valid,
  input  logic [3:0][255:0] beat_data,
  input  logic [3:0]        beat_last,
  input  logic [3:0][1:0]   beat_count,
  output logic [3:0]        beat_taken,

  output logic              host_up_valid,
  input  logic              host_up_ready,
  output logic [255:0]      host_up_data,
  output logic [1:0]        host_up_port,
  output logic              host_up_last,
  output logic [1:0]        host_up_count,
  output logic              host_up_error
);

  logic [3:0]        open;
  logic [3:0]        abandon;
  logic [3:0]        request;
  logic [3:0]        grant;
  logic [3:0]        priority_mask;
  logic [3:0]        masked;
  logic [3:0]        candidates;
  logic              push;
  logic [255:0]      push_data;
  logic [1:0]        push_port;
  logic              push_last;
  logic [1:0]        push_count;
  logic              push_error;
  logic [1:0]        bank_valid;
  logic [1:0][255:0] bank_data;
  logic [1:0][1:0]   bank_port;
  logic [1:0]        bank_last;
  logic [1:0][1:0]   bank_count;
  logic [1:0]        bank_error;
  logic              write_bank;
  logic              read_bank;
  logic              bank_free;
  logic              pop;

  // Requests
  for (genvar port = 0; port < 4; port++) begin : g_request
    assign request[port] = abandon[port] || (beat_valid[port] && !port_reset[port]);
  end

  // Round robin: ports above the last grant first, then the lowest port
  assign masked = request & priority_mask;
  assign candidates = (masked != '0) ? masked : request;

  assign bank_free = !bank_valid[write_bank];

  assign grant[0] = bank_free && candidates[0];
  assign grant[1] = bank_free && candidates[1] && !candidates[0];
  assign grant[2] = bank_free && candidates[2] && candidates[1:0] == '0;
  assign grant[3] = bank_free && candidates[3] && candidates[2:0] == '0;

  assign push = grant != '0;
  assign beat_taken = grant & ~abandon;

  // Granted beat
  always_comb begin
    push_data = '0;
    push_port = '0;
    push_last = 1'b0;
    push_count = '0;
    push_error = 1'b0;
    for (int port = 0; port < 4; port++) begin
      push_data = push_data | (beat_data[port] & {256{grant[port]}});
      push_port = push_port | (2'(port) & {2{grant[port]}});
      push_last = push_last | (grant[port] && (beat_last[port] || abandon[port]));
      push_count = push_count | (beat_count[port] & {2{grant[port] && !abandon[port]}});
      push_error = push_error | (grant[port] && abandon[port]);
    end
  end

  // Open packets and owed error beats
  always_ff @(posedge hclk) begin
    if (reset) begin
      open <= '0;
      abandon <= '0;
      priority_mask <= '0;
    end else begin
      for (int port = 0; port < 4; port++) begin
        if (grant[port]) begin
          open[port] <= !push_last;
          abandon[port] <= 1'b0;
        end else if (port_reset[port] && open[port]) begin
          abandon[port] <= 1'b1;
        end
      end
      if (push) begin
        priority_mask <= {grant[2:0] != '0, grant[1:0] != '0, grant[0], 1'b0};
      end
    end
  end

  // Bank flags and pointers
  assign pop = host_up_valid && host_up_ready;

  always_ff @(posedge hclk) begin
    if (reset) begin
      bank_valid <= '0;
      write_bank <= 1'b0;
      read_bank <= 1'b0;
    end else begin
      for (int bank = 0; bank < 2; bank++) begin
        if (push && write_bank == 1'(bank)) begin
          bank_valid[bank] <= 1'b1;
        end else if (pop && read_bank == 1'(bank)) begin
          bank_valid[bank] <= 1'b0;
        end
      end
      if (push) begin
        write_bank <= !write_bank;
      end
      if (pop) begin
        read_bank <= !read_bank;
      end
    end
  end

  // Pin-register banks
  // A bank loads whenever its valid flag is low, with zeros when nothing is granted, so its
  // enable is a single flop and an idle bus shows zeros.
  always_ff @(posedge hclk) begin
    if (reset) begin
      bank_data <= '0;
      bank_port <= '0;
      bank_last <= '0;
      bank_count <= '0;
      bank_error <= '0;
    end else begin
      for (int bank = 0; bank < 2; bank++) begin
        if (!bank_valid[bank]) begin
          bank_data[bank] <= push_data;
          bank_port[bank] <= push_port;
          bank_last[bank] <= push_last;
          bank_count[bank] <= push_count;
          bank_error[bank] <= push_error;
        end
      end
    end
  end

  // Pins
  assign host_up_valid = bank_valid[read_bank];
  assign host_up_data = bank_data[read_bank];
  assign host_up_port = bank_port[read_bank];
  assign host_up_last = bank_last[read_bank];
  assign host_up_count = bank_count[read_bank];
  assign host_up_error = bank_error[read_bank];

endmodule
