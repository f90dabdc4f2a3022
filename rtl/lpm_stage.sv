// ============================================================================
// lpm_stage.sv  Tree-bitmap lookup stage with bank request
// ============================================================================

module lpm_stage
    import lpm_pkg::*;
#(
    parameter int STAGE = 0
) (
    input  logic                              clk,
    input  logic                              reset_n,
    input  logic                              test_enable,

    // Slot from the pointer register
    input  header_t                           in_header,
    input  logic [payload_width(STAGE)-1:0]   in_payload,

    // Configuration registers
    input  logic [4*BANKS-1:0]                map,
    /* verilator lint_off UNUSEDSIGNAL */
    // Only stage 0 answers register reads, so the other stages leave it open.
    input  logic [12:0]                       root,
    /* verilator lint_on UNUSEDSIGNAL */

    // Bank access
    output logic [BANKS-1:0]                  bank_request,
    output logic [7:0]                        bank_row,
    output logic                              bank_half,
    output logic [BANKS-1:0]                  bank_write,
    output logic [1:0]                        bank_entry,
    output logic [BANKS-1:0]                  bank_select,
    input  logic [64*BANKS-1:0]               bank_data,

    // Token completion
    output logic                              write_done,
    output logic [1:0]                        write_entry,

    // Slot to the next pointer register
    output header_t                           out_header,
    output logic [payload_width(STAGE+1)-1:0] out_payload
);

    localparam int KEY_IN    = key_width(STAGE);
    localparam int KEY_OUT   = key_width(STAGE + 1);
    localparam int WIDTH_OUT = payload_width(STAGE + 1);

    // ------------------------------------------------------------------------
    // Clock gate
    // ------------------------------------------------------------------------

    header_t access_header;
    header_t node_header;
    logic    gate_enable;
    logic    gated_clk;

    assign gate_enable = in_header.valid
                       | (in_header.kind == KIND_TOKEN)
                       | access_header.valid
                       | (access_header.kind == KIND_TOKEN)
                       | node_header.valid
                       | (node_header.kind == KIND_TOKEN)
                       | out_header.valid
                       | (out_header.kind == KIND_TOKEN)
                       | ~reset_n;

    lpm_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (gate_enable),
        .test_enable (test_enable),
        .gated_clk   (gated_clk)
    );

    // ------------------------------------------------------------------------
    // Address cycle
    // ------------------------------------------------------------------------

    logic             in_lookup;
    logic             in_read;
    logic             in_token;
    logic             walking;
    logic [1:0]       word_table;
    logic             word_pending;
    logic [12:0]      target;
    logic [BANKS-1:0] target_hit;
    logic [BANKS-1:0] word_hit;
    logic [BANKS-1:0] owned;
    logic [BANKS-1:0] reachable;
    logic             lookup_granted;
    logic             word_granted;

    assign in_lookup    = in_header.kind == KIND_LOOKUP;
    assign in_read      = in_header.kind == KIND_READ;
    assign in_token     = in_header.kind == KIND_TOKEN;
    assign walking      = in_lookup & in_header.flag;
    assign word_table   = in_payload[WORD_TABLE_LSB +: 2];
    assign word_pending = (in_read & ~in_header.flag) | in_token;

    // Target pointer {bank, row, half}
    assign target = in_lookup ? in_payload[POINTER_LSB +: 13] : {in_payload[11:0], in_payload[WORD_HALF]};

    // Ownership from one sample of the map
    for (genvar b = 0; b < BANKS; b++) begin : g_owner
        assign target_hit[b] = target[12:9] == 4'(b);
        assign word_hit[b]   = in_payload[11:8] == 4'(b);
        assign owned[b]      = map[4*b +: 4] == 4'(STAGE);
    end

    // Stage 0 also serves the banks that no stage owns.
    if (STAGE == 0) begin : g_entry_reach
        for (genvar b = 0; b < BANKS; b++) begin : g_bank
            assign reachable[b] = owned[b] | (map[4*b +: 4] >= 4'(UNOWNED));
        end
    end else begin : g_owned_reach
        assign reachable = owned;
    end

    assign lookup_granted = |(target_hit & owned);
    assign word_granted   = |(target_hit & reachable);

    // Bank request
    logic word_node;
    logic read_here;
    logic token_here;
    logic register_read_here;
    logic register_token_here;

    assign word_node  = word_pending & (word_table == TABLE_NODE);
    assign read_here  = word_node & in_read & word_granted;
    assign token_here = word_node & in_token & word_granted;

    assign bank_request = {BANKS{reset_n}} & target_hit & (({BANKS{walking}} & owned) | ({BANKS{word_node}} & reachable));
    assign bank_row     = target[8:1];
    assign bank_half    = target[0];

    // The write request decodes the token's own address, so that the bank's
    // write-data select does not wait for the lookup pointer.
    assign bank_write   = {BANKS{reset_n & in_token & (word_table == TABLE_NODE)}} & word_hit & reachable;
    assign bank_entry   = in_payload[WORD_ENTRY_LSB +: 2];

    // Registers are read and written in stage 0's access cycle.
    if (STAGE == 0) begin : g_register_access
        assign register_read_here  = word_pending & in_read & (word_table == TABLE_REGISTER);
        assign register_token_here = word_pending & in_token & (word_table == TABLE_REGISTER);
    end else begin : g_no_register_access
        assign register_read_here  = 1'b0;
        assign register_token_here = 1'b0;
    end

    assign write_done  = token_here | register_token_here;
    assign write_entry = in_payload[WORD_ENTRY_LSB +: 2];

    // Internal match of the previous stage, finished here
    logic        partial_hit;
    logic        partial_carry;
    logic [12:0] partial_sum;
    logic [13:0] best_next;
    logic        internal_error;

    assign partial_hit                  = in_lookup & in_payload[PARTIAL_HIT];
    assign {partial_carry, partial_sum} = {1'b0, in_payload[PARTIAL_BASE_LSB +: 13]} + {10'b0, in_payload[PARTIAL_OFFSET_LSB +: 4]};
    assign best_next                    = partial_hit ? {1'b1, partial_sum} : in_payload[13:0];
    assign internal_error               = partial_hit & partial_carry;

    // Access register inputs
    logic [3:0]       access_status_next;
    logic [1:0]       access_kind_next;
    logic             access_flag_next;
    header_t          access_header_next;
    logic [63:0]      access_payload_next;
    logic [BANKS-1:0] access_select_next;
    logic             access_carry_next;

    assign access_status_next  = ((walking & ~lookup_granted) | internal_error) ? STATUS_TABLE_ERROR : in_header.status;
    assign access_kind_next    = (token_here | register_token_here) ? KIND_PASS : in_header.kind;
    assign access_flag_next    = (walking & lookup_granted & ~internal_error)
                               | (in_read & (in_header.flag | read_here | register_read_here));
    assign access_header_next  = {in_header.valid, in_header.request_type, in_header.tag, access_status_next, access_kind_next, access_flag_next};
    assign access_payload_next = in_lookup ? 64'({in_payload[KEY_LSB +: KEY_IN], best_next}) : in_payload[63:0];
    assign access_select_next = bank_request & {BANKS{~in_token}};
    assign access_carry_next  = (in_read | in_token) & ~read_here & ~token_here & ~register_read_here & ~register_token_here;

    // Access register
    logic [63:0]      access_payload;
    logic [BANKS-1:0] access_select;
    logic             access_carry;

    always_ff @(posedge gated_clk) begin
        if (!reset_n) begin
            access_header  <= '0;
            access_payload <= '0;
            access_select  <= '0;
            access_carry   <= 1'b0;
        end else begin
            access_header  <= access_header_next;
            access_payload <= access_payload_next;
            access_select  <= access_select_next;
            access_carry   <= access_carry_next;
        end
    end

    assign bank_select = access_select;

    // ------------------------------------------------------------------------
    // Read cycle
    // ------------------------------------------------------------------------

    // The reset is folded into the select terms, which settle long before the
    // bank outputs, so that the node register adds no gate after the mux.
    logic [BANKS-1:0] select_live;
    logic             carry_live;
    logic [63:0]      register_word;
    logic [63:0]      node_word_next;

    assign select_live = access_select & {BANKS{reset_n}};
    assign carry_live  = access_carry & reset_n;

    // Register read data of stage 0. The registers are sampled one cycle
    // after the access cycle, which returns the same word because registers
    // change only in stage 0's access cycle and this slot wrote none.
    if (STAGE == 0) begin : g_register_read
        logic read_map;
        logic read_root;
        logic read_map_next;
        logic read_root_next;

        assign read_map_next  = register_read_here & (in_payload[11:0] == 12'd0) & ~in_payload[WORD_HALF];
        assign read_root_next = register_read_here & (in_payload[11:0] == 12'd1) & ~in_payload[WORD_HALF];

        always_ff @(posedge gated_clk) begin
            if (!reset_n) begin
                read_map  <= 1'b0;
                read_root <= 1'b0;
            end else begin
                read_map  <= read_map_next;
                read_root <= read_root_next;
            end
        end

        assign register_word = ({64{read_map & reset_n}} & {16'd0, map})
                             | ({64{read_root & reset_n}} & {51'd0, root});
    end else begin : g_no_register_read
        assign register_word = '0;
    end

    // 12:1 return mux
    always_comb begin
        node_word_next = register_word | ({64{carry_live}} & access_payload);
        for (int b = 0; b < BANKS; b++) begin
            node_word_next = node_word_next | ({64{select_live[b]}} & bank_data[64*b +: 64]);
        end
    end

    // Mask of the nibble, built ahead of the child-address cycle. Bit i is
    // set when the nibble is above i; every decode of the nibble below is
    // taken from this mask.
    logic [3:0]  nibble;
    logic [14:0] below_next;

    assign nibble = access_payload[ADDRESS_KEY_LSB + KEY_OUT +: 4];

    for (genvar i = 0; i < 15; i++) begin : g_below
        assign below_next[i] = nibble > 4'(i);
    end

    // Node register
    logic [63:0] node_word;
    logic [14:0] below;
    logic [13:0] node_best;

    always_ff @(posedge gated_clk) begin
        if (!reset_n) begin
            node_header <= '0;
            below       <= '0;
            node_best   <= '0;
        end else begin
            node_header <= access_header;
            below       <= below_next;
            node_best   <= access_payload[13:0];
        end
    end

    // The word register has its reset in node_word_next (see select_live).
    always_ff @(posedge gated_clk) begin
        node_word <= node_word_next;
    end

    // ------------------------------------------------------------------------
    // Child-address cycle
    // ------------------------------------------------------------------------

    logic [14:0] internal_bitmap;
    logic [15:0] external_bitmap;
    logic [12:0] child_base;
    logic [12:0] result_base;
    logic        parity_good;
    logic        node_walking;

    assign internal_bitmap = node_word[14:0];
    assign external_bitmap = node_word[30:15];
    assign child_base      = node_word[43:31];
    assign result_base     = node_word[56:44];
    assign parity_good     = ^node_word;
    assign node_walking    = (node_header.kind == KIND_LOOKUP) & node_header.flag;

    // Nibble decode
    logic [15:0] nibble_equal;
    logic [7:0]  pair_equal;
    logic [3:0]  quad_equal;

    assign nibble_equal[0]  = ~below[0];
    assign nibble_equal[15] = below[14];
    for (genvar i = 1; i < 15; i++) begin : g_nibble_equal
        assign nibble_equal[i] = below[i-1] & ~below[i];
    end

    for (genvar j = 0; j < 8; j++) begin : g_pair_equal
        assign pair_equal[j] = nibble_equal[2*j] | nibble_equal[2*j+1];
    end

    for (genvar k = 0; k < 4; k++) begin : g_quad_equal
        assign quad_equal[k] = pair_equal[2*k] | pair_equal[2*k+1];
    end

    // External bitmap: the masked count and the low child-base bits form one
    // sum, and its carry selects the upper bits.
    logic        external_hit;
    logic [3:0]  external_count;
    logic [4:0]  low_sum;
    logic [8:0]  upper_plus;
    logic        child_carry;
    logic [12:0] child_pointer;

    assign external_hit   = |(external_bitmap & nibble_equal);
    assign external_count = count_ones(external_bitmap[14:0] & below);
    assign low_sum        = {1'b0, external_count} + {1'b0, child_base[3:0]};
    assign upper_plus     = child_base[12:4] + 9'd1;
    assign child_pointer  = {low_sum[4] ? upper_plus : child_base[12:4], low_sum[3:0]};
    assign child_carry    = low_sum[4] & (&child_base[12:4]);

    // Internal bitmap: the counts below the three candidates of lengths 3,
    // 2 and 1 are built side by side and the longest hit picks one.
    logic       hit_length3;
    logic       hit_length2;
    logic       hit_length1;
    logic       hit_length0;
    logic [3:0] count_length3;
    logic [2:0] count_length2;
    logic [1:0] count_length1;
    logic [3:0] internal_count;
    logic       internal_hit;
    logic [6:0] above_length3;
    logic [2:0] above_length2;

    assign hit_length3 = |(internal_bitmap[14:7] & pair_equal);
    assign hit_length2 = |(internal_bitmap[6:3] & quad_equal);
    assign hit_length1 = below[7] ? internal_bitmap[2] : internal_bitmap[1];
    assign hit_length0 = internal_bitmap[0];

    for (genvar i = 0; i < 7; i++) begin : g_above_length3
        assign above_length3[i] = internal_bitmap[7+i] & below[2*i+1];
    end

    for (genvar i = 0; i < 3; i++) begin : g_above_length2
        assign above_length2[i] = internal_bitmap[3+i] & below[4*i+3];
    end

    assign count_length3 = count_ones({1'b0, above_length3, internal_bitmap[6:0]});
    assign count_length2 = 3'(count_ones({9'd0, above_length2, internal_bitmap[2:0]}));
    assign count_length1 = {1'b0, internal_bitmap[0]} + {1'b0, internal_bitmap[1] & below[7]};

    always_comb begin
        if (hit_length3) begin
            internal_count = count_length3;
        end else if (hit_length2) begin
            internal_count = {1'b0, count_length2};
        end else if (hit_length1) begin
            internal_count = {2'b0, count_length1};
        end else begin
            internal_count = 4'd0;
        end
    end

    assign internal_hit = hit_length3 | hit_length2 | hit_length1 | hit_length0;

    // Pointer register inputs
    logic [3:0]           out_status_next;
    logic                 out_flag_next;
    header_t              out_header_next;
    logic [WIDTH_OUT-1:0] lookup_payload;
    logic [44:0]          lookup_fields;

    // Parity comes before the external bitmap.
    assign out_status_next = (node_walking & ~parity_good)                ? STATUS_PARITY_ERROR
                           : (node_walking & external_hit & child_carry) ? STATUS_TABLE_ERROR
                           :                                                node_header.status;
    assign out_flag_next     = (node_header.kind == KIND_LOOKUP) ? (node_walking & parity_good & external_hit & ~child_carry) : node_header.flag;
    assign out_header_next = {node_header.valid, node_header.request_type, node_header.tag, out_status_next, node_header.kind, out_flag_next};
    assign lookup_fields = {result_base, internal_count, node_walking & parity_good & internal_hit, child_pointer, node_best};

    // Key nibbles still to walk
    if (KEY_OUT > 0) begin : g_key
        logic [KEY_OUT-1:0] node_key;

        always_ff @(posedge gated_clk) begin
            if (!reset_n) begin
                node_key <= '0;
            end else begin
                node_key <= access_payload[ADDRESS_KEY_LSB +: KEY_OUT];
            end
        end

        assign lookup_payload = WIDTH_OUT'({node_key, lookup_fields});
    end else begin : g_no_key
        assign lookup_payload = WIDTH_OUT'(lookup_fields);
    end

    // Pointer register of the next stage
    always_ff @(posedge gated_clk) begin
        if (!reset_n) begin
            out_header  <= '0;
            out_payload <= '0;
        end else begin
            out_header  <= out_header_next;
            if (node_header.kind == KIND_LOOKUP) begin
                out_payload <= lookup_payload;
            end else begin
                out_payload <= WIDTH_OUT'(node_word);
            end
        end
    end

    // ------------------------------------------------------------------------
    // Functions
    // ------------------------------------------------------------------------

    function automatic logic [3:0] count_ones(logic [14:0] bits);
        logic [3:0] count;
        count = '0;
        for (int i = 0; i < 15; i++) begin
            count = count + {3'b0, bits[i]};
        end
        return count;
    endfunction

endmodule
