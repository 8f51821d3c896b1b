deliberate test bug: a stream reset that cancels a pending closing beat sets no frame-aborted event

--- a/build/eco32/src/rtl/readout.sv
+++ b/build/eco32/src/rtl/readout.sv
@@ -728,7 +728,7 @@
     event_now[EVENT_REFUSED] = refuse;
     event_now[EVENT_SATURATED] = |saturated_q;
     event_now[EVENT_ROW_FULL] = row_full_q;
-    event_now[EVENT_ABORTED] = closing_issue | drain_abort | closing_cancel;
+    event_now[EVENT_ABORTED] = closing_issue | drain_abort;
     event_now[EVENT_STOP_DONE] = stop_done;
     event_now[EVENT_DRAIN_DONE] = drain_done;
     event_now[EVENT_CLEAR_DONE] = clear_done;
