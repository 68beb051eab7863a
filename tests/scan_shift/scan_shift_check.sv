`timescale 1ns/1ps
// Pattern source and scan_out checker for the shift benches of both levels.
// Chains below OWN_CHAINS are the level's own, the rest belong to the
// partitions in groups of PARTITION_CHAINS.
module scan_shift_check #(
  parameter int CHAINS           = 16,
  parameter int OWN_CHAINS       = CHAINS,
  parameter int PARTITION_CHAINS = 16
) (
  input  logic              scan_clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  localparam int EXTRA = 128;

  logic [15:0] chain_length [CHAINS];
  string       chain_file;
  string       line;
  int          file;
  int          count = 0;
  int          value;
  int          longest = 0;
  int          checked [CHAINS];
  int          wrong [CHAINS];
  int          failures = 0;

  initial scan_in = '0;

  function automatic string chain_name(input int chain);
    if (chain < OWN_CHAINS) begin
      return $sformatf("chain %0d", chain);
    end
    return $sformatf("u_port%0d chain %0d", (chain - OWN_CHAINS) / PARTITION_CHAINS,
                     (chain - OWN_CHAINS) % PARTITION_CHAINS);
  endfunction

  // Pattern bit of a chain and cycle, with no short period
  function automatic logic pattern(input int chain, input int cycle);
    logic [31:0] mixed;
    mixed = (32'(cycle) + 1) * 32'h9E3779B1 ^ (32'(chain) + 1) * 32'h85EBCA6B;
    mixed = mixed ^ (mixed >> 15);
    mixed = mixed * 32'h2C1B3C6D;
    mixed = mixed ^ (mixed >> 12);
    return mixed[0];
  endfunction

  initial begin
    if (!$value$plusargs("chains=%s", chain_file)) begin
      $display("scan shift: FAIL no chain file (+chains=)");
      $fatal(1);
    end

    // Chain lengths, one hex number a line, with // comments
    file = $fopen(chain_file, "r");
    if (file == 0) begin
      $display("scan shift: FAIL cannot read %0s", chain_file);
      $fatal(1);
    end
    while ($fgets(line, file) > 0) begin
      if (line.len() >= 2 && line.substr(0, 1) == "//") begin
        continue;
      end
      if ($sscanf(line, "%h", value) != 1) begin
        continue;
      end
      if (count == CHAINS) begin
        $display("scan shift: FAIL %0s lists more than %0d chains", chain_file, CHAINS);
        $fatal(1);
      end
      chain_length[count] = value[15:0];
      count++;
    end
    $fclose(file);
    if (count < CHAINS) begin
      $display("scan shift: FAIL %0s lists %0d chains, %0d expected: no length for %0s", chain_file, count, CHAINS,
               chain_name(count));
      $fatal(1);
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (chain_length[chain] == 0) begin
        $display("scan shift: FAIL no length for %0s", chain_name(chain));
        $fatal(1);
      end
      longest = (chain_length[chain] > longest) ? chain_length[chain] : longest;
      checked[chain] = 0;
      wrong[chain] = 0;
    end

    // Every SDFH drives QN, so a chain of odd length inverts. The bit shifted
    // in before edge k leaves on scan_out after edge k + length - 1.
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
              $display("scan shift: FAIL %0s after edge %0d: scan_out %b", chain_name(chain), cycle, scan_out[chain]);
            end
            wrong[chain]++;
          end
        end
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan shift: %0s, %0d flops, %0s, %0d of %0d bits out as shifted in", chain_name(chain),
               chain_length[chain], chain_length[chain][0] ? "inverting" : "not inverting",
               checked[chain] - wrong[chain], checked[chain]);
      failures += wrong[chain];
    end
    $display("scan shift: %0d chains, %0d shift cycles, %0.1f ns", CHAINS, longest + EXTRA, $realtime);
    if (failures > 0) begin
      $display("scan shift: fail, %0d wrong bits", failures);
      $fatal(1);
    end
    $display("scan shift: pass");
    $finish;
  end

endmodule
