--- a/tb/ciu_tb.sv
+++ b/tb/ciu_tb.sv
@@ -11,6 +11,7 @@
   localparam logic [11:0] CLUSTERS_OFFSET = 12'h01C;
   localparam logic [11:0] INVALIDS_OFFSET = 12'h020;
   localparam logic [11:0] SPLITS_OFFSET = 12'h024;
+  localparam logic [11:0] COUNTER_HIGH_OFFSET = 12'h028;
   localparam logic [31:0] ID_VALUE = 32'h43495501;
   localparam logic [11:0] ALL_TILES = 12'hFFF;
 
@@ -23,6 +24,8 @@
   localparam int MAX_TESTS = 8192;
   localparam int MAX_ROOTS = 6 * MAX_TESTS;
 
+  typedef logic [47:0] count_t;
+
   // clocks
   real  clk_period;
   real  hclk_half;
@@ -372,13 +375,13 @@
   int          root_position;
 
   // counts since the last compute reset
-  int      count_tests;
-  int      count_records;
-  int      count_roots;
-  int      count_clusters;
-  int      count_invalids;
-  int      splits_accepted;
-  int      splits_returned;
+  count_t  count_tests;
+  count_t  count_records;
+  count_t  count_roots;
+  count_t  count_clusters;
+  count_t  count_invalids;
+  count_t  splits_accepted;
+  count_t  splits_returned;
   int      total_returned;
   int      first_accept_cycle;
   int      last_return_cycle;
@@ -392,15 +395,15 @@
   int          cycles_since_reset;
   int          accept_cycles[$];
   int          split_log_cycle[$];
-  int          split_log_total[$];
+  count_t      split_log_total[$];
   int          compute_resets;
   int          first_cycle_offers;
   int      stalled_cycles;
   int      output_cycles;
 
-  int      saved_counts[6];
+  count_t  saved_counts[6];
 
-  function automatic int before_reset_count(input logic [11:0] offset);
+  function automatic count_t before_reset_count(input logic [11:0] offset);
     return saved_counts[3'((offset - TESTS_OFFSET) >> 2)];
   endfunction
 
@@ -656,10 +659,27 @@
     return offset >= TESTS_OFFSET && offset <= SPLITS_OFFSET && offset[1:0] == 2'b00;
   endfunction
 
+  // A read, and after a counter read a read of COUNTER_HIGH in the next transfer, which the bus monitor compares
+  // with the model. Both are waited for in one place, because every wait statement in the bench adds to the
+  // simulation time of each step.
+  task automatic bus_read(input logic [11:0] offset, output int resp, output logic [31:0] data, output int waits);
+    int id;
+    int last;
+    id = ahb.post(1'b1, 2'd2, 1'b0, 3'd2, offset, 32'h0);
+    last = id;
+    if (is_counter(offset)) begin
+      last = ahb.post(1'b1, 2'd2, 1'b0, 3'd2, COUNTER_HIGH_OFFSET, 32'h0);
+    end
+    ahb.wait_done(last);
+    resp = ahb.result_resp[id];
+    data = ahb.result_data[id];
+    waits = ahb.result_waits[id];
+  endtask
+
   task automatic read_register(input logic [11:0] offset, output logic [31:0] data);
     int resp;
     int waits;
-    ahb.read(offset, resp, data, waits);
+    bus_read(offset, resp, data, waits);
     if (resp != OKAY) begin
       fail($sformatf("read of 0x%03h: response %0d", offset, resp));
     end else if (!is_counter(offset) && waits != 0) begin
@@ -676,6 +696,11 @@
     end
   endtask
 
+  task automatic read_high();
+    logic [31:0] data;
+    read_register(COUNTER_HIGH_OFFSET, data);
+  endtask
+
   task automatic expect_register(input logic [11:0] offset, input logic [31:0] expected);
     logic [31:0] data;
     read_register(offset, data);
@@ -706,7 +731,7 @@
   endtask
 
   // SPLITS may count a split up to 16 cycles after it issues, so its floor holds the tests answered before that
-  function automatic int splits_floor();
+  function automatic count_t splits_floor();
     for (int i = split_log_cycle.size() - 1; i >= 0; i--) begin
       if (split_log_cycle[i] + 16 <= cycle) begin
         return split_log_total[i];
@@ -715,7 +740,7 @@
     return 0;
   endfunction
 
-  function automatic int counter_value(input logic [11:0] offset, input bit upper);
+  function automatic count_t counter_value(input logic [11:0] offset, input bit upper);
     case (offset)
       TESTS_OFFSET: return count_tests;
       RECORDS_OFFSET: return count_records;
@@ -737,11 +762,96 @@
     endcase
   endfunction
 
+  // a read returns the low word: the count it stands for is the first at or above the model's lower bound
+  function automatic count_t full_count(input logic [31:0] low, input count_t lower);
+    count_t value;
+    value = {lower[47:32], low};
+    if (value < lower) begin
+      value = value + 48'h1_0000_0000;
+    end
+    return value;
+  endfunction
+
+  function automatic bit in_range(input logic [31:0] low, input count_t lower, input count_t upper);
+    return full_count(low, lower) <= upper;
+  endfunction
+
+  // COUNTER_HIGH as the model gives it, followed through every transfer at the pins. An OKAY counter read
+  // loads the high word of the count it returned, a fabric reset clears it, and a read of it must return it.
+  logic [15:0] high_word;
+  int          high_reads;
+  int          high_pipelined;
+  bit          bus_open;
+  bit          bus_counter;
+  bit          bus_high;
+  bit          bus_after_counter;
+  logic [11:0] bus_offset;
+  count_t      bus_lower;
+  int          bus_epoch;
+  int          bus_waits;
+
+  initial begin
+    high_word = '0;
+    high_reads = 0;
+    high_pipelined = 0;
+    bus_open = 1'b0;
+  end
+
+  function automatic logic [15:0] returned_high(input logic [31:0] low);
+    count_t value;
+    value = full_count(low, bus_lower);
+    if (bus_epoch != reset_epoch && value > before_reset_count(bus_offset)) begin
+      value = full_count(low, '0);
+    end
+    return value[47:32];
+  endfunction
+
+  always @(posedge hclk) begin
+    bit counter_ended;
+    string where_read;
+    counter_ended = 1'b0;
+    if (ahb_hresetn !== 1'b1) begin
+      high_word = '0;
+      bus_open = 1'b0;
+    end else begin
+      if (bus_open && ahb_hreadyout === 1'b1) begin
+        bus_open = 1'b0;
+        if (bus_counter && ahb_hresp === 1'b0) begin
+          high_word = returned_high(ahb_hrdata);
+          counter_ended = 1'b1;
+        end else if (bus_high) begin
+          where_read = "after other transfers";
+          if (bus_after_counter) begin
+            where_read = "directly after a counter read";
+          end
+          high_reads = high_reads + 1;
+          high_pipelined = high_pipelined + int'(bus_after_counter);
+          if (ahb_hresp !== 1'b0 || bus_waits != 0 || ahb_hrdata !== {16'd0, high_word}) begin
+            fail($sformatf("COUNTER_HIGH read %s: response %b after %0d wait states, %08h, expected %08h",
+                           where_read, ahb_hresp, bus_waits, ahb_hrdata, {16'd0, high_word}));
+          end
+        end
+      end else if (bus_open) begin
+        bus_waits = bus_waits + 1;
+      end
+      if (!bus_open && ahb_hsel === 1'b1 && ahb_htrans[1] === 1'b1 && ahb_hready === 1'b1) begin
+        bus_open = 1'b1;
+        bus_offset = ahb_haddr;
+        bus_counter = ahb_hwrite === 1'b0 && ahb_hsize === 3'd2 && is_counter(ahb_haddr);
+        bus_high = ahb_hwrite === 1'b0 && ahb_hsize === 3'd2 && ahb_haddr === COUNTER_HIGH_OFFSET;
+        bus_after_counter = counter_ended;
+        bus_lower = bus_counter ? counter_value(ahb_haddr, 1'b0) : '0;
+        bus_epoch = reset_epoch;
+        bus_waits = 0;
+      end
+    end
+  end
+
   // a counter read during traffic lies between the counts at its start and at its end
   task automatic check_counter(input logic [11:0] offset);
     logic [31:0] data;
-    int lower;
-    int upper;
+    count_t lower;
+    count_t upper;
     int epoch;
     epoch = reset_epoch;
     lower = counter_value(offset, 1'b0);
@@ -753,7 +863,7 @@
         upper = before_reset_count(offset);
       end
     end
-    if (int'(data) < lower || int'(data) > upper) begin
+    if (!in_range(data, lower, upper)) begin
       fail($sformatf("%s reads %0d, expected %0d to %0d", counter_name(offset), data, lower, upper));
     end
   endtask
@@ -1266,6 +1376,7 @@
     expect_register(ID_OFFSET, ID_VALUE);
     expect_register(TILE_ENABLE_OFFSET, 32'h00000FFF);
     expect_register(STATUS_OFFSET, 32'h00000FFF);
+    expect_register(COUNTER_HIGH_OFFSET, 32'd0);
     for (logic [11:0] offset = TESTS_OFFSET; offset <= SPLITS_OFFSET; offset = offset + 4) begin
       expect_register(offset, 32'd0);
     end
@@ -1284,8 +1395,8 @@
     wait_status(12'h5A5, 40);
 
     // ERROR responses leave every register as it was
-    bad_offsets = '{12'h00C, 12'h028, 12'h02C, 12'h030, 12'h040, 12'h100, 12'h400, 12'h800, 12'hFFC,
-                    12'h001, 12'h002, 12'h003, 12'h005, 12'h006, 12'h011, 12'h025, 12'h027};
+    bad_offsets = '{12'h00C, 12'h02C, 12'h030, 12'h040, 12'h100, 12'h400, 12'h800, 12'hFFC,
+                    12'h001, 12'h002, 12'h003, 12'h005, 12'h006, 12'h011, 12'h025, 12'h027, 12'h029, 12'h02B};
     foreach (bad_offsets[i]) begin
       expect_error(1'b0, 3'd2, bad_offsets[i]);
       expect_error(1'b1, 3'd2, bad_offsets[i]);
@@ -1297,13 +1408,17 @@
       expect_error(1'b0, bad_sizes[i], STATUS_OFFSET);
       expect_error(1'b0, bad_sizes[i], TESTS_OFFSET);
       expect_error(1'b0, bad_sizes[i], SPLITS_OFFSET);
+      read_high();
+      expect_error(1'b0, bad_sizes[i], COUNTER_HIGH_OFFSET);
       expect_error(1'b1, bad_sizes[i], TILE_ENABLE_OFFSET);
+      expect_error(1'b1, bad_sizes[i], COUNTER_HIGH_OFFSET);
     end
-    for (logic [11:0] offset = ID_OFFSET; offset <= SPLITS_OFFSET; offset = offset + 4) begin
+    for (logic [11:0] offset = ID_OFFSET; offset <= COUNTER_HIGH_OFFSET; offset = offset + 4) begin
       if (offset != TILE_ENABLE_OFFSET && offset != 12'h00C) begin
         expect_error(1'b1, 3'd2, offset);
       end
     end
+    read_high();
     expect_register(ID_OFFSET, ID_VALUE);
     expect_register(TILE_ENABLE_OFFSET, 32'h0000_05A5);
     expect_register(STATUS_OFFSET, 32'h0000_05A5);
@@ -1319,13 +1434,18 @@
     ahb.access(1'b0, 2'd2, 1'b1, 3'd2, 12'h00C, 32'h0, resp, data, waits);
     expect_register(TILE_ENABLE_OFFSET, 32'h0000_05A5);
 
-    // pipelined transfers, with other slaves' wait states between them
+    // pipelined transfers, with other slaves' wait states between them. Each counter read is followed by a read
+    // of COUNTER_HIGH in the next transfer.
     for (int round = 0; round < 40; round++) begin
       ids.delete();
       for (int i = 0; i < 6; i++) begin
-        case ($urandom_range(0, 5))
+        case ($urandom_range(0, 6))
           0: ids.push_back(ahb.post(1'b1, 2'd2, 1'b0, 3'd2, ID_OFFSET, 32'h0));
-          1: ids.push_back(ahb.post(1'b1, 2'd2, 1'b0, 3'd2, TESTS_OFFSET + 12'(4 * $urandom_range(0, 5)), 32'h0));
+          1: begin
+            ids.push_back(ahb.post(1'b1, 2'd2, 1'b0, 3'd2, TESTS_OFFSET + 12'(4 * $urandom_range(0, 5)), 32'h0));
+            ids.push_back(ahb.post(1'b1, 2'd2, 1'b0, 3'd2, COUNTER_HIGH_OFFSET, 32'h0));
+          end
+          6: ids.push_back(ahb.post(1'b1, 2'd2, 1'($urandom), 3'd2, COUNTER_HIGH_OFFSET, $urandom));
           2: ids.push_back(ahb.post(1'b0, 2'd2, 1'($urandom), 3'd2, TILE_ENABLE_OFFSET, 32'h0));
           3: ids.push_back(ahb.post(1'b1, 2'd2, 1'b1, 3'd2, 12'h00C, 32'h0));
           4: ids.push_back(ahb.post(1'b1, 2'($urandom_range(0, 1)), 1'b1, 3'd2, TILE_ENABLE_OFFSET, 32'h0));
@@ -1341,6 +1461,11 @@
             if (ahb.result_resp[id] != ERROR) begin
               fail("pipelined write to 0x00C was not answered with ERROR");
             end
+          end else if (ahb.requests[id].addr == COUNTER_HIGH_OFFSET && ahb.requests[id].write) begin
+            if (ahb.result_resp[id] != ERROR || ahb.result_waits[id] != 1) begin
+              fail($sformatf("pipelined write to COUNTER_HIGH: response %0d after %0d wait states",
+                             ahb.result_resp[id], ahb.result_waits[id]));
+            end
           end else if (ahb.result_resp[id] != OKAY) begin
             fail($sformatf("pipelined read of 0x%03h: response %0d", ahb.requests[id].addr, ahb.result_resp[id]));
           end else if (ahb.requests[id].addr == ID_OFFSET && ahb.result_data[id] != ID_VALUE) begin
@@ -1350,11 +1475,18 @@
           end else if (is_counter(ahb.requests[id].addr) && (ahb.result_data[id] != 0 || ahb.result_waits[id] == 0)) begin
             fail($sformatf("pipelined counter read of 0x%03h gave %08h after %0d wait states", ahb.requests[id].addr,
                            ahb.result_data[id], ahb.result_waits[id]));
+          end else if (ahb.requests[id].addr == COUNTER_HIGH_OFFSET
+                       && (ahb.result_data[id] != 0 || ahb.result_waits[id] != 0)) begin
+            fail($sformatf("pipelined read of COUNTER_HIGH gave %08h after %0d wait states", ahb.result_data[id],
+                           ahb.result_waits[id]));
           end
         end
       end
     end
     expect_register(TILE_ENABLE_OFFSET, 32'h0000_05A5);
+    if (high_pipelined == 0) begin
+      fail("no COUNTER_HIGH read directly after a counter read");
+    end
 
     // counters during and after traffic
     write_register(TILE_ENABLE_OFFSET, 32'h0000_0FFF);
@@ -1373,17 +1505,22 @@
     if (data !== 32'h0001_0FFF) begin
       fail($sformatf("STATUS in compute reset reads %08h, expected 00010fff", data));
     end
+    read_high();
     for (logic [11:0] offset = TESTS_OFFSET; offset <= SPLITS_OFFSET; offset = offset + 4) begin
-      ahb.read(offset, resp, data, waits);
+      bus_read(offset, resp, data, waits);
       if (resp != ERROR || waits != 1) begin
         fail($sformatf("counter read of 0x%03h in compute reset: response %0d after %0d wait states", offset, resp,
                        waits));
       end
     end
+    expect_error(1'b1, 3'd2, COUNTER_HIGH_OFFSET);
+    read_high();
     expect_register(ID_OFFSET, ID_VALUE);
     expect_register(TILE_ENABLE_OFFSET, 32'h0000_000F);
+    expect_register(STATUS_OFFSET, 32'h0001_0FFF);
     wait (rst_n === 1'b1);
     wait_compute_ready();
+    read_high();
     for (logic [11:0] offset = TESTS_OFFSET; offset <= SPLITS_OFFSET; offset = offset + 4) begin
       expect_register(offset, 32'd0);
     end
@@ -1401,8 +1538,8 @@
                                          input real rise_ns, input int offset_hclk);
     real post_ns;
     int epoch;
-    int lower;
-    int upper;
+    count_t lower;
+    count_t upper;
     int resp;
     int waits;
     logic [31:0] data;
@@ -1416,11 +1553,11 @@
     lower = counter_value(offset, 1'b0);
     ahb.read(offset, resp, data, waits);
     upper = counter_value(offset, 1'b1);
+    read_high();
     if (epoch == reset_epoch) begin
-      valid = int'(data) >= lower && int'(data) <= upper;
+      valid = in_range(data, lower, upper);
     end else begin
-      valid = (int'(data) >= lower && int'(data) <= before_reset_count(offset))
-              || (post_ns > rise_ns && int'(data) <= upper);
+      valid = in_range(data, lower, before_reset_count(offset)) || (post_ns > rise_ns && in_range(data, '0, upper));
     end
     if (resp == OKAY) begin
       read_okay = read_okay + 1;
@@ -1482,8 +1619,8 @@
     send_random(0, tests, 10);
     wait (rst_n === 1'b0);
     wait (rst_n === 1'b1);
-    ahb.read(TESTS_OFFSET, resp, data, waits);
-    if (resp == ABORTED || (resp == OKAY && int'(data) > count_tests)) begin
+    bus_read(TESTS_OFFSET, resp, data, waits);
+    if (resp == ABORTED || (resp == OKAY && !in_range(data, '0, count_tests))) begin
       fail($sformatf("TESTS read just after a compute reset: response %0d value %0d", resp, data));
     end
     drain(6000);
@@ -1525,6 +1662,7 @@
     compute_reset(60);
     hcycles(10);
     expect_register(STATUS_OFFSET, 32'h0001_0FFF);
+    read_high();
     wait (rst_n === 1'b1);
     wait_compute_ready();
     wait_status(12'h0F0, 40);
@@ -1579,7 +1717,7 @@
   task automatic quiet_read_waits(output int waits);
     int resp;
     logic [31:0] data;
-    ahb.read(SPLITS_OFFSET, resp, data, waits);
+    bus_read(SPLITS_OFFSET, resp, data, waits);
     if (resp != OKAY) begin
       fail($sformatf("quiet SPLITS read: response %0d", resp));
     end
@@ -1593,7 +1731,7 @@
     logic [31:0] data;
     quiet_read_waits(waits);
     for (int offset = 0; offset <= waits + 4; offset++) begin
-      int expected;
+      logic [31:0] expected;
       @(posedge hclk);
       id = ahb.post(1'b1, 2'd2, 1'b0, 3'd2, SPLITS_OFFSET, 32'h0);
       hcycles(offset);
@@ -1604,16 +1742,18 @@
         end
       join
       ahb.wait_done(id);
-      if (ahb.result_resp[id] == OKAY && ahb.result_data[id] != splits_returned) begin
+      if (ahb.result_resp[id] == OKAY && ahb.result_data[id] != splits_returned[31:0]) begin
         fail($sformatf("SPLITS read cut by a fabric reset gave %0d, expected %0d", ahb.result_data[id],
                        splits_returned));
       end
       wait (ahb_hresetn === 1'b0);
       id = ahb.post(1'b1, 2'd2, 1'b0, 3'd2, SPLITS_OFFSET, 32'h0);
+      void'(ahb.post(1'b1, 2'd2, 1'b0, 3'd2, COUNTER_HIGH_OFFSET, 32'h0));
       ahb.wait_done(id);
-      expected = splits_returned;
+      expected = splits_returned[31:0];
       if (with_compute) begin
-        if (ahb.result_resp[id] == OKAY && ahb.result_data[id] != 0 && ahb.result_data[id] != before_reset_count(SPLITS_OFFSET)) begin
+        if (ahb.result_resp[id] == OKAY && ahb.result_data[id] != 0
+            && ahb.result_data[id] != 32'(before_reset_count(SPLITS_OFFSET))) begin
           fail($sformatf("SPLITS read after both resets gave %0d", ahb.result_data[id]));
         end
         wait (rst_n === 1'b1);
@@ -1638,13 +1778,17 @@
     send_random(0, tests, 40);
     drain(4000);
 
-    // alone in mid-traffic, with TILE_ENABLE read or written in the first cycle after
+    // alone in mid-traffic, with TILE_ENABLE or COUNTER_HIGH read or TILE_ENABLE written in the first cycle
+    // after; COUNTER_HIGH reads 0 until the next counter read
     for (int i = 0; i < 6; i++) begin
       set_tiles(12'h3C3 ^ 12'(i));
       send_random(0, tests, 40);
       cycles($urandom_range(10, 150));
       ahb.reset(FABRIC_RESET_MIN + (i == 5 ? 30 : 0));
       wait (ahb_hresetn === 1'b0);
+      if (i == 4) begin
+        expect_register(COUNTER_HIGH_OFFSET, 32'd0);
+      end
       if (i % 2 == 0) begin
         expect_register(TILE_ENABLE_OFFSET, 32'h0000_0FFF);
       end else begin
@@ -1652,6 +1796,7 @@
         expect_register(TILE_ENABLE_OFFSET, 32'h0000_07E7);
         set_tiles(ALL_TILES);
       end
+      expect_register(COUNTER_HIGH_OFFSET, 32'd0);
       drain_with_reads(6000);
       wait_status(ALL_TILES, 40);
       check_all_counters();
@@ -1698,6 +1843,7 @@
       send_random(0, tests, 10);
       wait (ahb_hresetn === 1'b0);
       expect_register(TILE_ENABLE_OFFSET, 32'h0000_0FFF);
+      expect_register(COUNTER_HIGH_OFFSET, 32'd0);
       wait (rst_n === 1'b1);
       drain(6000);
       wait_compute_ready();
@@ -1789,6 +1935,8 @@
       $display("%0d counter reads, %0.1f wait states on average, %0d at most", counter_reads,
                real'(counter_waits) / real'(counter_reads), counter_waits_max);
     end
+    $display("%0d COUNTER_HIGH reads checked against the model, %0d of them directly after a counter read", high_reads,
+             high_pipelined);
     errors = errors + ahb.errors;
     if (errors == 0) begin
       $display("BENCH PASS");
