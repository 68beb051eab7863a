// Credit return to the host adapter, one strobe per two free send buffer rows
//
// Each port counts its free rows that have not yet been returned. It starts at the whole
// buffer, gains the rows that the lclk side has read out and the unused row of a one-row
// beat, and loses two rows a cycle after each strobe. One strobe per cycle goes out, round
// robin over the ports that have two rows and whose host_port_ready is high and stays high.
module down_credit (
  input  logic            hclk,
  input  logic            reset,
  input  logic [3:0]      port_reset,
  input  logic [3:0][7:0] freed_row,
  input  logic [3:0]      single_row,
  input  logic [3:0]      port_ready,
  input  logic [3:0]      port_ready_next,
  output logic            host_down_credit,
  output logic [1:0]      host_down_credit_port
);

  logic [3:0][7:0] freed_previous;
  logic [3:0][7:0] freed_rows;
  logic [3:0][7:0] free_rows;
  logic [3:0]      eligible;
  logic [3:0]      grant;
  logic [3:0]      priority_mask;
  logic [3:0]      masked;
  logic [3:0]      candidates;
  logic [1:0]      grant_port;
  logic [3:0]      pending;

  // Free rows per port
  for (genvar port = 0; port < 4; port++) begin : g_port
    always_ff @(posedge hclk) begin
      if (port_reset[port]) begin
        freed_previous[port] <= '0;
        freed_rows[port] <= '0;
        free_rows[port] <= 8'(2 * link_pkg::BEAT_CREDITS);
      end else begin
        freed_previous[port] <= freed_row[port];
        freed_rows[port] <= freed_row[port] - freed_previous[port];
        free_rows[port] <= free_rows[port] + freed_rows[port] + {7'd0, single_row[port]} - {6'd0, pending[port], 1'b0};
      end
    end

    // The strobe on the pins is not yet counted in free_rows
    assign pending[port] = host_down_credit && (host_down_credit_port == 2'(port));

    // The strobe register is loaded only when host_port_ready is high on both sides of the edge
    assign eligible[port] = (free_rows[port][7:2] != 6'd0 || (free_rows[port][1] && !pending[port])) && port_ready[port] && port_ready_next[port];
  end

  // Round robin: ports above the last strobe first, then the lowest port
  assign masked = eligible & priority_mask;
  assign candidates = (masked != '0) ? masked : eligible;

  assign grant[0] = candidates[0];
  assign grant[1] = candidates[1] && !candidates[0];
  assign grant[2] = candidates[2] && candidates[1:0] == '0;
  assign grant[3] = candidates[3] && candidates[2:0] == '0;
  assign grant_port = {grant[3] || grant[2], grant[3] || grant[1]};

  always_ff @(posedge hclk) begin
    if (reset) begin
      priority_mask <= '0;
      host_down_credit <= 1'b0;
      host_down_credit_port <= '0;
    end else begin
      host_down_credit <= grant != '0;
      host_down_credit_port <= grant_port;
      if (grant != '0) begin
        priority_mask <= {grant[2:0] != '0, grant[1:0] != '0, grant[0], 1'b0};
      end
    end
  end

endmodule
