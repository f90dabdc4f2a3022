// ============================================================================
// carlow_lpm.sv  Longest-prefix-match engine top level
// ============================================================================

module carlow_lpm #(
  parameter  int PIPES                 = 8,
  localparam int PARTITION_SCAN_CHAINS = 22,
  localparam int TOP_SCAN_CHAINS       = 12,
  localparam int SCAN_CHAINS           = PIPES * PARTITION_SCAN_CHAINS + TOP_SCAN_CHAINS
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [PIPES*96-1:0]    req,
  output logic [PIPES*96-1:0]    rsp,
  input  logic                   scan_en,
  input  logic                   test_mode,
  // The top's own chains, the upper 12 inputs, are stitched by the flow.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0] scan_out
);

  localparam int         COLUMNS         = (PIPES + 1) / 2;
  localparam logic [3:0] STATUS_REJECTED = 4'd5;

  // --------------------------------------------------------------------------
  // Reset
  // --------------------------------------------------------------------------

  logic [COLUMNS-1:0] partition_reset_n;
  logic [COLUMNS-1:0] local_reset_n;

  lpm_reset_distribution #(
    .COLUMNS (COLUMNS)
  ) u_reset (
    .clk               (clk),
    .rst_n             (rst_n),
    .partition_reset_n (partition_reset_n),
    .local_reset_n     (local_reset_n)
  );

  // --------------------------------------------------------------------------
  // Spine registers
  // --------------------------------------------------------------------------
  // Only pipe 0 takes configuration beats, and its verdict comes from the
  // decoder. The other pipes answer every request but a lookup with REJECTED.
  // The decoder reads pipe 0's captured request without its tag, and the
  // other pipes' captured requests stay inside their spine registers.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [PIPES-1:0][95:0] captured_request;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [PIPES-1:0][3:0]  verdict;
  logic [PIPES-1:0][95:0] partition_request;
  logic [PIPES-1:0][95:0] partition_response;

  for (genvar p = 0; p < PIPES; p++) begin : g_spine
    if (p > 0) begin : g_verdict
      assign verdict[p] = STATUS_REJECTED;
    end

    lpm_spine_pipe u_spine_pipe (
      .clk                (clk),
      .reset_n            (local_reset_n[p/2]),
      .pin_request        (req[96*p +: 96]),
      .captured_request   (captured_request[p]),
      .verdict            (verdict[p]),
      .partition_request  (partition_request[p]),
      .partition_response (partition_response[p]),
      .pin_response       (rsp[96*p +: 96])
    );
  end

  // --------------------------------------------------------------------------
  // Configuration decoder, pipe 0
  // --------------------------------------------------------------------------

  logic [PIPES-1:0] credit_return;
  logic             write_beat;
  logic             write_valid;
  logic [1:0]       write_table;
  logic [11:0]      write_address;
  logic [127:0]     write_data;

  lpm_config_decoder #(
    .PIPES (PIPES)
  ) u_config_decoder (
    .clk             (clk),
    .reset_n         (local_reset_n[0]),
    .request_valid   (captured_request[0][95]),
    .request_type    (captured_request[0][94:92]),
    .request_payload (captured_request[0][77:0]),
    .credit_return   (credit_return),
    .verdict         (verdict[0]),
    .write_beat      (write_beat),
    .write_valid     (write_valid),
    .write_table     (write_table),
    .write_address   (write_address),
    .write_data      (write_data)
  );

  // --------------------------------------------------------------------------
  // Broadcast and credit return
  // --------------------------------------------------------------------------

  logic [COLUMNS-1:0]        column_valid;
  logic [COLUMNS-1:0][1:0]   column_table;
  logic [COLUMNS-1:0][11:0]  column_address;
  logic [COLUMNS-1:0][127:0] column_data;
  logic [PIPES-1:0]          partition_done;

  lpm_config_broadcast #(
    .COLUMNS (COLUMNS)
  ) u_config_broadcast (
    .clk            (clk),
    .reset_n        (local_reset_n),
    .write_beat     (write_beat),
    .write_valid    (write_valid),
    .write_table    (write_table),
    .write_address  (write_address),
    .write_data     (write_data),
    .column_valid   (column_valid),
    .column_table   (column_table),
    .column_address (column_address),
    .column_data    (column_data)
  );

  lpm_credit_return #(
    .PIPES   (PIPES),
    .COLUMNS (COLUMNS)
  ) u_credit_return (
    .clk            (clk),
    .reset_n        (local_reset_n),
    .partition_done (partition_done),
    .credit_return  (credit_return)
  );

  // --------------------------------------------------------------------------
  // Partitions
  // --------------------------------------------------------------------------
  // Column c holds pipes 2c and 2c+1. Each partition's chains run between
  // its own slices of scan_in and scan_out. The top's own chains are tied
  // low here, because the flow stitches them.

  logic [PIPES-1:0][PARTITION_SCAN_CHAINS-1:0] partition_scan_out;

  assign scan_out[SCAN_CHAINS-1 -: TOP_SCAN_CHAINS] = '0;

  for (genvar p = 0; p < PIPES; p++) begin : g_pipe
    lpm_partition u_partition (
      .clk         (clk),
      .rst_n       (partition_reset_n[p/2]),
      .req         (partition_request[p]),
      .rsp         (partition_response[p]),
      .cfg_valid   (column_valid[p/2]),
      .cfg_table   (column_table[p/2]),
      .cfg_address (column_address[p/2]),
      .cfg_data    (column_data[p/2]),
      .cfg_done    (partition_done[p]),
      .scan_en     (scan_en),
      .test_mode   (test_mode),
      .scan_in     (scan_in[PARTITION_SCAN_CHAINS*p +: PARTITION_SCAN_CHAINS]),
      .scan_out    (partition_scan_out[p])
    );

    assign scan_out[PARTITION_SCAN_CHAINS*p +: PARTITION_SCAN_CHAINS] = partition_scan_out[p];
  end

endmodule
