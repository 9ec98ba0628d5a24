--- a/rtl/top/ciu_regs.sv
+++ b/rtl/top/ciu_regs.sv
@@ -27,7 +27,7 @@
 );
 
-  // revision 0x02 adds LOCK in metal
-  localparam logic [31:0] ID_VALUE = 32'h4349_5502;
+  // revision B carries revision 0x02's LOCK in all layers
+  localparam logic [31:0] ID_VALUE = 32'h4349_5503;
 
   typedef enum logic [2:0] {
     SOURCE_ID      = 3'd0,
