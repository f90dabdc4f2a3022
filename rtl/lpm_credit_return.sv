// ============================================================================
// lpm_credit_return.sv  Write-done pulses from the partitions to the decoder
// ============================================================================
// A pulse from partition p crosses one register in each column from its own
// column p/2 down to column 0, so it reaches the decoder p/2 + 1 edges after
// the partition raised it.

module lpm_credit_return #(
  parameter int PIPES   = 8,
  parameter int COLUMNS = 4
) (
  input  logic               clk,
  input  logic [COLUMNS-1:0] reset_n,
  input  logic [PIPES-1:0]   partition_done,
  output logic [PIPES-1:0]   credit_return
);

  for (genvar p = 0; p < PIPES; p++) begin : g_partition
    localparam int HOPS = p / 2 + 1;

    logic [HOPS-1:0] done_q;
    logic [HOPS:0]   done_chain;

    assign done_chain = {partition_done[p], done_q};

    // Hop register in column c
    for (genvar c = 0; c < HOPS; c++) begin : g_hop
      always_ff @(posedge clk) begin
        if (!reset_n[c]) begin
          done_q[c] <= 1'b0;
        end
        else begin
          done_q[c] <= done_chain[c+1];
        end
      end
    end

    assign credit_return[p] = done_chain[0];
  end

endmodule
