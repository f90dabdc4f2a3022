// ============================================================================
// carlow_lpm_quiet_tb.sv  Top bench with clock gate and macro checks
// ============================================================================
// Runs carlow_lpm_tb unchanged, with an enable check bound into every clock
// gate cell and SRAM macro of the block. The sign-off's bench may not reach
// inside the design, so these checks stand in this separate top.

module carlow_lpm_quiet_tb;

  timeunit      1ns;
  timeprecision 1ps;

  import lpm_tb_pkg::*;

  // A cycle is quiet once rst_n has been high and every pipe idle for this
  // many edges. Every slot and token has then left the partitions.
  localparam int QUIET_EDGES = 64;

  // Edge at which the result macro takes the address of the slot that the
  // spine captured at edge 0
  localparam int RESULT_EDGE = 34;

  carlow_lpm_tb bench ();

  // ==========================================================================
  // Quiet cycles
  // ==========================================================================

  logic [PIPES-1:0] request_valid;
  int               quiet_edges = 0;
  wire              quiet       = quiet_edges >= QUIET_EDGES;

  for (genvar p = 0; p < PIPES; p++) begin : g_request_valid
    assign request_valid[p] = bench.req[96*p + 95];
  end

  always @(posedge bench.clk) begin
    if (!bench.rst_n || request_valid != '0) begin
      quiet_edges <= 0;
    end
    else if (quiet_edges < QUIET_EDGES) begin
      quiet_edges <= quiet_edges + 1;
    end
  end

  // ==========================================================================
  // Result macro reads
  // ==========================================================================

  // Before each edge, the result macros that the slot of each pipe may
  // enable: that of a lookup whose walk ends OK, of an executed CFG_READ of
  // the result array, and of a result write token. Edges from the start of
  // a reset until it has been left are not checked, since slots and writes
  // in flight there may be done or dropped.
  logic [31:0] result_allowed = '1;

  function automatic bit [3:0] slot_macros(int p, longint capture);
    bit [STAGES*48-1:0] maps;
    bit [19:0]          outcome;
    bit [95:0]          request;
    bit [3:0]           macros;
    bit                 unknown;
    int                 r;

    macros = '0;
    r = bench.ring_index(capture);
    if (bench.slot_taken[p][r] && bench.slot_edge[p][r] == capture) begin
      request = bench.slot_request[p][r];
      if (request[94:92] == LOOKUP) begin
        for (int s = 0; s < STAGES; s++) maps[48*s +: 48] = bench.map_at(p, capture + 2 + 3 * s);
        outcome = walk_outcome(bench.slot_trace[p][r], maps, unknown);
        if (outcome[19:16] == OK) macros[bench.slot_trace[p][r].best[12:11]] = 1'b1;
      end
      if (request[94:92] == CFG_READ && request[77:76] == RESULT_TABLE && bench.slot_expect[p][r][77:74] == OK) begin
        macros[request[73:72]] = 1'b1;
      end
    end

    foreach (bench.write_queue[p][i]) begin
      if (bench.write_queue[p][i].entered && bench.write_queue[p][i].table_code == RESULT_TABLE &&
          longint'(bench.write_queue[p][i].token_edge) == capture) begin
        macros[bench.write_queue[p][i].address[9:8]] = 1'b1;
      end
    end
    return macros;
  endfunction

  always @(posedge bench.clk) begin
    longint next_edge;
    next_edge = bench.now + 1;
    if (next_edge >= bench.clear_edge - 4 && next_edge <= bench.leave_edge + 1) begin
      result_allowed <= '1;
    end
    else begin
      for (int p = 0; p < PIPES; p++) result_allowed[4*p +: 4] <= slot_macros(p, next_edge - RESULT_EDGE);
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  bind ICGx2_ASAP7_75t_L lpm_quiet_check u_quiet_check (.clk(CLK), .active(ENA | SE), .quiet(carlow_lpm_quiet_tb.quiet), .allowed('1));
  bind fakeram_256x128   lpm_quiet_check u_quiet_check (.clk(clk), .active(ce_in),    .quiet(carlow_lpm_quiet_tb.quiet), .allowed(carlow_lpm_quiet_tb.result_allowed));

endmodule
