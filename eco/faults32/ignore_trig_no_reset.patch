deliberate test bug: IGNORE_TRIG is left out of the cfg reset

--- a/build/eco32/src/rtl/csr.sv
+++ b/build/eco32/src/rtl/csr.sv
@@ -167,7 +167,6 @@
       window_first <= 4'h0;
       window_last <= LAST_BIN;
       stop_on_full <= 1'b0;
-      ignore_trig <= 1'b0;
     end else begin
       if (write_address[7:2] == REGISTER_IRQ_ENABLE && write_lanes[0]) begin
         irq_enable <= write_data[EVENT_COUNT-1:0];
