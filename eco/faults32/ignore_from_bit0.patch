deliberate test bug: IGNORE_TRIG is written from wdata[0] instead of wdata[1]

--- a/build/eco32/src/rtl/csr.sv
+++ b/build/eco32/src/rtl/csr.sv
@@ -190,7 +190,7 @@
       end
       if (write_address[7:2] == REGISTER_CONTROL && write_lanes[0]) begin
         stop_on_full <= write_data[0];
-        ignore_trig <= write_data[1];
+        ignore_trig <= write_data[0];
       end
     end
   end
