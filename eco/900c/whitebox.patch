diff --git a/tests/whitebox/gate_bind.sv b/tests/whitebox/gate_bind.sv
index 6987dc7..aee45ed 100644
--- a/tests/whitebox/gate_bind.sv
+++ b/tests/whitebox/gate_bind.sv
@@ -18,6 +18,72 @@ bind ciu_mac ciu_mac_gate_monitor u_gate_monitor (
   .stage_clk   (stage_clk)
 );
 
+bind ciu_root_out ciu_root_out_gate_monitor #(.ORDER_DEPTH (ORDER_DEPTH), .COUNT_WIDTH (COUNT_WIDTH)) u_gate_monitor (
+  .clk             (clk),
+  .free_clk        (free_clk),
+  .run             (run),
+  .rst_n           (rst_n),
+  .scan_en         (scan_en),
+  .accept_valid    (accept_valid),
+  .accept_context  (accept_context),
+  .announce        (announce),
+  .pull_finish     (pull_finish),
+  .order           (order),
+  .write_select    (write_select),
+  .announce_select (announce_select),
+  .pull_select     (pull_select),
+  .used            (used),
+  .waiting         (waiting),
+  .announced       (announced),
+  .group_clk       ({count_clk, pull_clk, announce_clk, write_clk})
+);
+
+bind ciu_result ciu_result_gate_monitor #(.DEPTH (DEPTH), .FREE_WIDTH (FREE_WIDTH), .POINTER_WIDTH (POINTER_WIDTH))
+  u_gate_monitor_0 (
+  .clk                 (clk),
+  .free_clk            (free_clk),
+  .run                 (run),
+  .rst_n               (rst_n),
+  .scan_en             (scan_en),
+  .write_valid         (write_valid[0]),
+  .write_last          (g_context[0].write_last),
+  .read_pop            (read_pop[0]),
+  .done_pop            (done_pop[0]),
+  .write_pointer       (g_context[0].write_pointer),
+  .read_pointer        (g_context[0].read_pointer),
+  .free_count          (g_context[0].free_count),
+  .test_records        (g_context[0].test_records),
+  .count_write_pointer (g_context[0].count_write_pointer),
+  .count_read_pointer  (g_context[0].count_read_pointer),
+  .count_used          (g_context[0].count_used),
+  .count               (g_context[0].count),
+  .pointer_clk         (g_context[0].pointer_clk),
+  .count_clk           (g_context[0].count_clk)
+);
+
+bind ciu_result ciu_result_gate_monitor #(.DEPTH (DEPTH), .FREE_WIDTH (FREE_WIDTH), .POINTER_WIDTH (POINTER_WIDTH))
+  u_gate_monitor_1 (
+  .clk                 (clk),
+  .free_clk            (free_clk),
+  .run                 (run),
+  .rst_n               (rst_n),
+  .scan_en             (scan_en),
+  .write_valid         (write_valid[1]),
+  .write_last          (g_context[1].write_last),
+  .read_pop            (read_pop[1]),
+  .done_pop            (done_pop[1]),
+  .write_pointer       (g_context[1].write_pointer),
+  .read_pointer        (g_context[1].read_pointer),
+  .free_count          (g_context[1].free_count),
+  .test_records        (g_context[1].test_records),
+  .count_write_pointer (g_context[1].count_write_pointer),
+  .count_read_pointer  (g_context[1].count_read_pointer),
+  .count_used          (g_context[1].count_used),
+  .count               (g_context[1].count),
+  .pointer_clk         (g_context[1].pointer_clk),
+  .count_clk           (g_context[1].count_clk)
+);
+
 bind ciu_clock_gate ciu_gate_probe u_gate_probe (
   .gated_clk (gated_clk)
 );
diff --git a/tests/whitebox/gate_monitor.sv b/tests/whitebox/gate_monitor.sv
index cae799a..57e06b5 100644
--- a/tests/whitebox/gate_monitor.sv
+++ b/tests/whitebox/gate_monitor.sv
@@ -10,11 +10,11 @@ package ciu_gate_tally;
   int locked_writes;
 
   typedef enum int {
-    BEAT, TILE_DATA, FIFO_ENTRY, SPINE_DATA, OUTPUT_RECORD, COUNTER, ENABLE_REGISTER, READ_DATA, SNAPSHOT
+    BEAT, TILE_DATA, TILE_ORDER, FIFO_ENTRY, SPINE_DATA, OUTPUT_RECORD, COUNTER, ENABLE_REGISTER, READ_DATA, SNAPSHOT
   } row_t;
 
-  localparam int ROWS = 9;
-  string row_names [ROWS] = '{"beat data", "other tile data", "top FIFO entry", "spine data stage",
+  localparam int ROWS = 10;
+  string row_names [ROWS] = '{"beat data", "other tile data", "tile order and result", "top FIFO entry", "spine data stage",
                               "output record", "event counter", "TILE_ENABLE", "read data", "snapshot"};
   int row_gates [ROWS];
   int row_cycles [ROWS];
@@ -680,3 +680,281 @@ module ciu_gate_report;
   end
 
 endmodule
+
+// the tile's order and result pointer registers, each group on a gate of its own, against copies that
+// run the same logic on the tile control clock: a gate closed in a cycle in which its group had to load
+// leaves a register apart from its copy, and a gate that pulses outside its condition costs power
+module ciu_root_out_gate_monitor #(
+  parameter int ORDER_DEPTH = 36,
+  parameter int COUNT_WIDTH = 6
+) (
+  input logic                   clk,
+  input logic                   free_clk,
+  input logic                   run,
+  input logic                   rst_n,
+  input logic                   scan_en,
+  input logic                   accept_valid,
+  input logic                   accept_context,
+  input logic                   announce,
+  input logic                   pull_finish,
+  input logic [ORDER_DEPTH-1:0] order,
+  input logic [ORDER_DEPTH-1:0] write_select,
+  input logic [ORDER_DEPTH-1:0] announce_select,
+  input logic [ORDER_DEPTH-1:0] pull_select,
+  input logic [COUNT_WIDTH-1:0] used,
+  input logic [COUNT_WIDTH-1:0] waiting,
+  input logic [COUNT_WIDTH-1:0] announced,
+  input logic [3:0]             group_clk
+);
+
+  localparam int WIDTH = 4 * ORDER_DEPTH + 3 * COUNT_WIDTH;
+
+  logic [ORDER_DEPTH-1:0] order_copy;
+  logic [ORDER_DEPTH-1:0] write_copy;
+  logic [ORDER_DEPTH-1:0] announce_copy;
+  logic [ORDER_DEPTH-1:0] pull_copy;
+  logic [COUNT_WIDTH-1:0] used_copy;
+  logic [COUNT_WIDTH-1:0] waiting_copy;
+  logic [COUNT_WIDTH-1:0] announced_copy;
+  logic [WIDTH-1:0]       actual;
+  logic [WIDTH-1:0]       copy;
+  logic [3:0]             expected;
+  logic                   judged;
+  int                     pulses [4];
+
+  initial begin
+    ciu_gate_tally::row_gates[ciu_gate_tally::TILE_ORDER] += 4;
+    pulses = '{default: 0};
+  end
+
+  for (genvar i = 0; i < ORDER_DEPTH; i++) begin : g_order
+    always_ff @(posedge clk) begin
+      if (accept_valid && write_copy[i]) begin
+        order_copy[i] <= accept_context;
+      end
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      write_copy <= ORDER_DEPTH'(1);
+      announce_copy <= ORDER_DEPTH'(1);
+      pull_copy <= ORDER_DEPTH'(1);
+      used_copy <= '0;
+      waiting_copy <= '0;
+      announced_copy <= '0;
+    end else begin
+      if (accept_valid) begin
+        write_copy <= {write_copy[ORDER_DEPTH-2:0], write_copy[ORDER_DEPTH-1]};
+      end
+      if (announce) begin
+        announce_copy <= {announce_copy[ORDER_DEPTH-2:0], announce_copy[ORDER_DEPTH-1]};
+      end
+      if (pull_finish) begin
+        pull_copy <= {pull_copy[ORDER_DEPTH-2:0], pull_copy[ORDER_DEPTH-1]};
+      end
+      if (accept_valid && !pull_finish) begin
+        used_copy <= used_copy + COUNT_WIDTH'(1);
+      end else if (pull_finish && !accept_valid) begin
+        used_copy <= used_copy - COUNT_WIDTH'(1);
+      end
+      if (accept_valid && !announce) begin
+        waiting_copy <= waiting_copy + COUNT_WIDTH'(1);
+      end else if (announce && !accept_valid) begin
+        waiting_copy <= waiting_copy - COUNT_WIDTH'(1);
+      end
+      if (announce && !pull_finish) begin
+        announced_copy <= announced_copy + COUNT_WIDTH'(1);
+      end else if (pull_finish && !announce) begin
+        announced_copy <= announced_copy - COUNT_WIDTH'(1);
+      end
+    end
+  end
+
+  for (genvar g = 0; g < 4; g++) begin : g_gate
+    always @(posedge group_clk[g]) begin
+      pulses[g]++;
+    end
+  end
+
+  // each gate pulses exactly in the cycles that its condition gives, as it stood before the edge
+  always @(posedge free_clk) begin
+    judged = scan_en === 1'b0 && !$isunknown(rst_n) && (!rst_n || !$isunknown({run, accept_valid, announce, pull_finish}));
+    expected = {(accept_valid || announce || pull_finish) && run, pull_finish && run, announce && run, accept_valid && run}
+               | {4{!rst_n}};
+  end
+
+  // every bit that its copy knows must agree after each edge, and in shift every gate must pulse
+  always @(negedge free_clk) begin
+    actual = {order, write_select, announce_select, pull_select, used, waiting, announced};
+    copy = {order_copy, write_copy, announce_copy, pull_copy, used_copy, waiting_copy, announced_copy};
+    if (scan_en === 1'b0) begin
+      for (int g = 0; g < 4; g++) begin
+        ciu_gate_tally::row_cycles[ciu_gate_tally::TILE_ORDER]++;
+        ciu_gate_tally::row_pulses[ciu_gate_tally::TILE_ORDER] += pulses[g];
+        if (pulses[g] == 0) begin
+          ciu_gate_tally::row_closed[ciu_gate_tally::TILE_ORDER]++;
+        end
+        if (judged && pulses[g] != int'(expected[g])) begin
+          ciu_gate_tally::violation(rst_n !== 1'b1,
+            $sformatf("%m: group clock %0d pulsed %0d times at %0t where its condition gives %b", g, pulses[g], $realtime, expected[g]));
+        end
+      end
+      for (int i = 0; i < WIDTH; i++) begin
+        if (!$isunknown(copy[i]) && actual[i] !== copy[i]) begin
+          ciu_gate_tally::violation(rst_n !== 1'b1,
+            $sformatf("%m: order register bit %0d is %b at %0t, the ungated copy %b", i, actual[i], $realtime, copy[i]));
+          break;
+        end
+      end
+    end else if (scan_en === 1'b1 && pulses != '{1, 1, 1, 1}) begin
+      ciu_gate_tally::violation(rst_n !== 1'b1, $sformatf("%m: a group clock missed a shift cycle at %0t", $realtime));
+    end
+    pulses = '{default: 0};
+  end
+
+endmodule
+
+module ciu_result_gate_monitor #(
+  parameter int DEPTH = 16,
+  parameter int FREE_WIDTH = 5,
+  parameter int POINTER_WIDTH = 4
+) (
+  input logic                     clk,
+  input logic                     free_clk,
+  input logic                     run,
+  input logic                     rst_n,
+  input logic                     scan_en,
+  input logic                     write_valid,
+  input logic                     write_last,
+  input logic                     read_pop,
+  input logic                     done_pop,
+  input logic [POINTER_WIDTH-1:0] write_pointer,
+  input logic [POINTER_WIDTH-1:0] read_pointer,
+  input logic [FREE_WIDTH-1:0]    free_count,
+  input logic [2:0]               test_records,
+  input logic [POINTER_WIDTH-1:0] count_write_pointer,
+  input logic [POINTER_WIDTH-1:0] count_read_pointer,
+  input logic [FREE_WIDTH-1:0]    count_used,
+  input logic [2:0]               count [DEPTH],
+  input logic                     pointer_clk,
+  input logic                     count_clk
+);
+
+  localparam int WIDTH = 4 * POINTER_WIDTH + 2 * FREE_WIDTH + 3 + 3 * DEPTH;
+
+  logic [POINTER_WIDTH-1:0] write_copy;
+  logic [POINTER_WIDTH-1:0] read_copy;
+  logic [FREE_WIDTH-1:0]    free_copy;
+  logic [2:0]               records_copy;
+  logic [POINTER_WIDTH-1:0] count_write_copy;
+  logic [POINTER_WIDTH-1:0] count_read_copy;
+  logic [FREE_WIDTH-1:0]    used_copy;
+  logic [2:0]               count_copy [DEPTH];
+  logic [WIDTH-1:0]         actual;
+  logic [WIDTH-1:0]         copy;
+  logic [1:0]               expected;
+  logic                     judged;
+  int                       pulses [2];
+
+  function automatic logic [POINTER_WIDTH-1:0] advance(input logic [POINTER_WIDTH-1:0] pointer);
+    return 32'(pointer) == DEPTH - 1 ? '0 : pointer + POINTER_WIDTH'(1);
+  endfunction
+
+  initial begin
+    ciu_gate_tally::row_gates[ciu_gate_tally::TILE_ORDER] += 2;
+    pulses = '{default: 0};
+  end
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      write_copy <= '0;
+      read_copy <= '0;
+      free_copy <= FREE_WIDTH'(DEPTH);
+      records_copy <= '0;
+      count_write_copy <= '0;
+      count_read_copy <= '0;
+      used_copy <= '0;
+    end else begin
+      if (write_valid) begin
+        write_copy <= advance(write_copy);
+      end
+      if (read_pop) begin
+        read_copy <= advance(read_copy);
+      end
+      if (write_valid && !read_pop) begin
+        free_copy <= free_copy - FREE_WIDTH'(1);
+      end else if (read_pop && !write_valid) begin
+        free_copy <= free_copy + FREE_WIDTH'(1);
+      end
+      if (write_valid && write_last) begin
+        records_copy <= '0;
+        count_write_copy <= advance(count_write_copy);
+      end else if (write_valid) begin
+        records_copy <= records_copy + 3'd1;
+      end
+      if (done_pop) begin
+        count_read_copy <= advance(count_read_copy);
+      end
+      if (write_valid && write_last && !done_pop) begin
+        used_copy <= used_copy + FREE_WIDTH'(1);
+      end else if (done_pop && !(write_valid && write_last)) begin
+        used_copy <= used_copy - FREE_WIDTH'(1);
+      end
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (write_valid && write_last) begin
+      count_copy[count_write_copy] <= records_copy + 3'd1;
+    end
+  end
+
+  always @(posedge pointer_clk) begin
+    pulses[0]++;
+  end
+
+  always @(posedge count_clk) begin
+    pulses[1]++;
+  end
+
+  always @(posedge free_clk) begin
+    judged = scan_en === 1'b0 && !$isunknown(rst_n)
+             && (!rst_n || !$isunknown({run, write_valid, write_last, read_pop, done_pop}));
+    expected = {write_valid && write_last && run, (write_valid || read_pop || done_pop) && run} | {2{!rst_n}};
+  end
+
+  always @(negedge free_clk) begin
+    actual = {write_pointer, read_pointer, free_count, test_records, count_write_pointer, count_read_pointer, count_used};
+    copy = {write_copy, read_copy, free_copy, records_copy, count_write_copy, count_read_copy, used_copy};
+    for (int i = 0; i < DEPTH; i++) begin
+      actual = {actual, count[i]};
+      copy = {copy, count_copy[i]};
+    end
+    if (scan_en === 1'b0) begin
+      for (int g = 0; g < 2; g++) begin
+        ciu_gate_tally::row_cycles[ciu_gate_tally::TILE_ORDER]++;
+        ciu_gate_tally::row_pulses[ciu_gate_tally::TILE_ORDER] += pulses[g];
+        if (pulses[g] == 0) begin
+          ciu_gate_tally::row_closed[ciu_gate_tally::TILE_ORDER]++;
+        end
+        if (judged && pulses[g] != int'(expected[g])) begin
+          ciu_gate_tally::violation(rst_n !== 1'b1,
+            $sformatf("%m: %s clock pulsed %0d times at %0t where its condition gives %b", g ? "count" : "pointer",
+                      pulses[g], $realtime, expected[g]));
+        end
+      end
+      for (int i = 0; i < WIDTH; i++) begin
+        if (!$isunknown(copy[i]) && actual[i] !== copy[i]) begin
+          ciu_gate_tally::violation(rst_n !== 1'b1,
+            $sformatf("%m: result register bit %0d is %b at %0t, the ungated copy %b", i, actual[i], $realtime, copy[i]));
+          break;
+        end
+      end
+    end else if (scan_en === 1'b1 && pulses != '{1, 1}) begin
+      ciu_gate_tally::violation(rst_n !== 1'b1, $sformatf("%m: a group clock missed a shift cycle at %0t", $realtime));
+    end
+    pulses = '{default: 0};
+  end
+
+endmodule
