deliberate test bug: a misaligned EVENTS write still clears, because the clear decodes the raw strobe

--- a/build/eco32/src/rtl/csr.sv
+++ b/build/eco32/src/rtl/csr.sv
@@ -197,7 +197,7 @@
 
   // Collect the events
   // A new event wins over a clear of the same bit.
-  assign event_clear = (write_perform && write_address[7:2] == REGISTER_EVENTS && write_lanes[0]) ?
+  assign event_clear = (write_perform && write_address[7:2] == REGISTER_EVENTS && write_strobe[0]) ?
                        write_data[EVENT_COUNT-1:0] : '0;
 
   always_ff @(posedge clk) begin
