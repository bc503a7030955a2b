diff -ru a/tests/four_state/four_state_tb.sv b/tests/four_state/four_state_tb.sv
--- a/tests/four_state/four_state_tb.sv
+++ b/tests/four_state/four_state_tb.sv
@@ -86,7 +86,7 @@
   localparam int          CHECK_START     = 16;
   localparam int          WINDOW_BEATS    = 96;
   localparam int          WINDOW_LINES    = 128;
-  localparam logic [31:0] ID_VALUE        = 32'h504D_5601;
+  localparam logic [31:0] ID_VALUE        = 32'h504D_5602;
   localparam logic [23:0] MAG_THRESH      = 24'h60_30_10;
 
   localparam logic [15:0] ADDRESS_ID         = 16'h0000;
