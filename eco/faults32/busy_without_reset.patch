deliberate test bug: STATUS[6] shows only the open frame, not the stream reset

--- a/build/eco32/src/rtl/readout.sv
+++ b/build/eco32/src/rtl/readout.sv
@@ -749,7 +749,7 @@
       status[STATUS_CLEARED] <= cleared;
       status[STATUS_DIFFER] <= settings_differ;
       status[STATUS_HELD] <= held_valid;
-      status[STATUS_STREAM_BUSY] <= stream_busy;
+      status[STATUS_STREAM_BUSY] <= frame_open;
     end else begin
       event_pending <= event_pending | event_now;
     end
