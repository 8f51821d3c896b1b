deliberate test bug: a misaligned COMMAND write still issues its command, because the decode takes the raw strobe

--- a/build/eco32/src/rtl/csr.sv
+++ b/build/eco32/src/rtl/csr.sv
@@ -138,7 +138,7 @@
   assign write_lanes = (write_address[1:0] == 2'b00) ? write_strobe : 2'b00;
 
   // Decode the command word
-  assign command_write = write_perform & (write_address[7:2] == REGISTER_COMMAND) & write_lanes[0];
+  assign command_write = write_perform & (write_address[7:2] == REGISTER_COMMAND) & write_strobe[0];
   assign command_bits = write_data[3:0];
   assign command_error = command_write & ((command_bits & (command_bits - 4'd1)) != 4'd0);
 
