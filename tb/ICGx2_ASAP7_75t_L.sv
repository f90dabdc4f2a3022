// ============================================================================
// ICGx2_ASAP7_75t_L.sv  Simulation model of the kit's clock gate cell
// ============================================================================
// The kit's Verilog has the RVT gate only. This model of the LVT cell that
// lpm_clock_gate instantiates latches ENA | SE while CLK is low and passes
// CLK while the latch holds 1.

module ICGx2_ASAP7_75t_L (
  output wire GCLK,
  input  wire ENA,
  input  wire SE,
  input  wire CLK
);

  reg enable_latch;

  // Latch, open while the clock is low
  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule
