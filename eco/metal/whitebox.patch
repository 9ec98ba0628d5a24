--- a/tests/whitebox/gate_bind.sv
+++ b/tests/whitebox/gate_bind.sv
@@ -69,8 +69,10 @@
   .ahb_hwrite    (ahb_hwrite),
   .ahb_hsize     (ahb_hsize),
   .ahb_haddr     (ahb_haddr),
+  .ahb_hwdata    (ahb_hwdata),
   .ahb_hready    (ahb_hready),
   .ahb_hreadyout (ahb_hreadyout),
+  .ahb_hresp     (ahb_hresp),
   .clk           (clk),
   .rst_n         (rst_n),
   .scan_en       (scan_en),
--- a/tests/whitebox/gate_monitor.sv
+++ b/tests/whitebox/gate_monitor.sv
@@ -7,6 +7,7 @@
   int stage_closed;
   int violations;
   int reported [2];
+  int locked_writes;
 
   typedef enum int {
     BEAT, TILE_DATA, FIFO_ENTRY, SPINE_DATA, OUTPUT_RECORD, COUNTER, ENABLE_REGISTER, READ_DATA, SNAPSHOT
@@ -490,8 +491,9 @@
 
 endmodule
 
-// TILE_ENABLE loads at the end of the data phase of a write to it, read data once in the wait states
-// of a counter read, and the snapshot when the compute side first sees a counter request
+// TILE_ENABLE loads at the end of the data phase of a write to it that ends OKAY, never for a write
+// that LOCK refuses, read data once in the wait states of a counter read, and the snapshot when the
+// compute side first sees a counter request
 module ciu_regs_gate_monitor (
   input logic        hclk,
   input logic        ahb_hresetn,
@@ -500,8 +502,10 @@
   input logic        ahb_hwrite,
   input logic [2:0]  ahb_hsize,
   input logic [11:0] ahb_haddr,
+  input logic [31:0] ahb_hwdata,
   input logic        ahb_hready,
   input logic        ahb_hreadyout,
+  input logic        ahb_hresp,
   input logic        clk,
   input logic        rst_n,
   input logic        scan_en,
@@ -513,10 +517,13 @@
 
   logic address_phase;
   logic enable_write;
+  logic enable_locked;
+  logic lock;
   logic counter_read;
   logic captured;
   logic hreset_n_sampled;
   logic write_sampled;
+  logic locked_sampled;
   logic read_allowed;
   logic hchecking;
   logic request_before;
@@ -532,6 +539,8 @@
     ciu_gate_tally::row_gates[ciu_gate_tally::READ_DATA]++;
     ciu_gate_tally::row_gates[ciu_gate_tally::SNAPSHOT]++;
     enable_write = 1'b0;
+    enable_locked = 1'b0;
+    lock = 1'b0;
     counter_read = 1'b0;
     captured = 1'b0;
     hchecking = 1'b0;
@@ -558,13 +567,23 @@
   always @(posedge hclk) begin
     hreset_n_sampled = ahb_hresetn;
     hchecking = scan_en === 1'b0 && !$isunknown(ahb_hresetn);
-    write_sampled = enable_write;
+    write_sampled = enable_write && !enable_locked && ahb_hreadyout === 1'b1 && ahb_hresp === 1'b0;
+    locked_sampled = enable_write && enable_locked;
+
+    // LOCK as the pins set it, where a reset at the edge that ends the setting write wins
+    if (ahb_hresetn !== 1'b1) begin
+      lock = 1'b0;
+    end else if (enable_write && !enable_locked && ahb_hwdata[31] === 1'b1) begin
+      lock = 1'b1;
+    end
+
     read_allowed = counter_read && ahb_hreadyout === 1'b0 && !captured;
     if (counter_read && ahb_hreadyout === 1'b1) begin
       counter_read = 1'b0;
     end
     address_phase = ahb_hsel === 1'b1 && ahb_htrans[1] === 1'b1 && ahb_hready === 1'b1 && ahb_hsize === 3'd2;
     enable_write = ahb_hresetn === 1'b1 && address_phase && ahb_hwrite === 1'b1 && ahb_haddr === 12'h004;
+    enable_locked = lock;
     if (ahb_hresetn !== 1'b1) begin
       counter_read = 1'b0;
     end else if (address_phase && ahb_hwrite === 1'b0 && ahb_haddr >= 12'h010 && ahb_haddr <= 12'h024
@@ -578,8 +597,11 @@
     if (hchecking) begin
       if (ciu_gate_tally::judge(ciu_gate_tally::ENABLE_REGISTER, write_sampled || !hreset_n_sampled, enable_pulses)) begin
         ciu_gate_tally::violation(!hreset_n_sampled,
-          $sformatf("%m: TILE_ENABLE clock pulsed %0d times at %0t with a write data phase %b, ahb_hresetn %b",
-                    enable_pulses, $realtime, write_sampled, hreset_n_sampled));
+          $sformatf("%m: TILE_ENABLE clock pulsed %0d times at %0t with a write data phase ending OKAY %b, a write refused by LOCK %b, ahb_hresetn %b",
+                    enable_pulses, $realtime, write_sampled, locked_sampled, hreset_n_sampled));
+      end
+      if (locked_sampled) begin
+        ciu_gate_tally::locked_writes++;
       end
       if (ciu_gate_tally::judge(ciu_gate_tally::READ_DATA, read_allowed || !hreset_n_sampled, read_pulses)) begin
         ciu_gate_tally::violation(!hreset_n_sampled,
@@ -620,9 +642,11 @@
 
   final begin
     int need_closed;
+    int need_locked;
     int rows_open;
     int top_judged;
     need_closed = $test$plusargs("gating_disabled_tile");
+    need_locked = $test$plusargs("gating_locked");
     rows_open = 0;
     top_judged = 0;
     for (int row = 0; row < ciu_gate_tally::ROWS; row++) begin
@@ -637,12 +661,14 @@
         top_judged += ciu_gate_tally::row_gates[row];
       end
     end
+    $display("gating: %0d TILE_ENABLE writes refused by LOCK", ciu_gate_tally::locked_writes);
     if (top_judged != ciu_gate_tally::top_gates) begin
       $display("gating: %0d gates outside the tiles, %0d of them judged", ciu_gate_tally::top_gates, top_judged);
       rows_open++;
     end
     if (ciu_gate_tally::violations == 0 && rows_open == 0 && ciu_gate_tally::stage_closed > 0
-        && (need_closed == 0 || ciu_gate_tally::tile_closed > 0)) begin
+        && (need_closed == 0 || ciu_gate_tally::tile_closed > 0)
+        && (need_locked == 0 || ciu_gate_tally::locked_writes > 0)) begin
       $display("gating: pass, %0d tiles over %0d cycles (%0d with the control gate closed), %0d MACs over %0d stage cycles (%0d closed), %0d gates in all",
                ciu_gate_tally::tiles, ciu_gate_tally::tile_cycles, ciu_gate_tally::tile_closed, ciu_gate_tally::macs,
                ciu_gate_tally::stage_cycles, ciu_gate_tally::stage_closed, ciu_gate_tally::gate_names.size());
--- /dev/null
+++ b/tests/whitebox/lock.args
@@ -0,0 +1,3 @@
++test=lock
++seed=8
++gating_locked
