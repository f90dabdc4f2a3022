// ============================================================================
// lpm_spine_pipe.sv  Spine request and response registers of one pipe
// ============================================================================

module lpm_spine_pipe (
  input  logic        clk,
  input  logic        reset_n,
  input  logic [95:0] pin_request,
  output logic [95:0] captured_request,
  input  logic [3:0]  verdict,
  output logic [95:0] partition_request,
  input  logic [95:0] partition_response,
  output logic [95:0] pin_response
);

  localparam logic [2:0] TYPE_LOOKUP = 3'd0;

  // --------------------------------------------------------------------------
  // Spine request register, edge t
  // --------------------------------------------------------------------------

  logic [95:0] request_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      request_q <= '0;
    end
    else begin
      request_q <= pin_request;
    end
  end

  assign captured_request = request_q;

  // --------------------------------------------------------------------------
  // Verdict rewrite and second request register, edge t+1
  // --------------------------------------------------------------------------
  // Every request that is not a lookup carries the top's verdict in [63:60].
  // A read that the decoder passed gets 0 there, which orders the partition
  // to perform it.

  logic [95:0] rewritten_request;
  logic [95:0] partition_request_q;

  always_comb begin
    rewritten_request = request_q;
    if (request_q[94:92] != TYPE_LOOKUP) begin
      rewritten_request[63:60] = verdict;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      partition_request_q <= '0;
    end
    else begin
      partition_request_q <= rewritten_request;
    end
  end

  assign partition_request = partition_request_q;

  // --------------------------------------------------------------------------
  // Spine response register, edge t+37
  // --------------------------------------------------------------------------

  logic [95:0] response_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      response_q <= '0;
    end
    else begin
      response_q <= partition_response;
    end
  end

  assign pin_response = response_q;

endmodule
