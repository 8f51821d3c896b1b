ECO reset bench: the release 2.2 revision in ID

--- orig/tb/reset_x_tb.sv
+++ src/tb/reset_x_tb.sv
@@ -275,7 +275,7 @@
     repeat (40) @(posedge cfg_clk);
     axi_write(8'h10, 32'h0000_007F);
     axi_read(8'h00, data);
-    if (data !== 32'h4745_0001 + (TIME_BINS << 8)) begin
+    if (data !== 32'h4745_0002 + (TIME_BINS << 8)) begin
       errors++;
       $display("reset_x: ERROR ID reads 0x%08h", data);
     end
