// ============================================================================
// lpm_reset_distribution.sv  Reset synchronizer and equal-depth reset registers
// ============================================================================
// Every register of the block is reset from a register at depth 4 from the
// rst_n pin: two synchronizer stages, the column's spine reset register, and
// then the column's local reset register in the top or the partition's own
// copy of its rst_n.

module lpm_reset_distribution #(
  parameter int COLUMNS = 4
) (
  input  logic               clk,
  input  logic               rst_n,
  output logic [COLUMNS-1:0] partition_reset_n,
  output logic [COLUMNS-1:0] local_reset_n
);

  // --------------------------------------------------------------------------
  // Synchronizer, depth 1 and 2
  // --------------------------------------------------------------------------

  logic synchronized_reset_n;

  lpm_sync u_sync (
    .clk      (clk),
    .async_in (rst_n),
    .sync_out (synchronized_reset_n)
  );

  // --------------------------------------------------------------------------
  // Spine and local reset registers, depth 3 and 4
  // --------------------------------------------------------------------------
  // The copies per column carry equal values, and synthesis must keep them
  // apart so that each column's reset stays local to that column.

  logic [COLUMNS-1:0] spine_reset_n_q;
  logic [COLUMNS-1:0] local_reset_n_q;

  always_ff @(posedge clk) begin
    spine_reset_n_q <= {COLUMNS{synchronized_reset_n}};
    local_reset_n_q <= spine_reset_n_q;
  end

  assign partition_reset_n = spine_reset_n_q;
  assign local_reset_n     = local_reset_n_q;

endmodule
