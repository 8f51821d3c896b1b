deliberate test bug: the stopped-on-full event is never set

--- a/build/eco/src/rtl/readout.sv
+++ b/build/eco/src/rtl/readout.sv
@@ -724,7 +724,7 @@
     event_now[EVENT_STOP_DONE] = stop_done;
     event_now[EVENT_DRAIN_DONE] = drain_done;
     event_now[EVENT_CLEAR_DONE] = clear_done;
-    event_now[EVENT_FULL_STOP] = open_q & full_q;
+    event_now[EVENT_FULL_STOP] = 1'b0;
   end
 
   // Present status and events for two cycles
