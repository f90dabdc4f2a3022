// ============================================================================
// lpm_pkg.sv  Codes and slot field positions of the partition
// ============================================================================

package lpm_pkg;

    // ------------------------------------------------------------------------
    // Request types and status codes
    // ------------------------------------------------------------------------

    localparam logic [2:0] TYPE_LOOKUP         = 3'd0;
    localparam logic [2:0] TYPE_CFG_READ       = 3'd3;

    localparam logic [3:0] STATUS_OK           = 4'd0;
    localparam logic [3:0] STATUS_MISS         = 4'd1;
    localparam logic [3:0] STATUS_PARITY_ERROR = 4'd2;
    localparam logic [3:0] STATUS_TABLE_ERROR  = 4'd3;

    // ------------------------------------------------------------------------
    // Tables and slot kinds
    // ------------------------------------------------------------------------

    localparam logic [1:0] TABLE_NODE          = 2'd0;
    localparam logic [1:0] TABLE_RESULT        = 2'd1;
    localparam logic [1:0] TABLE_REGISTER      = 2'd2;

    localparam logic [1:0] KIND_PASS           = 2'd0;
    localparam logic [1:0] KIND_LOOKUP         = 2'd1;
    localparam logic [1:0] KIND_READ           = 2'd2;
    localparam logic [1:0] KIND_TOKEN          = 2'd3;

    // ------------------------------------------------------------------------
    // Sizes
    // ------------------------------------------------------------------------

    localparam int STAGES                      = 10;
    localparam int BANKS                       = 12;
    localparam int ENTRIES                     = 4;
    localparam int COLUMNS                     = 4;
    localparam int WRITERS                     = STAGES + 1;
    localparam int UNOWNED                     = 10;

    // ------------------------------------------------------------------------
    // Payload fields
    // ------------------------------------------------------------------------

    // A lookup carries these fields between stages. A read or a token uses
    // the low 64 bits as one configuration word instead (see WORD_*).
    localparam int BEST_FOUND                  = 13;
    localparam int POINTER_LSB                 = 14;
    localparam int PARTIAL_HIT                 = 27;
    localparam int PARTIAL_OFFSET_LSB          = 28;
    localparam int PARTIAL_BASE_LSB            = 32;
    localparam int KEY_LSB                     = 45;

    // In the address register the key follows the best match directly.
    localparam int ADDRESS_KEY_LSB             = 14;

    // Configuration word of a read or a token, before a read returns data
    localparam int WORD_TABLE_LSB              = 12;
    localparam int WORD_HALF                   = 14;
    localparam int WORD_ENTRY_LSB              = 15;

    // ------------------------------------------------------------------------
    // Slot header
    // ------------------------------------------------------------------------

    // Every slot carries its response fields, its kind and one flag. The flag
    // means walking for a lookup and data present for a read.
    typedef struct packed {
        logic        valid;
        logic [2:0]  request_type;
        logic [13:0] tag;
        logic [3:0]  status;
        logic [1:0]  kind;
        logic        flag;
    } header_t;

    // ------------------------------------------------------------------------
    // Widths by stage
    // ------------------------------------------------------------------------

    // Key bits still to walk when a slot enters stage s (nibbles s to 9)
    function automatic int key_width(int stage);
        return 40 - 4 * stage;
    endfunction

    // Payload entering stage s; stage 10 is the result stage
    function automatic int payload_width(int stage);
        return (KEY_LSB + key_width(stage) > 64) ? KEY_LSB + key_width(stage) : 64;
    endfunction

endpackage
