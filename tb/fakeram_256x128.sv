// ============================================================================
// fakeram_256x128.sv  Simulation model of the 256 x 128 SRAM macro
// ============================================================================
// The kit's behavioural model ORs every write into a word that starts unknown,
// so the project simulates the macro with this model of the same ports, in
// which a write replaces the whole word.

module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  // Array, unknown until written
  logic [127:0] memory [256];

  // Write replaces the word
  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
    end
  end

  // Read returns the old word in a write cycle and is unknown while disabled.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= memory[addr_in];
    end
    else begin
      rd_out <= 'x;
    end
  end

endmodule
