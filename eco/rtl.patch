diff -ruN a/rtl/top/ciu_event_counter.sv b/rtl/top/ciu_event_counter.sv
--- a/rtl/top/ciu_event_counter.sv
+++ b/rtl/top/ciu_event_counter.sv
@@ -1,5 +1,6 @@
 module ciu_event_counter #(
-  parameter int WIDTH = 32,
+  parameter int WIDTH = 48,
+  parameter int LOW_WIDTH = 32,
   parameter int STEP_WIDTH = 1
 ) (
   input  logic                  clk,
@@ -9,8 +10,10 @@
   output logic [WIDTH-1:0]      count
 );
 
-  logic [STEP_WIDTH-1:0] step_q;
-  logic                  counter_clk;
+  logic [STEP_WIDTH-1:0]      step_q;
+  logic                       counter_clk;
+  logic [LOW_WIDTH:0]         low_sum;
+  logic [WIDTH-LOW_WIDTH-1:0] high_next;
 
   // events are counted one cycle late, so that the carry chain starts at a register
   always_ff @(posedge clk) begin
@@ -28,11 +31,16 @@
     .gated_clk   (counter_clk)
   );
 
+  // carry select: the high word's increment is formed beside the low word's sum, and the low word's carry
+  // picks it, so that the carry chain of one cycle stays as long as a 32-bit counter's
+  assign low_sum = {1'b0, count[LOW_WIDTH-1:0]} + (LOW_WIDTH + 1)'(step_q);
+  assign high_next = low_sum[LOW_WIDTH] ? count[WIDTH-1:LOW_WIDTH] + 1'b1 : count[WIDTH-1:LOW_WIDTH];
+
   always_ff @(posedge counter_clk) begin
     if (!rst_n) begin
       count <= '0;
     end else begin
-      count <= count + WIDTH'(step_q);
+      count <= {high_next, low_sum[LOW_WIDTH-1:0]};
     end
   end
 
diff -ruN a/rtl/top/ciu_rec_in.sv b/rtl/top/ciu_rec_in.sv
--- a/rtl/top/ciu_rec_in.sv
+++ b/rtl/top/ciu_rec_in.sv
@@ -11,7 +11,7 @@
   input  logic         beat_index,
   input  logic         record_pop,
   output logic [415:0] beat_data,
-  output logic [31:0]  tests
+  output logic [47:0]  tests
 );
 
   localparam int RELEASE_WIDTH = $clog2(RELEASE_CYCLES);
@@ -56,7 +56,7 @@
   assign beat_data = beat_index ? head[831:416] : head[415:0];
 
   ciu_event_counter #(
-    .WIDTH      (32),
+    .WIDTH      (48),
     .STEP_WIDTH (1)
   ) u_tests (
     .clk     (clk),
diff -ruN a/rtl/top/ciu_regs.sv b/rtl/top/ciu_regs.sv
--- a/rtl/top/ciu_regs.sv
+++ b/rtl/top/ciu_regs.sv
@@ -18,21 +18,22 @@
   input  logic             scan_en,
   output logic [TILES-1:0] tile_enable,
   input  logic [TILES-1:0] enable_pin,
-  input  logic [31:0]      tests,
-  input  logic [31:0]      records,
-  input  logic [31:0]      roots,
-  input  logic [31:0]      clusters,
-  input  logic [31:0]      invalids,
-  input  logic [31:0]      splits
+  input  logic [47:0]      tests,
+  input  logic [47:0]      records,
+  input  logic [47:0]      roots,
+  input  logic [47:0]      clusters,
+  input  logic [47:0]      invalids,
+  input  logic [47:0]      splits
 );
 
   localparam logic [31:0] ID_VALUE = 32'h4349_5501;
 
-  typedef enum logic [1:0] {
-    SOURCE_ID,
-    SOURCE_ENABLE,
-    SOURCE_STATUS,
-    SOURCE_COUNTER
+  typedef enum logic [2:0] {
+    SOURCE_ID      = 3'd0,
+    SOURCE_ENABLE  = 3'd1,
+    SOURCE_STATUS  = 3'd2,
+    SOURCE_COUNTER = 3'd3,
+    SOURCE_HIGH    = 3'd4
   } source_t;
 
   logic             transfer;
@@ -57,8 +58,9 @@
   logic [TILES-1:0] pins_seen;
   logic             capture;
   logic [31:0]      read_data;
-  logic [31:0]      selected;
-  logic [31:0]      snapshot;
+  logic [15:0]      counter_high;
+  logic [47:0]      selected;
+  logic [47:0]      snapshot;
   logic             enable_clk;
   logic             read_data_clk;
   logic             snapshot_clk;
@@ -88,6 +90,9 @@
         counter = 1'b1;
         index = 3'(ahb_haddr[5:2] - 4'd4);
       end
+      12'h028: begin
+        source_decode = SOURCE_HIGH;
+      end
       default: begin
         named = 1'b0;
       end
@@ -178,7 +183,17 @@
   );
 
   always_ff @(posedge read_data_clk) begin
-    read_data <= snapshot;
+    read_data <= snapshot[31:0];
+  end
+
+  // the high word has a reset, so that it reads 0 until the first counter read, and holds when the
+  // acknowledge and the compute reset indication are seen at the same edge, since that read ends in ERROR
+  always_ff @(posedge read_data_clk) begin
+    if (!ahb_hresetn) begin
+      counter_high <= '0;
+    end else if (!compute_reset_seen) begin
+      counter_high <= snapshot[47:32];
+    end
   end
 
   always_comb begin
@@ -192,9 +207,12 @@
       SOURCE_STATUS: begin
         ahb_hrdata = {15'd0, compute_reset_seen, 4'd0, pins_seen};
       end
-      default: begin
+      SOURCE_COUNTER: begin
         ahb_hrdata = read_data;
       end
+      default: begin
+        ahb_hrdata = 32'(counter_high);
+      end
     endcase
   end
 
diff -ruN a/rtl/top/ciu_return.sv b/rtl/top/ciu_return.sv
--- a/rtl/top/ciu_return.sv
+++ b/rtl/top/ciu_return.sv
@@ -20,10 +20,10 @@
   output logic [63:0]           root_data,
   output logic                  test_returned,
   output logic [TILE_BITS-1:0]  returned_tile,
-  output logic [31:0]           records,
-  output logic [31:0]           roots,
-  output logic [31:0]           clusters,
-  output logic [31:0]           invalids
+  output logic [47:0]           records,
+  output logic [47:0]           roots,
+  output logic [47:0]           clusters,
+  output logic [47:0]           invalids
 );
 
   localparam int RESERVED_WIDTH = $clog2(OUTPUT_DEPTH + 1);
@@ -160,7 +160,7 @@
 
   // returned records by kind
   ciu_event_counter #(
-    .WIDTH      (32),
+    .WIDTH      (48),
     .STEP_WIDTH (1)
   ) u_records (
     .clk     (clk),
@@ -171,7 +171,7 @@
   );
 
   ciu_event_counter #(
-    .WIDTH      (32),
+    .WIDTH      (48),
     .STEP_WIDTH (1)
   ) u_roots (
     .clk     (clk),
@@ -182,7 +182,7 @@
   );
 
   ciu_event_counter #(
-    .WIDTH      (32),
+    .WIDTH      (48),
     .STEP_WIDTH (1)
   ) u_clusters (
     .clk     (clk),
@@ -193,7 +193,7 @@
   );
 
   ciu_event_counter #(
-    .WIDTH      (32),
+    .WIDTH      (48),
     .STEP_WIDTH (1)
   ) u_invalids (
     .clk     (clk),
diff -ruN a/rtl/top/ciu_split_count.sv b/rtl/top/ciu_split_count.sv
--- a/rtl/top/ciu_split_count.sv
+++ b/rtl/top/ciu_split_count.sv
@@ -5,7 +5,7 @@
   input  logic             rst_n,
   input  logic             scan_en,
   input  logic [TILES-1:0] split_event,
-  output logic [31:0]      splits
+  output logic [47:0]      splits
 );
 
   localparam int HALF = TILES / 2;
@@ -38,7 +38,7 @@
   end
 
   ciu_event_counter #(
-    .WIDTH      (32),
+    .WIDTH      (48),
     .STEP_WIDTH (SUM_WIDTH)
   ) u_splits (
     .clk     (clk),
diff -ruN a/rtl/top/ciu_top.sv b/rtl/top/ciu_top.sv
--- a/rtl/top/ciu_top.sv
+++ b/rtl/top/ciu_top.sv
@@ -93,12 +93,12 @@
   logic [63:0]           return_data;
 
   // counters
-  logic [31:0]           tests;
-  logic [31:0]           records;
-  logic [31:0]           roots;
-  logic [31:0]           clusters;
-  logic [31:0]           invalids;
-  logic [31:0]           splits;
+  logic [47:0]           tests;
+  logic [47:0]           records;
+  logic [47:0]           roots;
+  logic [47:0]           clusters;
+  logic [47:0]           invalids;
+  logic [47:0]           splits;
 
   ciu_rec_in u_rec_in (
     .clk          (clk),
