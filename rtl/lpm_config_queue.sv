// ============================================================================
// lpm_config_queue.sv  Four-entry table write queue with credits
// ============================================================================

module lpm_config_queue
    import lpm_pkg::*;
(
    input  logic                   clk,
    input  logic                   reset_n,
    input  logic                   test_enable,

    // Broadcast write
    input  logic                   cfg_valid,
    input  logic [1:0]             cfg_table,
    input  logic [11:0]            cfg_address,
    input  logic [127:0]           cfg_data,

    // Token offered to the slot in the input register
    output logic                   offer_valid,
    output logic [1:0]             offer_entry,
    output logic [1:0]             offer_table,
    output logic [11:0]            offer_address,
    input  logic                   offer_taken,

    // Writes done by the stages and the result stage
    input  logic [WRITERS-1:0]     write_done,
    input  logic [2*WRITERS-1:0]   write_entry,

    // Entry words for the memories and registers, one copy a column
    output logic [128*ENTRIES-1:0] entry_data [COLUMNS],

    // Credit return
    output logic                   cfg_done
);

    // ------------------------------------------------------------------------
    // Pointers
    // ------------------------------------------------------------------------

    // Each pointer has a wrap bit, so that four entries in use differ from none.
    logic [2:0] head;
    logic [2:0] inject;
    logic [2:0] tail;
    logic [2:0] inject_next;
    logic [2:0] tail_next;
    logic [3:0] complete;
    logic       retire;
    logic       full;

    assign full        = (tail[1:0] == head[1:0]) & (tail[2] != head[2]);
    assign retire      = (head != tail) & complete[head[1:0]];
    assign inject_next = inject + {2'b0, offer_taken};
    assign tail_next   = tail + {2'b0, cfg_valid};

    // ------------------------------------------------------------------------
    // Completion
    // ------------------------------------------------------------------------

    // The writers' done flags are registered beside the queue, since they
    // come from stages all along the logic band. An entry then completes one
    // cycle after its write, which only delays its credit by that cycle.
    logic [WRITERS-1:0]   done_seen;
    logic [2*WRITERS-1:0] done_entry;
    logic [3:0]           done_set;
    logic [3:0]           retire_clear;
    logic [3:0]           complete_next;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            done_seen  <= '0;
            done_entry <= '0;
        end else begin
            done_seen  <= write_done;
            done_entry <= write_entry;
        end
    end

    always_comb begin
        done_set = '0;
        for (int w = 0; w < WRITERS; w++) begin
            for (int e = 0; e < ENTRIES; e++) begin
                done_set[e] = done_set[e] | (done_seen[w] & (done_entry[2*w +: 2] == 2'(e)));
            end
        end
    end

    for (genvar e = 0; e < ENTRIES; e++) begin : g_complete
        assign retire_clear[e]  = retire & (head[1:0] == 2'(e));
        assign complete_next[e] = (complete[e] & ~retire_clear[e]) | done_set[e];
    end

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            head     <= '0;
            inject   <= '0;
            tail     <= '0;
            complete <= '0;
            cfg_done <= 1'b0;
        end else begin
            head     <= head + {2'b0, retire};
            inject   <= inject_next;
            tail     <= tail_next;
            complete <= complete_next;
            cfg_done <= retire;
        end
    end

    // ------------------------------------------------------------------------
    // Entries
    // ------------------------------------------------------------------------

    // The free entry at the tail takes the broadcast on every edge, so a
    // write is in it from the edge at which cfg_valid is sampled. Its clock
    // gates are thus enabled from the pointer registers alone, because
    // cfg_valid arrives late in the cycle and a gate's clock is early. A
    // free entry is never read, so what it takes before its write is unused.
    logic [1:0]  entry_table   [ENTRIES];
    logic [11:0] entry_address [ENTRIES];

    for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
        logic         capture;
        logic         gated_clk;
        logic [1:0]   table_code;
        logic [11:0]  address;

        assign capture = ~full & (tail[1:0] == 2'(e));

        lpm_clock_gate u_clock_gate (
            .clk         (clk),
            .enable      (capture | ~reset_n),
            .test_enable (test_enable),
            .gated_clk   (gated_clk)
        );

        always_ff @(posedge gated_clk) begin
            if (!reset_n) begin
                table_code <= '0;
                address    <= '0;
            end else begin
                table_code <= cfg_table;
                address    <= cfg_address;
            end
        end

        assign entry_table[e]   = table_code;
        assign entry_address[e] = address;

        // The entry word is held once for each channel column, beside the
        // macros that it writes, so that only the broadcast word runs along
        // the logic band. A single copy sent all four entries, 512 wires,
        // across every macro band. Each copy has its own clock gate.
        //
        // The copies have no reset. Its gate would stand on every broadcast
        // bit's way to 16 registers, on a path that the 400 ps input budget
        // leaves short, and a free entry is never read.
        for (genvar c = 0; c < COLUMNS; c++) begin : g_copy
            logic         copy_clk;
            logic [127:0] data;

            lpm_clock_gate u_clock_gate (
                .clk         (clk),
                .enable      (capture),
                .test_enable (test_enable),
                .gated_clk   (copy_clk)
            );

            always_ff @(posedge copy_clk) begin
                data <= cfg_data;
            end

            assign entry_data[c][128*e +: 128] = data;
        end
    end

    // ------------------------------------------------------------------------
    // Token offer
    // ------------------------------------------------------------------------

    // The offer is registered for the next slot. An entry loaded on an edge
    // is offered to the slot taken on that edge, so its fields then come
    // straight from the broadcast.
    logic loading_offer;

    assign loading_offer = inject_next == tail;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            offer_valid   <= 1'b0;
            offer_entry   <= '0;
            offer_table   <= '0;
            offer_address <= '0;
        end else begin
            offer_valid   <= inject_next != tail_next;
            offer_entry   <= inject_next[1:0];
            offer_table   <= loading_offer ? cfg_table : entry_table[inject_next[1:0]];
            offer_address <= loading_offer ? cfg_address : entry_address[inject_next[1:0]];
        end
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

    always @(posedge clk) begin
        if (reset_n && reset_seen) begin
            assert (!(cfg_valid & full));
            assert (!(offer_taken & ~offer_valid));
        end
    end

endmodule
