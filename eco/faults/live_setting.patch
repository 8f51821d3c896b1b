deliberate test bug: the stop logic reads CONTROL directly instead of the copy taken at START

--- a/build/eco/src/rtl/readout.sv
+++ b/build/eco/src/rtl/readout.sv
@@ -354,7 +354,7 @@
     if (rst) begin
       full_q <= 1'b0;
     end else begin
-      full_q <= stop_on_full_run & (|bank_full);
+      full_q <= stop_on_full & (|bank_full);
     end
   end
 
