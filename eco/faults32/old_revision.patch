deliberate test bug: ID keeps the revision of release 3.1

--- a/build/eco32/src/rtl/csr.sv
+++ b/build/eco32/src/rtl/csr.sv
@@ -39,7 +39,7 @@
   input  logic [31:0]             ui_count
 );
 
-  localparam logic [31:0] IDENTITY = {16'h4745, 8'(TIME_BINS), 8'h04};
+  localparam logic [31:0] IDENTITY = {16'h4745, 8'(TIME_BINS), 8'h03};
   localparam logic [3:0]  LAST_BIN = 4'(TIME_BINS - 1);
 
   logic [1:0]             access_hold;
