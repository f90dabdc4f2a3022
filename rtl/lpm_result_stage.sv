// ============================================================================
// lpm_result_stage.sv  Best-match finish and result array access
// ============================================================================

module lpm_result_stage
    import lpm_pkg::*;
(
    input  logic                   clk,
    input  logic                   reset_n,
    input  logic                   test_enable,

    // Slot from stage 9
    input  header_t                in_header,
    input  logic [63:0]            in_payload,

    // Queue entries
    input  logic [128*ENTRIES-1:0] entry_data [2],

    // Token completion
    output logic                   write_done,
    output logic [1:0]             write_entry,

    // Result register
    output logic                   out_valid,
    output logic [2:0]             out_type,
    output logic [13:0]            out_tag,
    output logic [3:0]             out_status,
    output logic [63:0]            out_data
);

    // ------------------------------------------------------------------------
    // Clock gate
    // ------------------------------------------------------------------------

    header_t best_header;
    logic    access_valid;
    logic    gate_enable;
    logic    gated_clk;

    assign gate_enable = in_header.valid
                       | (in_header.kind == KIND_TOKEN)
                       | best_header.valid
                       | (best_header.kind == KIND_TOKEN)
                       | access_valid
                       | out_valid
                       | ~reset_n;

    lpm_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (gate_enable),
        .test_enable (test_enable),
        .gated_clk   (gated_clk)
    );

    // ------------------------------------------------------------------------
    // Best-match cycle
    // ------------------------------------------------------------------------

    // Stage 9's internal match is added here. Its flag marks a full 40-bit
    // match whose result index is in the pointer field; that index beats the
    // internal match, but an internal carry still ends the walk first.
    logic        in_lookup;
    logic        full_match;
    logic        partial_hit;
    logic        partial_carry;
    logic [12:0] partial_sum;
    logic        best_found;
    logic [12:0] best_index;

    assign in_lookup                    = in_header.kind == KIND_LOOKUP;
    assign full_match                   = in_lookup & in_header.flag;
    assign partial_hit                  = in_lookup & in_payload[PARTIAL_HIT];
    assign {partial_carry, partial_sum} = {1'b0, in_payload[PARTIAL_BASE_LSB +: 13]} + {10'b0, in_payload[PARTIAL_OFFSET_LSB +: 4]};
    assign best_found                   = full_match | partial_hit | in_payload[BEST_FOUND];

    assign best_index = full_match  ? in_payload[POINTER_LSB +: 13]
                      : partial_hit ? partial_sum
                      :               in_payload[12:0];

    logic [3:0]  best_status_next;
    header_t     best_header_next;
    logic [63:0] best_payload_next;

    assign best_status_next = (partial_hit & partial_carry)                                 ? STATUS_TABLE_ERROR
                            : (in_lookup & ~best_found & (in_header.status == STATUS_OK)) ? STATUS_MISS
                            :                                                               in_header.status;

    assign best_header_next  = {in_header.valid, in_header.request_type, in_header.tag, best_status_next, in_header.kind, in_header.flag};
    assign best_payload_next = in_lookup ? {51'd0, best_index} : in_payload;

    // Best-match register
    logic [63:0] best_payload;

    always_ff @(posedge gated_clk) begin
        if (!reset_n) begin
            best_header  <= '0;
            best_payload <= '0;
        end else begin
            best_header  <= best_header_next;
            best_payload <= best_payload_next;
        end
    end

    // ------------------------------------------------------------------------
    // Access cycle
    // ------------------------------------------------------------------------

    logic        lookup_read;
    logic        word_read;
    logic        word_write;
    logic [1:0]  word_table;
    logic [1:0]  macro;
    logic [7:0]  row;
    logic [3:0]  macro_enable;
    logic [2:0]  slot;

    assign word_table  = best_payload[WORD_TABLE_LSB +: 2];
    assign lookup_read = (best_header.kind == KIND_LOOKUP) & (best_header.status == STATUS_OK);
    assign word_read   = (best_header.kind == KIND_READ) & ~best_header.flag & (word_table == TABLE_RESULT);
    assign word_write  = (best_header.kind == KIND_TOKEN) & (word_table == TABLE_RESULT);

    // A lookup reads {macro, row, slot}; a configuration word gives {macro, row}.
    assign macro = lookup_read ? best_payload[12:11] : best_payload[9:8];
    assign row   = lookup_read ? best_payload[10:3] : best_payload[7:0];
    assign slot  = lookup_read ? best_payload[2:0] : {best_payload[WORD_HALF], 2'b00};

    for (genvar m = 0; m < 4; m++) begin : g_macro_enable
        assign macro_enable[m] = reset_n & (lookup_read | word_read | word_write) & (macro == 2'(m));
    end

    assign write_done  = word_write;
    assign write_entry = best_payload[WORD_ENTRY_LSB +: 2];

    // Write word by channel. Macros 2c and 2c+1 share a pin channel, and each
    // channel selects its own word from the queue entries, so that no write
    // word crosses between the channels. A channel that is not written sees
    // zeros, which its macros ignore. The keep stops synthesis from sharing
    // one select between the channels.
    logic [3:0]   entry_select [2];
    (* keep *) logic [127:0] write_data [2];

    for (genvar c = 0; c < 2; c++) begin : g_write_select
        for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
            assign entry_select[c][e] = word_write & (macro[1] == 1'(c)) & (write_entry == 2'(e));
        end

        always_comb begin
            write_data[c] = '0;
            for (int e = 0; e < ENTRIES; e++) begin
                write_data[c] = write_data[c] | ({128{entry_select[c][e]}} & entry_data[c][128*e +: 128]);
            end
        end
    end

    // Access register
    logic [2:0]  access_type;
    logic [13:0] access_tag;
    logic [3:0]  access_status;
    logic [3:0]  access_low;
    logic [3:0]  access_high;
    logic [1:0]  access_slot;
    logic        access_lookup;
    logic        access_word;
    logic        access_carry;
    logic [63:0] access_payload;

    always_ff @(posedge gated_clk) begin
        if (!reset_n) begin
            access_valid   <= 1'b0;
            access_type    <= '0;
            access_tag     <= '0;
            access_status  <= '0;
            access_low     <= '0;
            access_high    <= '0;
            access_slot    <= '0;
            access_lookup  <= 1'b0;
            access_word    <= 1'b0;
            access_carry   <= 1'b0;
            access_payload <= '0;
        end else begin
            access_valid   <= best_header.valid;
            access_type    <= best_header.request_type;
            access_tag     <= best_header.tag;
            access_status  <= best_header.status;
            access_low     <= macro_enable & {4{~word_write & ~slot[2]}};
            access_high    <= macro_enable & {4{~word_write & slot[2]}};
            access_slot    <= slot[1:0];
            access_lookup  <= lookup_read;
            access_word    <= word_read;
            access_carry   <= (best_header.kind == KIND_READ) & best_header.flag;
            access_payload <= best_payload;
        end
    end

    // ------------------------------------------------------------------------
    // Result macros
    // ------------------------------------------------------------------------

    logic [127:0] macro_word [4];

    for (genvar m = 0; m < 4; m++) begin : g_macro
        lpm_sram_256x128 u_sram (
            .clk          (clk),
            .enable       (macro_enable[m]),
            .write_enable (word_write),
            .address      (row),
            .write_data   (write_data[m / 2]),
            .read_data    (macro_word[m])
        );
    end

    // ------------------------------------------------------------------------
    // Read cycle
    // ------------------------------------------------------------------------

    // Only the macro that was read passes, since the others' outputs are
    // unknown. The reset is folded into the selects, as in the stages. The
    // half is selected at each macro by registered flags, as at the node
    // banks, and the two macros of a channel are joined there, so that 64
    // wires a channel reach the result register instead of 256. The keep
    // holds that grouping, which synthesis would otherwise mix.
    logic [3:0]  read_low;
    logic [3:0]  read_high;
    (* keep *) logic [63:0] channel_word [2];
    logic [63:0] half_word;
    logic [15:0] next_hop;
    logic [63:0] data_next;

    assign read_low  = access_low & {4{reset_n}};
    assign read_high = access_high & {4{reset_n}};

    for (genvar c = 0; c < 2; c++) begin : g_channel
        assign channel_word[c] = ({64{read_low[2*c]}}    & macro_word[2*c][63:0])
                               | ({64{read_high[2*c]}}   & macro_word[2*c][127:64])
                               | ({64{read_low[2*c+1]}}  & macro_word[2*c+1][63:0])
                               | ({64{read_high[2*c+1]}} & macro_word[2*c+1][127:64]);
    end

    assign half_word = channel_word[0] | channel_word[1];
    assign next_hop  = half_word[16*access_slot +: 16];

    assign data_next = ({64{access_lookup & reset_n}} & {48'd0, next_hop})
                     | ({64{access_word & reset_n}} & half_word)
                     | ({64{access_carry & reset_n}} & access_payload);

    // Result register
    always_ff @(posedge gated_clk) begin
        if (!reset_n) begin
            out_valid  <= 1'b0;
            out_type   <= '0;
            out_tag    <= '0;
            out_status <= '0;
        end else begin
            out_valid  <= access_valid;
            out_type   <= access_type;
            out_tag    <= access_tag;
            out_status <= access_status;
        end
    end

    // The data register has its reset in data_next (see read_low).
    always_ff @(posedge gated_clk) begin
        out_data <= data_next;
    end

    // ------------------------------------------------------------------------
    // Assertions
    // ------------------------------------------------------------------------

    // Inputs and state hold no defined value until a reset has reached
    // them, so the checks wait until a reset has been seen. The flag is
    // set by a reset that has passed the whole distribution,
    // four edges deep, so that a gate-level run from a random state does
    // not take a distribution register's own first value for a reset.
    // Synthesis drops the flag and its counter with the checks.
    bit          reset_seen  = 1'b0;
    int unsigned reset_edges = 0;

    always @(posedge clk) begin
        if (reset_edges < 4) begin
            reset_edges <= reset_edges + 1;
        end
        if (!reset_n && reset_edges == 4) begin
            reset_seen <= 1'b1;
        end
    end

    // Every token other than a result write has finished in the stages.
    always @(posedge clk) begin
        if (reset_n && reset_seen) begin
            assert (!((in_header.kind == KIND_TOKEN) & (in_payload[WORD_TABLE_LSB +: 2] != TABLE_RESULT)));
        end
    end

endmodule
