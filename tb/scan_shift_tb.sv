// ============================================================================
// scan_shift_tb.sv  Known pattern shifted through every scan chain
// ============================================================================
// The harness include, written for one netlist by scripts/netlist_bench.py,
// holds the design's instance and the chain table. A bit that enters a
// chain at edge n leaves its scan_out after edge n + LENGTH - 1, inverted
// when INVERTED is 1.

`timescale 1ns/1ps

module scan_shift_tb;

  // Shift clock, 200 MHz
  localparam realtime PERIOD = 5.0ns;
  localparam int      BITS   = 64;

  logic clk       = 1'b0;
  logic rst_n     = 1'b1;
  logic scan_en   = 1'b1;
  logic test_mode = 1'b1;

  `include "scan_harness.svh"

  always #(PERIOD / 2) clk = ~clk;

  // --------------------------------------------------------------------------
  // Patterns
  // --------------------------------------------------------------------------
  // Each chain gets its own xorshift word, so that a chain that is one flop
  // short or long, or that takes another chain's bits, fails.
  logic [BITS-1:0] word [CHAINS];

  function automatic logic [BITS-1:0] chain_pattern(int chain);
    logic [31:0]     state = 32'h2545_F491 ^ (chain * 32'h9E37_79B9 + 1);
    logic [BITS-1:0] bits;
    for (int i = 0; i < BITS; i++) begin
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      bits[i] = state[0];
    end
    return bits;
  endfunction

  // --------------------------------------------------------------------------
  // Shift and compare
  // --------------------------------------------------------------------------
  int edges;
  int misses  [CHAINS];
  int checked [CHAINS];
  int failed;

  initial begin
    for (int c = 0; c < CHAINS; c++) begin
      word[c]    = chain_pattern(c);
      misses[c]  = 0;
      checked[c] = 0;
    end

    scan_in = '0;
    for (int c = 0; c < CHAINS; c++) begin
      scan_in[SCAN_INPUT[c]] = word[c][0];
    end

    edges = 0;
    repeat (LONGEST + BITS) begin
      @(posedge clk);
      edges++;
      @(negedge clk);

      for (int c = 0; c < CHAINS; c++) begin
        if (edges >= LENGTH[c] && edges < LENGTH[c] + BITS) begin
          checked[c]++;
          if (scan_out[SCAN_OUTPUT[c]] !== (word[c][edges - LENGTH[c]] ^ INVERTED[c][0])) begin
            misses[c]++;
          end
        end
        scan_in[SCAN_INPUT[c]] = (edges < BITS) ? word[c][edges] : 1'b0;
      end
    end

    // Report
    failed = 0;
    for (int c = 0; c < CHAINS; c++) begin
      $display("%s  scan_in[%0d] to scan_out[%0d]  %0d flops in the chain file, %0d in the netlist, %s, %0d of %0d bits wrong",
               (misses[c] == 0 && checked[c] == BITS) ? "PASS" : "FAIL",
               SCAN_INPUT[c], SCAN_OUTPUT[c], LENGTH[c], TRACED[c],
               INVERTED[c] ? "inverting" : "not inverting", misses[c], checked[c]);
      if (misses[c] != 0 || checked[c] != BITS) begin
        failed++;
      end
    end

    if (failed != 0) begin
      $display("SCAN SHIFT FAIL  %0d of %0d chains", failed, CHAINS);
      $fatal(1, "scan shift failed");
    end
    $display("SCAN SHIFT PASS  %0d chains, %0d shift cycles", CHAINS, LONGEST + BITS);
    $finish;
  end

endmodule
