// Transmit lane: 8b/10b encode with its own running disparity, registered PHY outputs
module lane_transmitter (
  input  logic       clk,
  input  logic       reset,
  input  logic [7:0] symbol_data,
  input  logic       symbol_control,
  output logic [9:0] phy_tx_data,
  output logic       phy_tx_idle
);

  logic       disparity;
  logic [9:0] code;
  logic       disparity_next;

  encoder_8b10b u_encoder (
    .symbol_data   (symbol_data),
    .symbol_control(symbol_control),
    .disparity_in  (disparity),
    .code          (code),
    .disparity_out (disparity_next)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      disparity <= 1'b0;
      phy_tx_data <= '0;
      phy_tx_idle <= 1'b1;
    end else begin
      disparity <= disparity_next;
      phy_tx_data <= code;
      phy_tx_idle <= 1'b0;
    end
  end

endmodule
