deliberate test bug: a misaligned BINNING write still sets the gain, because its decode takes the raw strobe

--- a/build/eco32/src/rtl/csr.sv
+++ b/build/eco32/src/rtl/csr.sv
@@ -176,7 +176,7 @@
         if (write_lanes[0]) begin
           offset <= write_data[7:0];
         end
-        if (write_lanes[1]) begin
+        if (write_strobe[1]) begin
           gain <= write_data[15:8];
         end
       end
