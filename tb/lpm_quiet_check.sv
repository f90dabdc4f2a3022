// ============================================================================
// lpm_quiet_check.sv  Enable check of one clock gate or macro
// ============================================================================
// The benches bind one copy into every clock gate cell and every SRAM macro
// model, so that the check finds its cell by type in the RTL, in a flattened
// copy and in a netlist alike. The queue's gates are left out of the quiet
// check, because the free entry at the queue's tail is clocked in every
// cycle. A result macro also takes its allowed reads from the bench, by its
// pipe and macro number.

module lpm_quiet_check (
  input wire        clk,
  input wire        active,
  input wire        quiet,
  input wire [31:0] allowed
);

  timeunit      1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Cell of this copy
  // ==========================================================================

  // Index after a part of the path, such as "g_pipe[", or -1
  function automatic int path_index(string path, string part);
    int value;
    for (int i = 0; i + part.len() <= path.len(); i++) begin
      if (path.substr(i, i + part.len() - 1) == part) begin
        value = 0;
        for (int j = i + part.len(); j < path.len() && path[j] >= "0" && path[j] <= "9"; j++) begin
          value = 10 * value + int'(path[j] - "0");
        end
        return value;
      end
    end
    return -1;
  endfunction

  string place   = "";
  int    pipe    = -1;
  int    macro   = -1;
  int    slot    = -1;
  bit    watched = 1'b0;
  int    reports = 0;

  initial begin
    place   = $sformatf("%m");
    pipe    = path_index(place, "g_pipe[");
    macro   = path_index(place, "u_result.g_macro[");
    watched = path_index(place, "u_queue") < 0;
    if (macro >= 0) slot = 4 * ((pipe < 0) ? 0 : pipe) + macro;
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  // Sampled at the falling edge, when the enable for the next rising edge
  // has settled and the bench's flags have taken the last edge's inputs.
  always @(negedge clk) begin
    if (active === 1'b1 && reports < 4) begin
      if (watched && quiet) begin
        reports++;
        $error("%s is enabled in a quiet cycle", place);
      end
      else if (slot >= 0 && !allowed[slot]) begin
        reports++;
        $error("%s is enabled in a slot that reads and writes nothing in it", place);
      end
    end
  end

endmodule
