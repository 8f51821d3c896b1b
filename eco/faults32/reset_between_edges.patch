deliberate test bug: the core domain's copy register is bypassed, so its resets assert between edges and feed the logic as data

--- a/build/eco32/src/rtl/reset_sync.sv
+++ b/build/eco32/src/rtl/reset_sync.sv
@@ -30,7 +30,7 @@
       copy <= !stage[1];
     end
 
-    assign synced = copy;
+    assign synced = !stage[1];
   end else begin : g_direct
     assign synced = !stage[1];
   end
