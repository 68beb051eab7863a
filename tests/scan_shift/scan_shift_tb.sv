`timescale 1ns/1ps
// Scan shift through every chain of the stitched link_port netlist
module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int EXTRA = 128;

  logic              scan_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  logic [15:0]       chain_length [CHAINS];
  string             chain_file;
  int                longest = 0;
  int                checked [CHAINS];
  int                wrong [CHAINS];
  int                failures = 0;

  always #5.0 scan_clk = ~scan_clk;

  // Shift mode: every clock root on scan_clk, reset synchronizers held released
  link_port dut (
    .phy_rx_clk_0  (1'b0),
    .phy_rx_data_0 (10'd0),
    .phy_rx_valid_0(1'b0),
    .phy_rx_clk_1  (1'b0),
    .phy_rx_data_1 (10'd0),
    .phy_rx_valid_1(1'b0),
    .phy_rx_clk_2  (1'b0),
    .phy_rx_data_2 (10'd0),
    .phy_rx_valid_2(1'b0),
    .phy_rx_clk_3  (1'b0),
    .phy_rx_data_3 (10'd0),
    .phy_rx_valid_3(1'b0),
    .phy_rx_clk_4  (1'b0),
    .phy_rx_data_4 (10'd0),
    .phy_rx_valid_4(1'b0),
    .phy_rx_clk_5  (1'b0),
    .phy_rx_data_5 (10'd0),
    .phy_rx_valid_5(1'b0),
    .phy_rx_clk_6  (1'b0),
    .phy_rx_data_6 (10'd0),
    .phy_rx_valid_6(1'b0),
    .phy_rx_clk_7  (1'b0),
    .phy_rx_data_7 (10'd0),
    .phy_rx_valid_7(1'b0),
    .lclk          (1'b0),
    .rst_n         (1'b1),
    .recv_freed    (9'd0),
    .send_valid    (1'b0),
    .send_data     (64'd0),
    .send_last     (1'b0),
    .scan_clk      (scan_clk),
    .scan_enable   (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Pattern bit of a chain and cycle, with no short period
  function automatic logic pattern(input int chain, input int cycle);
    logic [31:0] mixed;
    mixed = (32'(cycle) + 1) * 32'h9E3779B1 ^ (32'(chain) + 1) * 32'h85EBCA6B;
    mixed = mixed ^ (mixed >> 15);
    mixed = mixed * 32'h2C1B3C6D;
    mixed = mixed ^ (mixed >> 12);
    return mixed[0];
  endfunction

  // Every SDFH drives QN, so a chain of odd length inverts. The bit shifted in
  // before edge k leaves on scan_out after edge k + length - 1.
  initial begin
    if (!$value$plusargs("chains=%s", chain_file)) begin
      $display("scan shift: FAIL no chain file (+chains=)");
      $fatal(1);
    end
    $readmemh(chain_file, chain_length);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($isunknown(chain_length[chain]) || chain_length[chain] == 0) begin
        $display("scan shift: FAIL no length for chain %0d", chain);
        $fatal(1);
      end
      longest = (chain_length[chain] > longest) ? chain_length[chain] : longest;
      checked[chain] = 0;
      wrong[chain] = 0;
    end

    for (int cycle = 0; cycle < longest + EXTRA; cycle++) begin
      @(negedge scan_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern(chain, cycle);
      end
      @(posedge scan_clk);
      #1.0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle + 1 >= chain_length[chain]) begin
          checked[chain]++;
          if (scan_out[chain] !== (pattern(chain, cycle + 1 - chain_length[chain]) ^ chain_length[chain][0])) begin
            if (wrong[chain] < 3) begin
              $display("scan shift: FAIL chain %0d after edge %0d: scan_out %b", chain, cycle, scan_out[chain]);
            end
            wrong[chain]++;
          end
        end
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan shift: chain %0d, %0d flops, %0s, %0d of %0d bits out as shifted in", chain, chain_length[chain],
               chain_length[chain][0] ? "inverting" : "not inverting", checked[chain] - wrong[chain], checked[chain]);
      failures += wrong[chain];
    end
    $display("scan shift: %0d shift cycles of %0.1f ns, %0.1f ns", longest + EXTRA, 10.0, $realtime);
    if (failures > 0) begin
      $display("scan shift: fail, %0d wrong bits", failures);
      $fatal(1);
    end
    $display("scan shift: pass");
    $finish;
  end

endmodule
