`timescale 1ns/1ps

// Scan shift bench

module scan_tb;

  // Chain table and netlist instance, written by the chain tracer
  `include "scan_dut.svh"

  localparam int PERIOD = 10;
  localparam int TOTAL = 2 * LONGEST + 64;

  logic [CHAINS-1:0] pattern [TOTAL];
  int checked [CHAINS];
  int mismatches [CHAINS];
  int first_known [CHAINS];
  int failures = 0;

  // Expect the bit shifted in CYCLES earlier; the zero held on scan_in before the first edge comes out first
  // A chain that starts on a falling-edge flop takes its first bit after scan_in has moved on, so its first output
  // is that flop's start state, and its check starts a cycle later.
  function automatic logic expected(int k, int t);
    return (t < CYCLES[k] ? 1'b0 : pattern[t - CYCLES[k]][k]) ^ INVERTED[k];
  endfunction

  function automatic int first_checked(int k);
    return CYCLES[k] - 1 + int'(FIRST_FALLING[k]);
  endfunction

  // Run clk and tck together, as the tester shifts both domains
  always #(PERIOD / 2) begin
    clk = ~clk;
    tck = ~tck;
  end

  initial begin
    foreach (pattern[t]) begin
      for (int k = 0; k < CHAINS; k++) begin
        pattern[t][k] = 1'($urandom_range(1));
      end
    end
    foreach (first_known[k]) begin
      first_known[k] = -1;
    end
    $display("scan: %0d chains, longest %0d cycles, shifting %0d cycles from an unknown state", CHAINS, LONGEST, TOTAL);

    // Sample each output a quarter period after the rising edge, then drive the next input bit
    for (int t = 0; t < TOTAL; t++) begin
      @(posedge clk);
      #(PERIOD / 4);
      for (int k = 0; k < CHAINS; k++) begin
        if (first_known[k] < 0 && !$isunknown(scan_out[k])) begin
          first_known[k] = t;
        end
        if (t >= first_checked(k)) begin
          checked[k]++;
          if (scan_out[k] !== expected(k, t)) begin
            if (mismatches[k] < 3) begin
              $display("scan: chain %0d at cycle %0d reads %b, expected %b", k, t, scan_out[k], expected(k, t));
            end
            mismatches[k]++;
          end
        end
      end
      scan_in = pattern[t];
      if (t % 1000 == 999) begin
        $display("scan: %0d of %0d cycles", t + 1, TOTAL);
      end
    end

    // Judge each chain by its bits and by the cycle in which the unknown start state had flushed out
    for (int k = 0; k < CHAINS; k++) begin
      $display("scan: chain %0d, %0d cycles, %s, first known output at cycle %0d, %0d of %0d bits wrong", k,
               CYCLES[k], INVERTED[k] ? "inverting" : "not inverting", first_known[k], mismatches[k], checked[k]);
      if (mismatches[k] != 0 || first_known[k] != first_checked(k) || checked[k] == 0) begin
        failures++;
      end
    end
    $display("FIGURE scan_chains_failed %0d", failures);
    if (failures != 0) begin
      $error("SCAN FAIL, %0d chains differ from the netlist's structure", failures);
    end else begin
      $display("SCAN PASS");
    end
    $finish;
  end

endmodule
