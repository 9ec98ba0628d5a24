--- a/rtl/top/ciu_regs.sv
+++ b/rtl/top/ciu_regs.sv
@@ -26,7 +26,8 @@
   input  logic [47:0]      splits
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h4349_5501;
+  // revision 0x02 adds LOCK in metal
+  localparam logic [31:0] ID_VALUE = 32'h4349_5502;
 
   typedef enum logic [2:0] {
     SOURCE_ID      = 3'd0,
@@ -55,6 +56,8 @@
   logic             compute_reset;
   logic             compute_reset_seen;
   logic [TILES-1:0] enable_register;
+  logic             lock;
+  logic             locked;
   logic [TILES-1:0] pins_seen;
   logic             capture;
   logic [31:0]      read_data;
@@ -99,9 +102,12 @@
     endcase
   end
 
+  // the data phase of a write that sets LOCK already refuses the write behind it
+  assign locked = lock || (write_pending && ahb_hwdata[31]);
+
   assign refused = !named
                 || ahb_hsize != 3'd2
-                || (ahb_hwrite && !writable)
+                || (ahb_hwrite && (!writable || locked))
                 || (counter && compute_reset_seen);
 
   // transfer state
@@ -172,6 +178,17 @@
     end
   end
 
+  // LOCK, TILE_ENABLE bit 31
+  // The gate opens only in reset and for an accepted write, and no write is accepted while the lock is
+  // set, so the bit takes HWDATA[31] as it stands.
+  always_ff @(posedge enable_clk) begin
+    if (!ahb_hresetn) begin
+      lock <= 1'b0;
+    end else begin
+      lock <= ahb_hwdata[31];
+    end
+  end
+
   // counter value, taken once the acknowledge is seen
   assign capture = waiting && request && acknowledge_seen;
 
@@ -202,7 +219,7 @@
         ahb_hrdata = ID_VALUE;
       end
       SOURCE_ENABLE: begin
-        ahb_hrdata = 32'(enable_register);
+        ahb_hrdata = {lock, 19'd0, enable_register};
       end
       SOURCE_STATUS: begin
         ahb_hrdata = {15'd0, compute_reset_seen, 4'd0, pins_seen};
