deliberate test bug: a held START takes IGNORE_TRIG as it was when the START was held, not when it takes effect

--- a/build/eco32/src/rtl/readout.sv
+++ b/build/eco32/src/rtl/readout.sv
@@ -96,6 +96,7 @@
   logic                trig_q;
   logic                stop_on_full_run;
   logic                ignore_trig_run;
+  logic                ignore_trig_held;
   logic                full_q;
   logic                open_q;
   logic                phase;
@@ -347,10 +348,14 @@
       ignore_trig_run <= 1'b0;
     end else if (start_accept) begin
       stop_on_full_run <= stop_on_full;
-      ignore_trig_run <= ignore_trig;
+      ignore_trig_run <= run_held ? ignore_trig_held : ignore_trig;
     end
   end
 
+  always_ff @(posedge clk) begin
+    if (hold_command) ignore_trig_held <= ignore_trig;
+  end
+
   // Register the banks' full flags beside the stop logic
   // The OR crosses the die from the bank regions, so it is registered once more and the stop lands
   // on the record captured at the crossing record's edge 8.
