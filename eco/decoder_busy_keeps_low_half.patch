--- a/rtl/lpm_config_decoder.sv
+++ b/rtl/lpm_config_decoder.sv
@@ -77,9 +77,12 @@
   // --------------------------------------------------------------------------
   // Data flag and low half
   // --------------------------------------------------------------------------
+  // A CFG_WRITE answered BUSY keeps the low half, so that the refused write
+  // can be repeated with its CFG_WRITE beat alone.
 
   logic        data_flag_q;
   logic [63:0] data_low_q;
+  logic        write_refused_busy;
 
   always_ff @(posedge clk) begin
     if (!reset_n) begin
@@ -88,7 +91,7 @@
     else if (data_beat) begin
       data_flag_q <= 1'b1;
     end
-    else if (write_beat) begin
+    else if (write_beat && !write_refused_busy) begin
       data_flag_q <= 1'b0;
     end
   end
@@ -134,10 +137,11 @@
   logic write_taken;
   logic read_taken;
 
-  assign write_rejected = !data_flag_q || address_missing;
-  assign write_busy     = credit_empty || (map_address && (credit_out || (read_quiet_q != 6'd0)));
-  assign write_taken    = write_beat && !write_rejected && !write_busy;
-  assign read_taken     = read_beat && !address_missing;
+  assign write_rejected     = !data_flag_q || address_missing;
+  assign write_busy         = credit_empty || (map_address && (credit_out || (read_quiet_q != 6'd0)));
+  assign write_taken        = write_beat && !write_rejected && !write_busy;
+  assign write_refused_busy = !write_rejected && write_busy;
+  assign read_taken         = read_beat && !address_missing;
 
   always_comb begin
     case (request_type)
