--- a/tests/xprop/xprop_tb.sv
+++ b/tests/xprop/xprop_tb.sv
@@ -237,7 +237,7 @@
     repeat (32) @(negedge clk);
 
     access(1'b0, 12'h000, 32'h0, read_data, response);
-    if (read_data !== 32'h4349_5502 || response !== 1'b0) begin
+    if (read_data !== 32'h4349_5503 || response !== 1'b0) begin
       $display("reset: ID reads 0x%08h, response %b", read_data, response);
       misses++;
     end
