deliberate test bug: the bank flag rises at 0xFFE0 instead of 0xFFF0

--- a/build/eco/src/rtl/eye_bank.sv
+++ b/build/eco/src/rtl/eye_bank.sv
@@ -216,7 +216,7 @@
     if (rst || flush) begin
       full <= 1'b0;
     end else begin
-      full <= commit_count & (&commit_counter[15:4]);
+      full <= commit_count & (&commit_counter[15:5]);
     end
   end
 
