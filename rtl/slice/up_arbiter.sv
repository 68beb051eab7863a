// Host up bus: per-beat round robin over the ports
//
// Every cycle the arbiter grants one ready beat, starting after the last port granted, and
// pushes it into a skid buffer in front of the host_up pin registers. The skid register
// takes the pushed beat whenever it is empty, so host_up_ready only steers the pin
// registers. A port that is reset while its packet is open on the bus owes an error beat,
// which is sent before any new beat of that port.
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

  logic [3:0]   open;
  logic [3:0]   abandon;
  logic [3:0]   request;
  logic [3:0]   grant;
  logic [3:0]   priority_mask;
  logic [3:0]   masked;
  logic [3:0]   candidates;
  logic         push;
  logic [255:0] push_data;
  logic [1:0]   push_port;
  logic         push_last;
  logic [1:0]   push_count;
  logic         push_error;
  logic         skid_valid;
  logic [255:0] skid_data;
  logic [1:0]   skid_port;
  logic         skid_last;
  logic [1:0]   skid_count;
  logic         skid_error;
  logic         output_free;

  // Requests
  for (genvar port = 0; port < 4; port++) begin : g_request
    assign request[port] = abandon[port] || (beat_valid[port] && !port_reset[port]);
  end

  // Round robin: ports above the last grant first, then the lowest port
  assign masked = request & priority_mask;
  assign candidates = (masked != '0) ? masked : request;

  assign grant[0] = !skid_valid && candidates[0];
  assign grant[1] = !skid_valid && candidates[1] && !candidates[0];
  assign grant[2] = !skid_valid && candidates[2] && candidates[1:0] == '0;
  assign grant[3] = !skid_valid && candidates[3] && candidates[2:0] == '0;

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

  // Skid register, loaded whenever it is empty
  assign output_free = !host_up_valid || host_up_ready;

  always_ff @(posedge hclk) begin
    if (reset) begin
      skid_valid <= 1'b0;
      skid_data <= '0;
      skid_port <= '0;
      skid_last <= 1'b0;
      skid_count <= '0;
      skid_error <= 1'b0;
    end else begin
      skid_valid <= skid_valid ? !output_free : (push && !output_free);
      if (!skid_valid) begin
        skid_data <= push_data;
        skid_port <= push_port;
        skid_last <= push_last;
        skid_count <= push_count;
        skid_error <= push_error;
      end
    end
  end

  // Pin registers
  always_ff @(posedge hclk) begin
    if (reset) begin
      host_up_valid <= 1'b0;
      host_up_data <= '0;
      host_up_port <= '0;
      host_up_last <= 1'b0;
      host_up_count <= '0;
      host_up_error <= 1'b0;
    end else if (output_free) begin
      host_up_valid <= skid_valid || push;
      host_up_data <= skid_valid ? skid_data : push_data;
      host_up_port <= skid_valid ? skid_port : push_port;
      host_up_last <= skid_valid ? skid_last : push_last;
      host_up_count <= skid_valid ? skid_count : push_count;
      host_up_error <= skid_valid ? skid_error : push_error;
    end
  end

endmodule
