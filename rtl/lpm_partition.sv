// ============================================================================
// lpm_partition.sv  Lookup partition: ten stages, banks and queue
// ============================================================================

module lpm_partition
    import lpm_pkg::*;
#(
    parameter int SCAN_CHAINS = 22
) (
    input  logic                   clk,
    input  logic                   rst_n,

    /* verilator lint_off UNUSEDSIGNAL */
    // Request bits 59 to 40 hold no field that the partition reads.
    input  logic [95:0]            req,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [95:0]            rsp,

    input  logic                   cfg_valid,
    input  logic [1:0]             cfg_table,
    input  logic [11:0]            cfg_address,
    input  logic [127:0]           cfg_data,
    output logic                   cfg_done,

    input  logic                   scan_en,
    input  logic                   test_mode,
    /* verilator lint_off UNUSEDSIGNAL */
    // Scan chains are stitched after synthesis.
    input  logic [SCAN_CHAINS-1:0] scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [SCAN_CHAINS-1:0] scan_out
);

    // ------------------------------------------------------------------------
    // Local reset
    // ------------------------------------------------------------------------

    // rst_n is registered once, one copy per register group, so that every
    // register sees the reset at the same depth.
    localparam int RESET_RESULT   = STAGES;
    localparam int RESET_QUEUE    = STAGES + 1;
    localparam int RESET_BANKS    = STAGES + 2;
    localparam int RESET_INPUT    = STAGES + 3;
    localparam int RESET_OUTPUT   = STAGES + 4;
    localparam int RESET_COPIES   = STAGES + 5;

    logic [RESET_COPIES-1:0] reset_n;

    always_ff @(posedge clk) begin
        reset_n <= {RESET_COPIES{rst_n}};
    end

    logic test_enable;

    assign test_enable = scan_en | test_mode;
    assign scan_out    = '0;

    // ------------------------------------------------------------------------
    // Input register
    // ------------------------------------------------------------------------

    logic        in_valid;
    logic [2:0]  in_type;
    logic [13:0] in_tag;
    logic [1:0]  in_table;
    logic [11:0] in_address;
    logic [3:0]  in_verdict;
    logic [39:0] in_key;
    logic        input_clk;

    lpm_clock_gate u_input_gate (
        .clk         (clk),
        .enable      (req[95] | in_valid | ~reset_n[RESET_INPUT]),
        .test_enable (test_enable),
        .gated_clk   (input_clk)
    );

    always_ff @(posedge input_clk) begin
        if (!reset_n[RESET_INPUT]) begin
            in_valid   <= 1'b0;
            in_type    <= '0;
            in_tag     <= '0;
            in_table   <= '0;
            in_address <= '0;
            in_verdict <= '0;
            in_key     <= '0;
        end else begin
            in_valid   <= req[95];
            in_type    <= req[94:92];
            in_tag     <= req[91:78];
            in_table   <= req[77:76];
            in_address <= req[75:64];
            in_verdict <= req[63:60];
            in_key     <= req[39:0];
        end
    end

    // ------------------------------------------------------------------------
    // Slot decode and token injection
    // ------------------------------------------------------------------------

    logic                        offer_valid;
    logic [1:0]                  offer_entry;
    logic [1:0]                  offer_table;
    logic [11:0]                 offer_address;
    logic                        offer_taken;
    logic                        in_lookup;
    logic                        in_read;
    logic [12:0]                 root;
    header_t                     entry_header;
    logic [payload_width(0)-1:0] entry_payload;

    // A slot with no lookup and no executed read takes the oldest token.
    assign in_lookup   = in_valid & (in_type == TYPE_LOOKUP);
    assign in_read     = in_valid & (in_type == TYPE_CFG_READ) & (in_verdict == STATUS_OK);
    assign offer_taken = offer_valid & ~in_lookup & ~in_read;

    logic [3:0] entry_status;
    logic [1:0] entry_kind;

    assign entry_status = (in_valid & ~in_lookup & ~in_read) ? in_verdict : STATUS_OK;

    always_comb begin
        if (in_lookup) begin
            entry_kind = KIND_LOOKUP;
        end else if (in_read) begin
            entry_kind = KIND_READ;
        end else if (offer_taken) begin
            entry_kind = KIND_TOKEN;
        end else begin
            entry_kind = KIND_PASS;
        end
    end

    assign entry_header = {in_valid, in_type, in_tag, entry_status, entry_kind, in_lookup};

    // A lookup starts at the root; a read or a token carries its configuration word.
    assign entry_payload = in_lookup ? {in_key, 18'd0, root, 14'd0}
                         : in_read   ? payload_width(0)'({in_key[0], in_table, in_address})
                         :             payload_width(0)'({offer_entry, 1'b0, offer_table, offer_address});

    // ------------------------------------------------------------------------
    // Map and root registers
    // ------------------------------------------------------------------------

    // A register token writes in stage 0's access cycle; every stage sees the
    // new value from the next edge on.
    logic [128*ENTRIES-1:0] entry_data [COLUMNS];
    logic [4*BANKS-1:0]     register_data;
    logic                   register_token;
    logic                   map_write;
    logic                   root_write;
    logic [4*BANKS-1:0]     map;
    logic                   map_clk;
    logic                   root_clk;

    assign register_token = offer_taken & (offer_table == TABLE_REGISTER);
    assign map_write      = register_token & (offer_address == 12'd0);
    assign root_write     = register_token & (offer_address == 12'd1);
    assign register_data  = entry_data[1][128*offer_entry +: 4*BANKS];

    lpm_clock_gate u_map_gate (
        .clk         (clk),
        .enable      (map_write | ~reset_n[RESET_INPUT]),
        .test_enable (test_enable),
        .gated_clk   (map_clk)
    );

    lpm_clock_gate u_root_gate (
        .clk         (clk),
        .enable      (root_write | ~reset_n[RESET_INPUT]),
        .test_enable (test_enable),
        .gated_clk   (root_clk)
    );

    // Every bank is unowned after reset.
    always_ff @(posedge map_clk) begin
        if (!reset_n[RESET_INPUT]) begin
            map <= '1;
        end else begin
            map <= register_data;
        end
    end

    always_ff @(posedge root_clk) begin
        if (!reset_n[RESET_INPUT]) begin
            root <= '0;
        end else begin
            root <= register_data[12:0];
        end
    end

    // ------------------------------------------------------------------------
    // Stages
    // ------------------------------------------------------------------------

    logic [BANKS-1:0]    stage_request [STAGES];
    logic [BANKS-1:0]    stage_select  [STAGES];
    logic [BANKS-1:0]    stage_write   [STAGES];
    logic [8*STAGES-1:0] stage_row;
    logic [STAGES-1:0]   stage_half;
    logic [2*STAGES-1:0] stage_entry;
    logic [64*BANKS-1:0] bank_data;
    logic [BANKS-1:0]    bank_read_valid;
    logic [WRITERS-1:0]  write_done;
    logic [2*WRITERS-1:0] write_entry;

    for (genvar s = 0; s < STAGES; s++) begin : g_stage
        header_t                       in_header;
        logic [payload_width(s)-1:0]   in_payload;
        header_t                       out_header;
        logic [payload_width(s+1)-1:0] out_payload;

        if (s == 0) begin : g_first
            assign in_header  = entry_header;
            assign in_payload = entry_payload;
        end else begin : g_next
            assign in_header  = g_stage[s-1].out_header;
            assign in_payload = g_stage[s-1].out_payload;
        end

        lpm_stage #(
            .STAGE (s)
        ) u_stage (
            .clk          (clk),
            .reset_n      (reset_n[s]),
            .test_enable  (test_enable),
            .in_header    (in_header),
            .in_payload   (in_payload),
            .map          (map),
            .root         (root),
            .bank_request (stage_request[s]),
            .bank_row     (stage_row[8*s +: 8]),
            .bank_half    (stage_half[s]),
            .bank_write   (stage_write[s]),
            .bank_entry   (stage_entry[2*s +: 2]),
            .bank_select  (stage_select[s]),
            .bank_data    (bank_data),
            .write_done   (write_done[s]),
            .write_entry  (write_entry[2*s +: 2]),
            .out_header   (out_header),
            .out_payload  (out_payload)
        );
    end

    // ------------------------------------------------------------------------
    // Node banks
    // ------------------------------------------------------------------------

    // Channel column of each bank, west to east, as the floorplan places it:
    // banks 0 to 7 in the outer band, 8 and 9 in the western and 10 and 11
    // in the eastern pin-side pair.
    localparam int BANK_COLUMN [BANKS] = '{0, 0, 1, 1, 2, 2, 3, 3, 0, 0, 3, 3};

    for (genvar b = 0; b < BANKS; b++) begin : g_bank
        logic [STAGES-1:0] request;
        logic [STAGES-1:0] write;

        for (genvar s = 0; s < STAGES; s++) begin : g_request
            assign request[s] = stage_request[s][b];
            assign write[s]   = stage_write[s][b];
        end

        lpm_node_bank u_bank (
            .clk           (clk),
            .reset_n       (reset_n[RESET_BANKS]),
            .request       (request),
            .request_row   (stage_row),
            .request_half  (stage_half),
            .request_write (write),
            .request_entry (stage_entry),
            .entry_data    (entry_data[BANK_COLUMN[b]]),
            .read_data     (bank_data[64*b +: 64]),
            .read_valid    (bank_read_valid[b])
        );
    end

    // ------------------------------------------------------------------------
    // Configuration queue
    // ------------------------------------------------------------------------

    lpm_config_queue u_queue (
        .clk           (clk),
        .reset_n       (reset_n[RESET_QUEUE]),
        .test_enable   (test_enable),
        .cfg_valid     (cfg_valid),
        .cfg_table     (cfg_table),
        .cfg_address   (cfg_address),
        .cfg_data      (cfg_data),
        .offer_valid   (offer_valid),
        .offer_entry   (offer_entry),
        .offer_table   (offer_table),
        .offer_address (offer_address),
        .offer_taken   (offer_taken),
        .write_done    (write_done),
        .write_entry   (write_entry),
        .entry_data    (entry_data),
        .cfg_done      (cfg_done)
    );

    // ------------------------------------------------------------------------
    // Result stage
    // ------------------------------------------------------------------------

    logic        result_valid;
    logic [2:0]  result_type;
    logic [13:0] result_tag;
    logic [3:0]  result_status;
    logic [63:0] result_data;

    lpm_result_stage u_result (
        .clk         (clk),
        .reset_n     (reset_n[RESET_RESULT]),
        .test_enable (test_enable),
        .in_header   (g_stage[STAGES-1].out_header),
        .in_payload  (g_stage[STAGES-1].out_payload),
        .entry_data  ('{entry_data[1], entry_data[2]}),
        .write_done  (write_done[STAGES]),
        .write_entry (write_entry[2*STAGES +: 2]),
        .out_valid   (result_valid),
        .out_type    (result_type),
        .out_tag     (result_tag),
        .out_status  (result_status),
        .out_data    (result_data)
    );

    // ------------------------------------------------------------------------
    // Output register
    // ------------------------------------------------------------------------

    logic        rsp_valid;
    logic [2:0]  rsp_type;
    logic [13:0] rsp_tag;
    logic [3:0]  rsp_status;
    logic [63:0] rsp_data;
    logic        output_clk;
    logic        output_live;

    lpm_clock_gate u_output_gate (
        .clk         (clk),
        .enable      (result_valid | rsp_valid | ~reset_n[RESET_OUTPUT]),
        .test_enable (test_enable),
        .gated_clk   (output_clk)
    );

    // An idle slot gives an all-zero response.
    assign output_live = reset_n[RESET_OUTPUT] & result_valid;

    always_ff @(posedge output_clk) begin
        rsp_valid  <= output_live;
        rsp_type   <= {3{output_live}} & result_type;
        rsp_tag    <= {14{output_live}} & result_tag;
        rsp_status <= {4{output_live}} & result_status;
        rsp_data   <= {64{output_live}} & result_data;
    end

    assign rsp = {rsp_valid, rsp_type, rsp_tag, rsp_status, 10'd0, rsp_data};

    // ------------------------------------------------------------------------
    // Assertions
    // ------------------------------------------------------------------------

    // The selects and read flags hold no defined value until a reset has
    // reached them, so the check waits until a reset has been seen. The flag
    // is set by a reset that has passed the whole distribution, four
    // edges deep, so that a gate-level run from a random state does not
    // take a distribution register's own first value for a reset.
    // Synthesis drops the flag and its counter with the check.
    bit          reset_seen  = 1'b0;
    int unsigned reset_edges = 0;

    always @(posedge clk) begin
        if (reset_edges < 4) begin
            reset_edges <= reset_edges + 1;
        end
        if (!reset_n[RESET_BANKS] && reset_edges == 4) begin
            reset_seen <= 1'b1;
        end
    end

    // A stage passes only a bank that was read for it in the previous cycle;
    // with the one-hot bank request check this covers a map change under traffic.
    always @(posedge clk) begin
        if (reset_seen && reset_n[RESET_BANKS]) begin
            for (int s = 0; s < STAGES; s++) begin
                assert ((stage_select[s] & ~bank_read_valid) == '0);
            end
        end
    end

endmodule
