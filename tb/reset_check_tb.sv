// ============================================================================
// reset_check_tb.sv  Control outputs known after a minimum-length reset
// ============================================================================
// The harness include, written for one netlist by scripts/netlist_bench.py,
// holds the design's instance with every input but clk and rst_n held low
// and the list of control outputs. The run starts from X, as four-state
// simulation gives it, so every register is unknown until the reset
// clears it.

`timescale 1ns/1ps

module reset_check_tb;

  // Functional clock, 720 ps
  localparam realtime PERIOD = 0.72ns;

  logic clk   = 1'b0;
  logic rst_n = 1'b1;

  `include "reset_harness.svh"

  always #(PERIOD / 2) clk = ~clk;

  // --------------------------------------------------------------------------
  // Run settings
  // --------------------------------------------------------------------------
  // +reset_cycles: low time of rst_n, the specification's minimum.
  // +leave_edges:  edges from the first that samples rst_n high to the
  //                first with normal updates at this level.
  // +check_cycles: cycles that the outputs are watched after that edge.
  int reset_cycles;
  int leave_edges;
  int check_cycles;

  int unknown_at_start;
  int unknown [CONTROLS];
  int raised  [CONTROLS];
  int first   [CONTROLS];
  int failed;

  initial begin
    if (!$value$plusargs("reset_cycles=%d", reset_cycles) ||
        !$value$plusargs("leave_edges=%d", leave_edges) ||
        !$value$plusargs("check_cycles=%d", check_cycles)) begin
      $display("RESET CHECK FAIL  +reset_cycles, +leave_edges and +check_cycles must be given");
      $fatal(1, "run settings missing");
    end

    for (int i = 0; i < CONTROLS; i++) begin
      unknown[i] = 0;
      raised[i]  = 0;
      first[i]   = -1;
    end

    // Unknown start, reset released. A run in which no control output is
    // unknown before the reset shows nothing, so it fails.
    repeat (3) @(posedge clk);
    @(negedge clk);
    unknown_at_start = 0;
    for (int i = 0; i < CONTROLS; i++) begin
      unknown_at_start += $isunknown(control[i]);
    end
    if (unknown_at_start == 0) begin
      $display("RESET CHECK FAIL  no control output is unknown before the reset");
      $fatal(1, "the run did not start from X");
    end

    // Reset of the minimum length, between edges
    rst_n = 1'b0;
    repeat (reset_cycles) @(negedge clk);
    rst_n = 1'b1;

    // Leave reset
    @(posedge clk);
    repeat (leave_edges) @(posedge clk);

    // Watch the control outputs
    for (int cycle = 0; cycle < check_cycles; cycle++) begin
      @(negedge clk);
      for (int i = 0; i < CONTROLS; i++) begin
        if ($isunknown(control[i])) begin
          unknown[i]++;
          if (first[i] < 0) begin
            first[i] = cycle;
          end
        end
        else if (control[i] !== 1'b0) begin
          raised[i]++;
        end
      end
      @(posedge clk);
    end

    // Report
    failed = 0;
    for (int i = 0; i < CONTROLS; i++) begin
      if (unknown[i] != 0) begin
        $display("FAIL  %s unknown in %0d of %0d cycles, first in cycle %0d after leaving reset",
                 CONTROL_NAME[i], unknown[i], check_cycles, first[i]);
        failed++;
      end
      else if (raised[i] != 0) begin
        $display("FAIL  %s high in %0d of %0d cycles with no request", CONTROL_NAME[i], raised[i], check_cycles);
        failed++;
      end
      else begin
        $display("PASS  %s known and low in all %0d cycles after leaving reset", CONTROL_NAME[i], check_cycles);
      end
    end

    if (failed != 0) begin
      $display("RESET CHECK FAIL  %0d of %0d control outputs", failed, CONTROLS);
      $fatal(1, "reset check failed");
    end
    $display("RESET CHECK PASS  %0d control outputs, %0d unknown before a reset of %0d cycles",
             CONTROLS, unknown_at_start, reset_cycles);
    $finish;
  end

endmodule
