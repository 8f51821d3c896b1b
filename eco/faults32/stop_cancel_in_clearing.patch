deliberate test bug: a STOP cancels a held START only in clearing, and in stopping it is lost

--- a/build/eco32/src/rtl/readout.sv
+++ b/build/eco32/src/rtl/readout.sv
@@ -226,7 +226,7 @@
       command[COMMAND_STOP]: begin
         if (state == STATE_ACQUIRING) begin
           stop_host = 1'b1;
-        end else if (transient && held_valid && held_command[COMMAND_START]) begin
+        end else if (state == STATE_CLEARING && held_valid && held_command[COMMAND_START]) begin
           cancel_held = 1'b1;
         end else if (state != STATE_STOPPING) begin
           refuse = 1'b1;
