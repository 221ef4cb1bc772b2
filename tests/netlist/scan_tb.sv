// Scan shift through every chain of a netlist
`timescale 1ns/1ps

module scan_tb;

  `include "chains.svh"

  localparam int CHAINS = 32;
  localparam int HISTORY = 8192;

  logic         mclk_rst_n = 1'b1;
  logic         uclk_rst_n = 1'b1;
  logic         hclk_rst_n = 1'b1;
  logic         dfi_init_complete = 1'b0;
  logic         scan_en = 1'b1;

  `include "ports.svh"

  doradito_bits dut (.*);

  // free-running fast clocks
  always #0.5555 mclk = ~mclk;
  always #0.4545 uclk = ~uclk;
  always #2.0 hclk = ~hclk;

  // tclk, rising at 5 ns of each cycle
  always #5.0 tclk = ~tclk;

  logic [31:0] driven   [HISTORY];
  logic [31:0] observed [HISTORY];

  integer longest = 0;
  integer seed = 1;
  integer cycle = 0;

  // one shift cycle, sampled and driven at the falling edge
  task automatic shift(input logic [31:0] value);
    @(negedge tclk);
    observed[cycle] = scan_out;
    scan_in = value;
    driven[cycle] = value;
    cycle++;
  endtask

  integer walk_start;
  integer measured [CHAINS];
  integer inverted [CHAINS];
  integer unknown [CHAINS];
  integer mismatches [CHAINS];
  integer compared [CHAINS];
  integer failures = 0;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (chain_length(chain) > longest) begin
        longest = chain_length(chain);
      end
    end
    $display("scan_tb: %0d chains, longest %0d flops, seed %0d", CHAINS, longest, seed);
    if (3 * longest + 16 > HISTORY) begin
      $display("scan_tb: FAIL chains longer than the bench's history");
      $display("SCAN FAIL");
      $finish;
    end

    // controller flops clear
    #20;
    test_mode = 1'b1;
    #20;

    // Zeros, one walking one, then random bits. The random bits follow the one directly
    // because the one leaves a chain ahead of them whatever the chain's length.
    repeat (longest + 4) shift('0);
    walk_start = cycle;
    shift('1);
    repeat (2 * longest + 8) shift($random(seed));
    shift('0);

    // length and inversion from the walking one
    for (int chain = 0; chain < CHAINS; chain++) begin
      measured[chain] = -1;
      inverted[chain] = -1;
      if (observed[walk_start][chain] === 1'b0 || observed[walk_start][chain] === 1'b1) begin
        inverted[chain] = observed[walk_start][chain];
        for (int step = walk_start + 1; step < cycle; step++) begin
          if (measured[chain] < 0 && observed[step][chain] !== observed[walk_start][chain]) begin
            measured[chain] = step - walk_start;
          end
        end
      end
    end

    // every bit once the chain is flushed
    for (int chain = 0; chain < CHAINS; chain++) begin
      unknown[chain] = 0;
      mismatches[chain] = 0;
      compared[chain] = 0;
      for (int step = chain_length(chain); step < cycle; step++) begin
        if (observed[step][chain] !== 1'b0 && observed[step][chain] !== 1'b1) begin
          unknown[chain]++;
        end else if (observed[step][chain] !==
            (driven[step - chain_length(chain)][chain] ^ (chain_length(chain) % 2 == 1))) begin
          mismatches[chain]++;
        end
        compared[chain]++;
      end
    end

    $display("scan_tb: chain report_length measured_length inverted compared unknown mismatches");
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan_tb: %5d %13d %15d %8d %8d %7d %10d", chain, chain_length(chain),
        measured[chain], inverted[chain], compared[chain], unknown[chain], mismatches[chain]);
      if (measured[chain] < 0) begin
        $display("scan_tb: FAIL chain %0d passed no walking one", chain);
        failures++;
      end else if (measured[chain] != chain_length(chain)) begin
        $display("scan_tb: FAIL chain %0d length %0d, the report says %0d", chain,
          measured[chain], chain_length(chain));
        failures++;
      end
      if (inverted[chain] >= 0 && inverted[chain] != chain_length(chain) % 2) begin
        $display("scan_tb: FAIL chain %0d inversion %0d, %0d flops give %0d", chain,
          inverted[chain], chain_length(chain), chain_length(chain) % 2);
        failures++;
      end
      if (unknown[chain] > 0) begin
        $display("scan_tb: FAIL chain %0d unknown or floating scan_out in %0d cycles", chain,
          unknown[chain]);
        failures++;
      end
      if (mismatches[chain] > 0) begin
        $display("scan_tb: FAIL chain %0d mismatch in %0d cycles", chain, mismatches[chain]);
        failures++;
      end
    end

    if (failures == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL");
    end
    $finish;
  end

endmodule
