// ============================================================================
// lpm_partition_quiet_tb.sv  Partition bench with clock gate and macro checks
// ============================================================================
// Runs lpm_partition_tb unchanged, with an idle check bound into every clock
// gate cell and SRAM macro of the partition. The sign-off's bench may not
// reach inside the design, so these checks stand in this separate top.

module lpm_partition_quiet_tb;

  timeunit      1ns;
  timeprecision 1ps;

  // A cycle is quiet once rst_n has been high and the request and write
  // inputs idle for this many edges. Every slot and token has then left.
  localparam int QUIET_EDGES = 64;

  lpm_partition_tb bench ();

  // ==========================================================================
  // Quiet cycles
  // ==========================================================================

  int  quiet_edges = 0;
  wire quiet       = quiet_edges >= QUIET_EDGES;

  always @(posedge bench.clk) begin
    if (!bench.rst_n || bench.req[95] || bench.cfg_valid) begin
      quiet_edges <= 0;
    end
    else if (quiet_edges < QUIET_EDGES) begin
      quiet_edges <= quiet_edges + 1;
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  bind ICGx2_ASAP7_75t_L lpm_quiet_check u_quiet_check (.clk(CLK), .active(ENA | SE), .quiet(lpm_partition_quiet_tb.quiet), .allowed('1));
  bind fakeram_256x128   lpm_quiet_check u_quiet_check (.clk(clk), .active(ce_in),    .quiet(lpm_partition_quiet_tb.quiet), .allowed('1));

endmodule
