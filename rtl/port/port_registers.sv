// Port registers, read and written by configuration requests from the far end
//
// A request is answered with one configuration response, which holds the
// register's value after the write. Lane-enable and polarity writes wait in a
// pending register until the response has left the port, then apply and force
// a retrain. A link loss first loses the waiting response and applies such a
// write at once. A request that arrives while a response is outstanding is
// dropped.
module port_registers
  import link_pkg::*;
(
  input  logic        clk,
  input  logic        reset,

  // Requests from the receive link
  input  logic        request_valid,
  input  logic        request_write,
  input  logic [7:0]  request_address,
  input  logic [11:0] request_data,

  // Response to the transmit link
  output logic        response_valid,
  output logic        response_write,
  output logic [7:0]  response_address,
  output logic [31:0] response_value,
  input  logic        response_done,

  // Status and events
  input  logic        link_up,
  input  logic        aligned,
  input  logic [7:0]  detected_polarity,
  input  logic [7:0]  lanes_locked,
  input  logic        code_error,
  input  logic        crc_error,
  input  logic        restore,

  // Controls
  output logic [7:0]  lane_enable,
  output logic [7:0]  polarity,
  output logic        polarity_forced,
  output logic [8:0]  credit_limit,
  output logic        retrain
);

  logic [7:0]  polarity_value;
  logic        polarity_override;
  logic [11:0] credit_limit_register;
  logic [15:0] code_errors;
  logic [15:0] crc_errors;
  logic [15:0] dropped_requests;
  logic        pending_lane_enable;
  logic        pending_polarity;
  logic [8:0]  pending_value;
  logic        link_was_up;
  logic        link_lost;

  logic        accept;
  logic        drop;
  logic        write_lane_enable;
  logic        write_polarity;
  logic        write_credit_limit;
  logic        clear_code_errors;
  logic        clear_crc_errors;
  logic        clear_dropped_requests;
  logic [31:0] read_value;
  logic [31:0] written_value;

  // Request decode
  assign accept = request_valid && !response_valid;
  assign drop = request_valid && response_valid;
  assign write_lane_enable = accept && request_write && request_address == REG_LANE_ENABLE;
  assign write_polarity = accept && request_write && request_address == REG_POLARITY;
  assign write_credit_limit = accept && request_write && request_address == REG_CREDIT_LIMIT;
  assign clear_code_errors = accept && request_write && request_address == REG_CODE_ERRORS;
  assign clear_crc_errors = accept && request_write && request_address == REG_CRC_ERRORS;
  assign clear_dropped_requests = accept && request_write && request_address == REG_DROPPED_REQUESTS;

  // Read value before the write
  always_comb begin
    case (request_address)
      REG_ID: read_value = PORT_ID;
      REG_LANE_ENABLE: read_value = {24'd0, lane_enable};
      REG_POLARITY: read_value = {23'd0, polarity_override, polarity_value};
      REG_CREDIT_LIMIT: read_value = {20'd0, credit_limit_register};
      REG_STATUS: read_value = {8'd0, lanes_locked, detected_polarity, 6'd0, aligned, link_up};
      REG_CODE_ERRORS: read_value = {16'd0, code_errors};
      REG_CRC_ERRORS: read_value = {16'd0, crc_errors};
      REG_DROPPED_REQUESTS: read_value = {16'd0, dropped_requests};
      default: read_value = 32'd0;
    endcase
  end

  // Value after the write, which the response returns
  always_comb begin
    written_value = read_value;
    if (write_lane_enable) begin
      written_value = {24'd0, request_data[7:0]};
    end
    if (write_polarity) begin
      written_value = {23'd0, request_data[8:0]};
    end
    if (write_credit_limit) begin
      written_value = {20'd0, request_data[11:0]};
    end
    if (clear_code_errors || clear_crc_errors || clear_dropped_requests) begin
      written_value = 32'd0;
    end
  end

  // Link loss
  always_ff @(posedge clk) begin
    if (reset) begin
      link_was_up <= 1'b0;
    end else begin
      link_was_up <= link_up;
    end
  end

  assign link_lost = link_was_up && !link_up;

  // Response, its fields used only while response_valid.
  // A response that has started still ends with response_done, which then
  // finds nothing pending.
  always_ff @(posedge clk) begin
    if (reset) begin
      response_valid <= 1'b0;
    end else if (accept) begin
      response_valid <= 1'b1;
    end else if (response_done || link_lost) begin
      response_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      response_write <= request_write;
      response_address <= request_address;
      response_value <= written_value;
    end
  end

  // Lane enable and polarity, applied after the response or at a link loss
  always_ff @(posedge clk) begin
    if (reset) begin
      pending_lane_enable <= 1'b0;
      pending_polarity <= 1'b0;
      lane_enable <= 8'hFF;
      polarity_value <= 8'h00;
      polarity_override <= 1'b0;
      retrain <= 1'b0;
    end else begin
      retrain <= 1'b0;
      if (write_lane_enable || write_polarity) begin
        pending_lane_enable <= write_lane_enable;
        pending_polarity <= write_polarity;
      end else if (response_done || link_lost) begin
        pending_lane_enable <= 1'b0;
        pending_polarity <= 1'b0;
      end

      if (restore) begin
        lane_enable <= 8'hFF;
        polarity_override <= 1'b0;
      end else if (response_done || link_lost) begin
        if (pending_lane_enable) begin
          lane_enable <= pending_value[7:0];
        end
        if (pending_polarity) begin
          polarity_value <= pending_value[7:0];
          polarity_override <= pending_value[8];
        end
        retrain <= pending_lane_enable || pending_polarity;
      end
    end
  end

  // Pending value, used only under its pending flags
  always_ff @(posedge clk) begin
    if (write_lane_enable || write_polarity) begin
      pending_value <= request_data[8:0];
    end
  end

  // Effective polarity and clamped credit limit, registered for their users
  always_ff @(posedge clk) begin
    if (reset) begin
      polarity <= 8'h00;
      polarity_forced <= 1'b0;
      credit_limit <= 9'd256;
    end else begin
      polarity <= polarity_override ? polarity_value : detected_polarity;
      polarity_forced <= polarity_override;
      if (credit_limit_register[11]) begin
        credit_limit <= 9'd0;
      end else if (credit_limit_register[10:0] > 11'd256) begin
        credit_limit <= 9'd256;
      end else begin
        credit_limit <= credit_limit_register[8:0];
      end
    end
  end

  // Credit limit
  always_ff @(posedge clk) begin
    if (reset) begin
      credit_limit_register <= 12'd256;
    end else if (write_credit_limit) begin
      credit_limit_register <= request_data[11:0];
    end
  end

  // Error counters, saturating, cleared by any write
  always_ff @(posedge clk) begin
    if (reset) begin
      code_errors <= '0;
      crc_errors <= '0;
      dropped_requests <= '0;
    end else begin
      if (clear_code_errors) begin
        code_errors <= '0;
      end else if (code_error && code_errors != 16'hFFFF) begin
        code_errors <= code_errors + 16'd1;
      end

      if (clear_crc_errors) begin
        crc_errors <= '0;
      end else if (crc_error && crc_errors != 16'hFFFF) begin
        crc_errors <= crc_errors + 16'd1;
      end

      if (clear_dropped_requests) begin
        dropped_requests <= '0;
      end else if (drop && dropped_requests != 16'hFFFF) begin
        dropped_requests <= dropped_requests + 16'd1;
      end
    end
  end

endmodule
