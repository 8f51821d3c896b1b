deliberate test bug: IGNORE_TRIG also masks the host STOP

--- a/build/eco32/src/rtl/readout.sv
+++ b/build/eco32/src/rtl/readout.sv
@@ -326,7 +326,7 @@
   // Register the stop input and the open flag with the record
   // A record is open when it is captured while acquiring and before the stop mark. A configuration reset
   // stops the acquisition like a host STOP.
-  assign stop_now = open_q & ((trig_q & ~ignore_trig_run) | stop_host | cfg_rst | full_q);
+  assign stop_now = open_q & ((trig_q | stop_host) & ~ignore_trig_run | cfg_rst | full_q);
   assign open_record = open_q;
   assign stop_record = stop_now;
 
