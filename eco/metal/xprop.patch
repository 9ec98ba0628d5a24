--- a/tests/xprop/xprop_tb.sv
+++ b/tests/xprop/xprop_tb.sv
@@ -183,6 +183,21 @@
              address, write ? data : read_data, response, waits);
   endtask
 
+  // TILE_ENABLE with LOCK clear and every tile enabled
+  task automatic check_enable();
+    logic [31:0] value;
+    logic status;
+    access(1'b0, 12'h004, 32'h0, value, status);
+    if (value[31] !== 1'b0) begin
+      $display("reset: LOCK reads %b", value[31]);
+      misses++;
+    end
+    if (value !== 32'h0000_0fff || status !== 1'b0) begin
+      $display("reset: TILE_ENABLE reads 0x%08h, response %b", value, status);
+      misses++;
+    end
+  endtask
+
   task automatic send(input logic [831:0] record);
     int waits;
     @(negedge clk);
@@ -222,10 +237,11 @@
     repeat (32) @(negedge clk);
 
     access(1'b0, 12'h000, 32'h0, read_data, response);
-    if (read_data !== 32'h4349_5501 || response !== 1'b0) begin
+    if (read_data !== 32'h4349_5502 || response !== 1'b0) begin
       $display("reset: ID reads 0x%08h, response %b", read_data, response);
       misses++;
     end
+    check_enable();
     access(1'b0, 12'h008, 32'h0, read_data, response);
     access(1'b1, 12'h004, 32'h0000_0fff, read_data, response);
 
@@ -238,6 +254,7 @@
       @(negedge clk);
     end
     access(1'b0, 12'h014, 32'h0, read_data, response);
+    check_enable();
     repeat (32) @(negedge clk);
 
     // results
