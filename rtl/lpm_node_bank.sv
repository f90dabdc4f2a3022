// ============================================================================
// lpm_node_bank.sv  Node memory bank with request select
// ============================================================================

module lpm_node_bank
    import lpm_pkg::*;
(
    input  logic                   clk,
    input  logic                   reset_n,

    // Requests of the stages for this bank
    input  logic [STAGES-1:0]      request,
    input  logic [8*STAGES-1:0]    request_row,
    input  logic [STAGES-1:0]      request_half,
    input  logic [STAGES-1:0]      request_write,
    input  logic [2*STAGES-1:0]    request_entry,

    // Queue entries
    input  logic [128*ENTRIES-1:0] entry_data,

    // Half-selected read data
    output logic [63:0]            read_data,
    output logic                   read_valid
);

    // ------------------------------------------------------------------------
    // Request select
    // ------------------------------------------------------------------------

    // At most one stage requests a bank in a cycle, so an AND-OR selects the
    // requester's row, half and write.
    logic         enable;
    logic         write_enable;
    logic [7:0]   row;
    logic         half;
    logic [1:0]   entry;
    logic [127:0] write_data;

    always_comb begin
        row   = '0;
        half  = 1'b0;
        entry = '0;
        for (int s = 0; s < STAGES; s++) begin
            row   = row | ({8{request[s]}} & request_row[8*s +: 8]);
            half  = half | (request[s] & request_half[s]);
            entry = entry | ({2{request_write[s]}} & request_entry[2*s +: 2]);
        end
    end

    assign enable       = |request;
    assign write_enable = |request_write;
    assign write_data   = entry_data[128*entry +: 128];

    // ------------------------------------------------------------------------
    // Macro
    // ------------------------------------------------------------------------

    logic [127:0] word;

    lpm_sram_256x128 u_sram (
        .clk          (clk),
        .enable       (enable),
        .write_enable (write_enable),
        .address      (row),
        .write_data   (write_data),
        .read_data    (word)
    );

    // ------------------------------------------------------------------------
    // Half select
    // ------------------------------------------------------------------------

    // The macro's output is unknown after a cycle without a read, so both
    // halves are gated by registered read flags.
    logic read_low;
    logic read_high;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            read_low  <= 1'b0;
            read_high <= 1'b0;
        end else begin
            read_low  <= enable & ~write_enable & ~half;
            read_high <= enable & ~write_enable & half;
        end
    end

    assign read_data  = ({64{read_low}} & word[63:0]) | ({64{read_high}} & word[127:64]);
    assign read_valid = read_low | read_high;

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
            assert ((request & (request - 1'b1)) == '0);
            assert ((request_write & ~request) == '0);
        end
    end

endmodule
