// ============================================================================
// lpm_config_broadcast.sv  Configuration write broadcast along the spine
// ============================================================================
// Column c drives partitions 2c and 2c+1 from its register at edge t+1+c, so
// their queue entries load at edge t+2+c.

module lpm_config_broadcast #(
  parameter int COLUMNS = 4
) (
  input  logic                      clk,
  input  logic [COLUMNS-1:0]        reset_n,
  input  logic                      write_beat,
  input  logic                      write_valid,
  input  logic [1:0]                write_table,
  input  logic [11:0]               write_address,
  input  logic [127:0]              write_data,
  output logic [COLUMNS-1:0]        column_valid,
  output logic [COLUMNS-1:0][1:0]   column_table,
  output logic [COLUMNS-1:0][11:0]  column_address,
  output logic [COLUMNS-1:0][127:0] column_data
);

  logic [COLUMNS-1:0]        valid_q;
  logic [COLUMNS-1:0][1:0]   table_q;
  logic [COLUMNS-1:0][11:0]  address_q;
  logic [COLUMNS-1:0][127:0] data_q;

  // --------------------------------------------------------------------------
  // Column 0 register
  // --------------------------------------------------------------------------
  // The word loads on every write beat, taken or not, so that its enable
  // waits only for the beat type and not for the credit check. Between beats
  // it holds, and the spine wires stay quiet.

  always_ff @(posedge clk) begin
    if (!reset_n[0]) begin
      valid_q[0]   <= 1'b0;
      table_q[0]   <= '0;
      address_q[0] <= '0;
      data_q[0]    <= '0;
    end
    else begin
      valid_q[0] <= write_valid;
      if (write_beat) begin
        table_q[0]   <= write_table;
        address_q[0] <= write_address;
        data_q[0]    <= write_data;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Registers of columns 1 and up
  // --------------------------------------------------------------------------

  for (genvar c = 1; c < COLUMNS; c++) begin : g_column
    always_ff @(posedge clk) begin
      if (!reset_n[c]) begin
        valid_q[c]   <= 1'b0;
        table_q[c]   <= '0;
        address_q[c] <= '0;
        data_q[c]    <= '0;
      end
      else begin
        valid_q[c]   <= valid_q[c-1];
        table_q[c]   <= table_q[c-1];
        address_q[c] <= address_q[c-1];
        data_q[c]    <= data_q[c-1];
      end
    end
  end

  assign column_valid   = valid_q;
  assign column_table   = table_q;
  assign column_address = address_q;
  assign column_data    = data_q;

endmodule
