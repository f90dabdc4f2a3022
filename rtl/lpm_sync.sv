// ============================================================================
// lpm_sync.sv  Two-flop synchronizer for an asynchronous input
// ============================================================================

module lpm_sync (
  input  logic clk,
  input  logic async_in,
  output logic sync_out
);

  logic first_stage;
  logic second_stage;

  // No reset, because this synchronizer carries the reset itself.
  always_ff @(posedge clk) begin
    first_stage  <= async_in;
    second_stage <= first_stage;
  end

  assign sync_out = second_stage;

endmodule
