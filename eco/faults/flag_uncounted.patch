deliberate test bug: the bank flag ignores the count bit and holds the last written counter

--- a/build/eco/src/rtl/eye_bank.sv
+++ b/build/eco/src/rtl/eye_bank.sv
@@ -216,7 +216,7 @@
     if (rst || flush) begin
       full <= 1'b0;
     end else begin
-      full <= commit_count & (&commit_counter[15:4]);
+      full <= &commit_counter[15:4];
     end
   end
 
