--- a/tb/ciu_tb.sv
+++ b/tb/ciu_tb.sv
@@ -12,7 +12,7 @@
   localparam logic [11:0] INVALIDS_OFFSET = 12'h020;
   localparam logic [11:0] SPLITS_OFFSET = 12'h024;
   localparam logic [11:0] COUNTER_HIGH_OFFSET = 12'h028;
-  localparam logic [31:0] ID_VALUE = 32'h43495502;
+  localparam logic [31:0] ID_VALUE = 32'h43495503;
   localparam logic [11:0] ALL_TILES = 12'hFFF;
 
   localparam int OKAY = 0;
