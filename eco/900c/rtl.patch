diff --git a/rtl/tile/ciu_result.sv b/rtl/tile/ciu_result.sv
index b61375c..ea61f3f 100644
--- a/rtl/tile/ciu_result.sv
+++ b/rtl/tile/ciu_result.sv
@@ -36,6 +36,8 @@ module ciu_result #(
     logic [63:0] record [DEPTH];
     logic [DEPTH-1:0] record_clk;
     logic write_last;
+    logic pointer_clk;
+    logic count_clk;
 
     logic [2:0] test_records;
     logic [2:0] count [DEPTH];
@@ -63,7 +65,24 @@ module ciu_result #(
       assign record[i] = value;
     end
 
-    always_ff @(posedge clk) begin
+    // pointer and count gates
+    // The gates open in every cycle in which their registers can load, and the bodies keep their own
+    // load conditions.
+    ciu_clock_gate u_pointer_gate (
+      .clk         (free_clk),
+      .enable      ((write_valid[c] || read_pop[c] || done_pop[c]) && run || !rst_n),
+      .test_enable (scan_en),
+      .gated_clk   (pointer_clk)
+    );
+
+    ciu_clock_gate u_count_gate (
+      .clk         (free_clk),
+      .enable      ((write_valid[c] && write_last) && run || !rst_n),
+      .test_enable (scan_en),
+      .gated_clk   (count_clk)
+    );
+
+    always_ff @(posedge pointer_clk) begin
       if (!rst_n) begin
         write_pointer <= '0;
         read_pointer <= '0;
@@ -89,7 +108,7 @@ module ciu_result #(
     assign read_record[c] = record[read_pointer];
 
     // record count of each finished test
-    always_ff @(posedge clk) begin
+    always_ff @(posedge pointer_clk) begin
       if (!rst_n) begin
         test_records <= '0;
         count_write_pointer <= '0;
@@ -115,7 +134,7 @@ module ciu_result #(
       end
     end
 
-    always_ff @(posedge clk) begin
+    always_ff @(posedge count_clk) begin
       if (write_valid[c] && write_last) begin
         count[count_write_pointer] <= test_records + 3'd1;
       end
diff --git a/rtl/tile/ciu_root_out.sv b/rtl/tile/ciu_root_out.sv
index f7eed8a..449b1f3 100644
--- a/rtl/tile/ciu_root_out.sv
+++ b/rtl/tile/ciu_root_out.sv
@@ -43,11 +43,46 @@ module ciu_root_out #(
   logic pull_finish;
   logic [63:0] pull_record;
   logic data_clk;
+  logic write_clk;
+  logic announce_clk;
+  logic pull_clk;
+  logic count_clk;
 
   assign order_ready = (32'(used) != ORDER_DEPTH);
 
+  // order and pointer gates
+  // Each gate opens in every cycle in which its registers can load, so the bodies below keep their own
+  // load conditions and the gates only stop the clock while the registers hold.
+  ciu_clock_gate u_write_gate (
+    .clk         (free_clk),
+    .enable      (accept_valid && run || !rst_n),
+    .test_enable (scan_en),
+    .gated_clk   (write_clk)
+  );
+
+  ciu_clock_gate u_announce_gate (
+    .clk         (free_clk),
+    .enable      (announce && run || !rst_n),
+    .test_enable (scan_en),
+    .gated_clk   (announce_clk)
+  );
+
+  ciu_clock_gate u_pull_gate (
+    .clk         (free_clk),
+    .enable      (pull_finish && run || !rst_n),
+    .test_enable (scan_en),
+    .gated_clk   (pull_clk)
+  );
+
+  ciu_clock_gate u_count_gate (
+    .clk         (free_clk),
+    .enable      ((accept_valid || announce || pull_finish) && run || !rst_n),
+    .test_enable (scan_en),
+    .gated_clk   (count_clk)
+  );
+
   for (genvar i = 0; i < ORDER_DEPTH; i++) begin : g_order
-    always_ff @(posedge clk) begin
+    always_ff @(posedge write_clk) begin
       if (accept_valid && write_select[i]) begin
         order[i] <= accept_context;
       end
@@ -69,27 +104,36 @@ module ciu_root_out #(
   assign pull_record = read_record[pull_context];
   assign pull_finish = pull_take && pull_record[43];
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge write_clk) begin
     if (!rst_n) begin
       write_select <= ORDER_DEPTH'(1);
+    end else if (accept_valid) begin
+      write_select <= {write_select[ORDER_DEPTH-2:0], write_select[ORDER_DEPTH-1]};
+    end
+  end
+
+  always_ff @(posedge announce_clk) begin
+    if (!rst_n) begin
       announce_select <= ORDER_DEPTH'(1);
+    end else if (announce) begin
+      announce_select <= {announce_select[ORDER_DEPTH-2:0], announce_select[ORDER_DEPTH-1]};
+    end
+  end
+
+  always_ff @(posedge pull_clk) begin
+    if (!rst_n) begin
       pull_select <= ORDER_DEPTH'(1);
+    end else if (pull_finish) begin
+      pull_select <= {pull_select[ORDER_DEPTH-2:0], pull_select[ORDER_DEPTH-1]};
+    end
+  end
+
+  always_ff @(posedge count_clk) begin
+    if (!rst_n) begin
       used <= '0;
       waiting <= '0;
       announced <= '0;
     end else begin
-      if (accept_valid) begin
-        write_select <= {write_select[ORDER_DEPTH-2:0], write_select[ORDER_DEPTH-1]};
-      end
-
-      if (announce) begin
-        announce_select <= {announce_select[ORDER_DEPTH-2:0], announce_select[ORDER_DEPTH-1]};
-      end
-
-      if (pull_finish) begin
-        pull_select <= {pull_select[ORDER_DEPTH-2:0], pull_select[ORDER_DEPTH-1]};
-      end
-
       if (accept_valid && !pull_finish) begin
         used <= used + COUNT_WIDTH'(1);
       end else if (pull_finish && !accept_valid) begin
