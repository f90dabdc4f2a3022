// ============================================================================
// lpm_config_decoder.sv  Configuration beat decoder and write credits
// ============================================================================

module lpm_config_decoder #(
  parameter int PIPES = 8
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             request_valid,
  input  logic [2:0]       request_type,
  input  logic [77:0]      request_payload,
  input  logic [PIPES-1:0] credit_return,
  output logic [3:0]       verdict,
  output logic             write_beat,
  output logic             write_valid,
  output logic [1:0]       write_table,
  output logic [11:0]      write_address,
  output logic [127:0]     write_data
);

  localparam logic [2:0] TYPE_LOOKUP    = 3'd0;
  localparam logic [2:0] TYPE_CFG_DATA  = 3'd1;
  localparam logic [2:0] TYPE_CFG_WRITE = 3'd2;
  localparam logic [2:0] TYPE_CFG_READ  = 3'd3;

  localparam logic [1:0] TABLE_NODE     = 2'd0;
  localparam logic [1:0] TABLE_RESULT   = 2'd1;
  localparam logic [1:0] TABLE_REGISTER = 2'd2;

  localparam logic [3:0] STATUS_OK       = 4'd0;
  localparam logic [3:0] STATUS_BUSY     = 4'd4;
  localparam logic [3:0] STATUS_REJECTED = 4'd5;

  localparam logic [3:0] CREDITS_AT_RESET  = 4'b1111;
  localparam logic [5:0] READ_QUIET_CYCLES = 6'd36;

  // --------------------------------------------------------------------------
  // Beat fields
  // --------------------------------------------------------------------------

  logic [1:0]  beat_table;
  logic [11:0] beat_address;
  logic [63:0] beat_data;

  assign beat_table   = request_payload[77:76];
  assign beat_address = request_payload[75:64];
  assign beat_data    = request_payload[63:0];

  logic data_beat;
  logic read_beat;

  assign data_beat  = request_valid && (request_type == TYPE_CFG_DATA);
  assign write_beat = request_valid && (request_type == TYPE_CFG_WRITE);
  assign read_beat  = request_valid && (request_type == TYPE_CFG_READ);

  // --------------------------------------------------------------------------
  // Missing addresses
  // --------------------------------------------------------------------------
  // Node banks 12 to 15, result words above 1023, registers above 1 and
  // table 3 do not exist.

  logic address_missing;
  logic map_address;

  always_comb begin
    case (beat_table)
      TABLE_NODE:     address_missing = (beat_address[11:10] == 2'b11);
      TABLE_RESULT:   address_missing = (beat_address[11:10] != 2'b00);
      TABLE_REGISTER: address_missing = (beat_address[11:1] != 11'd0);
      default:        address_missing = 1'b1;
    endcase
  end

  assign map_address = (beat_table == TABLE_REGISTER) && (beat_address == 12'd0);

  // --------------------------------------------------------------------------
  // Data flag and low half
  // --------------------------------------------------------------------------

  logic        data_flag_q;
  logic [63:0] data_low_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      data_flag_q <= 1'b0;
    end
    else if (data_beat) begin
      data_flag_q <= 1'b1;
    end
    else if (write_beat) begin
      data_flag_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      data_low_q <= '0;
    end
    else if (data_beat) begin
      data_low_q <= beat_data;
    end
  end

  // --------------------------------------------------------------------------
  // Credit and read state
  // --------------------------------------------------------------------------
  // Each partition's credits are a thermometer code filled from bit 0, so
  // that the empty and full tests read one flop each.

  logic [PIPES-1:0][3:0] credit_q;
  logic [5:0]            read_quiet_q;
  logic                  credit_empty;
  logic                  credit_out;

  always_comb begin
    credit_empty = 1'b0;
    credit_out   = 1'b0;
    for (int p = 0; p < PIPES; p++) begin
      credit_empty = credit_empty || !credit_q[p][0];
      credit_out   = credit_out || !credit_q[p][3];
    end
  end

  // --------------------------------------------------------------------------
  // Verdict
  // --------------------------------------------------------------------------
  // REJECTED takes precedence over BUSY. A map write waits until no write
  // token or read is in flight, so that none of them meets a change of
  // owner on its way through a partition.

  logic write_rejected;
  logic write_busy;
  logic write_taken;
  logic read_taken;

  assign write_rejected = !data_flag_q || address_missing;
  assign write_busy     = credit_empty || (map_address && (credit_out || (read_quiet_q != 6'd0)));
  assign write_taken    = write_beat && !write_rejected && !write_busy;
  assign read_taken     = read_beat && !address_missing;

  always_comb begin
    case (request_type)
      TYPE_LOOKUP,
      TYPE_CFG_DATA:  verdict = STATUS_OK;
      TYPE_CFG_WRITE: verdict = write_rejected ? STATUS_REJECTED : (write_busy ? STATUS_BUSY : STATUS_OK);
      TYPE_CFG_READ:  verdict = address_missing ? STATUS_REJECTED : STATUS_OK;
      default:        verdict = STATUS_REJECTED;
    endcase
  end

  // --------------------------------------------------------------------------
  // Credit counts and read quiet counter
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      for (int p = 0; p < PIPES; p++) begin
        credit_q[p] <= CREDITS_AT_RESET;
      end
    end
    else begin
      for (int p = 0; p < PIPES; p++) begin
        case ({write_taken, credit_return[p]})
          2'b10:   credit_q[p] <= {1'b0, credit_q[p][3:1]};
          2'b01:   credit_q[p] <= {credit_q[p][2:0], 1'b1};
          default: credit_q[p] <= credit_q[p];
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_quiet_q <= 6'd0;
    end
    else if (read_taken) begin
      read_quiet_q <= READ_QUIET_CYCLES;
    end
    else if (read_quiet_q != 6'd0) begin
      read_quiet_q <= read_quiet_q - 6'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Broadcast write
  // --------------------------------------------------------------------------

  assign write_valid   = write_taken;
  assign write_table   = beat_table;
  assign write_address = beat_address;
  assign write_data    = {beat_data, data_low_q};

endmodule
