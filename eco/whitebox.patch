--- a/tests/whitebox/counter_wrap_tb.sv
+++ b/tests/whitebox/counter_wrap_tb.sv
@@ -3,9 +3,15 @@
 module counter_wrap_tb;
 
   localparam int OKAY = 0;
+  localparam int ERROR = 1;
+  localparam int ABORTED = 2;
+  localparam logic [11:0] ID_OFFSET = 12'h000;
   localparam logic [11:0] STATUS_OFFSET = 12'h008;
   localparam logic [11:0] TESTS_OFFSET = 12'h010;
+  localparam logic [11:0] RECORDS_OFFSET = 12'h014;
+  localparam logic [11:0] ROOTS_OFFSET = 12'h018;
   localparam logic [11:0] SPLITS_OFFSET = 12'h024;
+  localparam logic [11:0] COUNTER_HIGH_OFFSET = 12'h028;
 
   logic         clk;
   logic         hclk;
@@ -81,22 +87,53 @@
 
   int errors;
   int reads;
+  int high_reads;
 
-  task automatic expect_counter(input int index, input logic [31:0] expected, input string label);
+  string names [6] = '{"TESTS", "RECORDS", "ROOTS", "CLUSTERS", "INVALIDS", "SPLITS"};
+
+  // a counter and then COUNTER_HIGH, which together give the 48-bit count
+  task automatic expect_counter(input int index, input logic [47:0] expected, input string label);
     int          resp;
     int          waits;
-    logic [31:0] data;
-    ahb.read(TESTS_OFFSET + 12'(4 * index), resp, data, waits);
+    int          high_resp;
+    int          high_waits;
+    logic [31:0] low;
+    logic [31:0] high;
+    ahb.read(TESTS_OFFSET + 12'(4 * index), resp, low, waits);
+    ahb.read(COUNTER_HIGH_OFFSET, high_resp, high, high_waits);
     reads++;
-    if (resp != OKAY || data !== expected || waits < 1 || waits > 16) begin
+    if (resp != OKAY || waits < 1 || waits > 16 || high_resp != OKAY || high_waits != 0
+        || {high, low} !== {16'd0, expected}) begin
+      errors++;
+      $display("counters: %s read %04h_%08h with COUNTER_HIGH %08h (responses %0d and %0d, %0d and %0d wait states), expected %04h_%08h",
+               label, high[15:0], low, high, resp, high_resp, waits, high_waits, expected[47:32], expected[31:0]);
+    end
+  endtask
+
+  task automatic expect_high(input logic [15:0] expected, input string label);
+    int          resp;
+    int          waits;
+    logic [31:0] data;
+    ahb.read(COUNTER_HIGH_OFFSET, resp, data, waits);
+    high_reads++;
+    if (resp != OKAY || waits != 0 || data !== {16'd0, expected}) begin
       errors++;
-      $display("counters: %s read 0x%08h (response %0d, %0d wait states), expected 0x%08h, bit 29 %b against %b",
-               label, data, resp, waits, expected, data[29], expected[29]);
+      $display("counters: COUNTER_HIGH %s read %08h (response %0d, %0d wait states), expected %08h", label, data,
+               resp, waits, {16'd0, expected});
     end
   endtask
 
+  // an ERROR at once comes after one wait state, the first cycle of the response
+  function automatic void expect_response(input int resp, input int waits, input int expected, input bit at_once,
+                                          input string label);
+    if (resp != expected || (at_once && waits != 1)) begin
+      errors++;
+      $display("counters: %s got response %0d after %0d wait states, expected %0d", label, resp, waits, expected);
+    end
+  endfunction
+
   // counters are written between their gated clock edges, which never come while no event is pending
-  task automatic deposit(input int index, input logic [31:0] value);
+  task automatic deposit(input int index, input logic [47:0] value);
     @(negedge clk);
     case (index)
       0: dut.u_rec_in.u_tests.count = value;
@@ -119,52 +156,306 @@
     repeat (20) @(posedge clk);
   endtask
 
-  string names [6] = '{"TESTS", "RECORDS", "ROOTS", "CLUSTERS", "INVALIDS", "SPLITS"};
+  // events of one counter: its step held high for the given number of cycles, or as many splits in one cycle
+  task automatic count_events(input int index, input int number);
+    if (index == 5) begin
+      split_burst('{12'((1 << number) - 1)});
+    end else begin
+      @(negedge clk);
+      case (index)
+        0: force dut.u_rec_in.u_tests.step = 1'b1;
+        1: force dut.u_return.u_records.step = 1'b1;
+        2: force dut.u_return.u_roots.step = 1'b1;
+        3: force dut.u_return.u_clusters.step = 1'b1;
+        default: force dut.u_return.u_invalids.step = 1'b1;
+      endcase
+      repeat (number) @(negedge clk);
+      case (index)
+        0: release dut.u_rec_in.u_tests.step;
+        1: release dut.u_return.u_records.step;
+        2: release dut.u_return.u_roots.step;
+        3: release dut.u_return.u_clusters.step;
+        default: release dut.u_return.u_invalids.step;
+      endcase
+      repeat (20) @(posedge clk);
+    end
+  endtask
 
-  initial begin
-    logic [31:0] pattern;
+  task automatic wait_compute_ready();
     int          resp;
     int          waits;
     logic [31:0] status;
+    do begin
+      ahb.read(STATUS_OFFSET, resp, status, waits);
+    end while (status[16] !== 1'b0);
+  endtask
+
+  task automatic wait_compute_reset_seen();
+    int          resp;
+    int          waits;
+    logic [31:0] status;
+    do begin
+      ahb.read(STATUS_OFFSET, resp, status, waits);
+    end while (status[16] !== 1'b1);
+  endtask
+
+  task automatic compute_reset(input int length);
+    @(negedge clk);
+    rst_n = 1'b0;
+    repeat (length) @(negedge clk);
+    rst_n = 1'b1;
+  endtask
+
+  // A compute reset sampled one clk cycle after the snapshot is taken cuts the acknowledge to one cycle, which
+  // the fabric side misses at these clock phases, so the read ends with ERROR while the snapshot holds the new
+  // count. Two or three cycles after, the acknowledge is seen first and the read ends OKAY.
+  int late_okay;
+  int late_error;
+
+  task automatic read_meeting_reset(input int round);
+    int          id;
+    int          resp;
+    logic [15:0] held;
+    logic [15:0] fresh;
+    logic [47:0] value;
+    held = 16'h1000 + 16'(round);
+    fresh = 16'h2000 + 16'(round);
+    value = {fresh, 32'h0000_0100 + 32'(round)};
+    deposit(0, {held, 32'h0000_0040});
+    expect_counter(0, {held, 32'h0000_0040}, "TESTS before a reset that meets a read");
+    deposit(1, value);
+    id = ahb.post(1'b1, 2'd2, 1'b0, 3'd2, RECORDS_OFFSET, 32'h0);
+    @(posedge dut.u_regs.acknowledge);
+    repeat (round % 3) @(posedge clk);
+    compute_reset(16);
+    ahb.wait_done(id);
+    resp = ahb.result_resp[id];
+    if (resp == OKAY) begin
+      late_okay++;
+      if (ahb.result_data[id] !== value[31:0]) begin
+        errors++;
+        $display("counters: RECORDS read meeting a compute reset gave %08h, expected %08h", ahb.result_data[id],
+                 value[31:0]);
+      end
+      expect_high(fresh, "after an OKAY read that met a compute reset");
+    end else if (resp == ERROR) begin
+      late_error++;
+      if (dut.u_regs.snapshot !== value) begin
+        errors++;
+        $display("counters: RECORDS read ended with ERROR before its snapshot was taken");
+      end
+      expect_high(held, "after a read that ended with ERROR, its snapshot taken");
+    end else begin
+      errors++;
+      $display("counters: RECORDS read meeting a compute reset got response %0d", resp);
+    end
+    wait (rst_n === 1'b1);
+    wait_compute_ready();
+  endtask
+
+  // The indication and the acknowledge can pass their synchronisers in the same hclk cycle, which the
+  // specification ends with ERROR. Simulation never gives it, so the indication is forced for that cycle.
+  task automatic read_meeting_indication();
+    int          id;
+    logic [47:0] value;
+    value = 48'h3C3C_0000_0200;
+    deposit(0, 48'h4B4B_0000_0080);
+    expect_counter(0, 48'h4B4B_0000_0080, "TESTS before the indication meets the acknowledge");
+    deposit(1, value);
+    id = ahb.post(1'b1, 2'd2, 1'b0, 3'd2, RECORDS_OFFSET, 32'h0);
+    do begin
+      @(posedge hclk);
+      #0.1;
+    end while (dut.u_regs.acknowledge_seen !== 1'b1);
+    force dut.u_regs.compute_reset_seen = 1'b1;
+    @(posedge hclk);
+    #0.1;
+    release dut.u_regs.compute_reset_seen;
+    ahb.wait_done(id);
+    expect_response(ahb.result_resp[id], ahb.result_waits[id], ERROR, 1'b0,
+                    "RECORDS read with the indication and the acknowledge in one cycle");
+    expect_high(16'h4B4B, "after the indication and the acknowledge in one cycle");
+    deposit(1, 48'd0);
+  endtask
+
+  // A fabric reset in each cycle of a counter read clears COUNTER_HIGH, also when it is first sampled at the
+  // edge that ends the read's last cycle, after the read data has been driven.
+  int reset_in_last_cycle;
+
+  task automatic fabric_reset_in_read(input int offset);
+    int    id;
+    logic  last_cycle;
+    string label;
+    deposit(0, 48'h7E7E_0000_0060);
+    expect_counter(0, 48'h7E7E_0000_0060, "TESTS before a fabric reset in a read");
+    deposit(2, {16'h6D00 + 16'(offset), 32'h0000_0070});
+    @(posedge hclk);
+    id = ahb.post(1'b1, 2'd2, 1'b0, 3'd2, ROOTS_OFFSET, 32'h0);
+    repeat (offset) @(posedge hclk);
+    ahb.reset(4);
+    @(negedge ahb_hresetn);
+    last_cycle = ahb_hreadyout === 1'b1 && ahb.data_valid && ahb.data_id == id;
+    reset_in_last_cycle += int'(last_cycle);
+    ahb.wait_done(id);
+    if (ahb.result_resp[id] == OKAY ? ahb.result_data[id] !== 32'h0000_0070 : ahb.result_resp[id] != ABORTED) begin
+      errors++;
+      $display("counters: ROOTS read with a fabric reset %0d cycles after it was posted got %08h with response %0d",
+               offset, ahb.result_data[id], ahb.result_resp[id]);
+    end
+    label = "after a fabric reset in a counter read";
+    if (last_cycle) begin
+      label = "after a fabric reset at the end of a counter read";
+    end
+    expect_high(16'h0000, label);
+  endtask
+
+  initial begin
+    logic [47:0] pattern;
+    int          resp;
+    int          waits;
+    int          id;
+    int          high_id;
+    logic [31:0] data;
     errors = 0;
     reads = 0;
+    high_reads = 0;
+    late_okay = 0;
+    late_error = 0;
+    reset_in_last_cycle = 0;
 
     // both resets, then wait for STATUS bit 16 to clear
     rst_n = 1'b0;
     ahb.reset(4);
     repeat (16) @(posedge clk);
     rst_n = 1'b1;
-    do begin
-      ahb.read(STATUS_OFFSET, resp, status, waits);
-    end while (status[16] !== 1'b0);
+    wait_compute_ready();
+    expect_high(16'h0000, "after both resets");
 
-    // every counter with each upper bit at both values
+    // every counter with each bit of both words at both values
     for (int index = 0; index < 6; index++) begin
-      pattern = 32'h6AC3_5A00 | 32'(index);
+      pattern = {16'hA5C3, 32'h6AC3_5A00 | 32'(index)};
       deposit(index, pattern);
       expect_counter(index, pattern, names[index]);
       deposit(index, ~pattern);
       expect_counter(index, ~pattern, names[index]);
-      deposit(index, 32'd0);
+      deposit(index, 48'd0);
     end
 
-    // SPLITS counts across bit 29, bit 30 and the wrap
-    deposit(5, 32'h1FFF_FFFD);
-    expect_counter(5, 32'h1FFF_FFFD, "SPLITS before 2^29");
+    // SPLITS counts across bit 29, bit 30 and 2^32
+    deposit(5, 48'h1FFF_FFFD);
+    expect_counter(5, 48'h1FFF_FFFD, "SPLITS before 2^29");
     split_burst('{12'hFFF, 12'h001});
-    expect_counter(5, 32'h2000_000A, "SPLITS across 2^29");
-    deposit(5, 32'h3FFF_FFF7);
+    expect_counter(5, 48'h2000_000A, "SPLITS across 2^29");
+    deposit(5, 48'h3FFF_FFF7);
     split_burst('{12'h0F0, 12'h00F, 12'h800});
-    expect_counter(5, 32'h4000_0000, "SPLITS across 2^30");
-    deposit(5, 32'hFFFF_FFF8);
+    expect_counter(5, 48'h4000_0000, "SPLITS across 2^30");
+    deposit(5, 48'hFFFF_FFF8);
+    split_burst('{12'hFFF});
+    expect_counter(5, 48'h1_0000_0004, "SPLITS across 2^32");
+    deposit(5, 48'hFFFF_FFFF_FFF8);
     split_burst('{12'hFFF});
-    expect_counter(5, 32'h0000_0004, "SPLITS across 2^32");
+    expect_counter(5, 48'h0000_0000_0004, "SPLITS across 2^48");
+
+    // every counter carried by its own events across 2^32 and 2^48
+    for (int index = 0; index < 6; index++) begin
+      deposit(index, 48'h0000_FFFF_FFFD);
+      expect_counter(index, 48'h0000_FFFF_FFFD, {names[index], " below 2^32"});
+      count_events(index, 5);
+      expect_counter(index, 48'h0001_0000_0002, {names[index], " across 2^32"});
+      deposit(index, 48'hFFFF_FFFF_FFFE);
+      expect_counter(index, 48'hFFFF_FFFF_FFFE, {names[index], " below 2^48"});
+      count_events(index, 5);
+      expect_counter(index, 48'h0000_0000_0003, {names[index], " across 2^48"});
+      deposit(index, 48'd0);
+    end
+
+    // COUNTER_HIGH holds the last OKAY read through deposits, other reads and a write to it
+    deposit(0, 48'h1234_0000_0010);
+    expect_counter(0, 48'h1234_0000_0010, "TESTS");
+    deposit(1, 48'h5678_0000_0020);
+    expect_high(16'h1234, "after a deposit into RECORDS");
+    ahb.write(COUNTER_HIGH_OFFSET, 32'h0000_5678, resp, waits);
+    expect_response(resp, waits, ERROR, 1'b1, "write to COUNTER_HIGH");
+    expect_high(16'h1234, "after a write to it");
+    ahb.read(ID_OFFSET, resp, data, waits);
+    ahb.read(STATUS_OFFSET, resp, data, waits);
+    expect_high(16'h1234, "after reads of ID and STATUS");
+
+    // a read in the transfer after a counter read returns that read's high word
+    id = ahb.post(1'b1, 2'd2, 1'b0, 3'd2, RECORDS_OFFSET, 32'h0);
+    high_id = ahb.post(1'b1, 2'd2, 1'b0, 3'd2, COUNTER_HIGH_OFFSET, 32'h0);
+    ahb.wait_done(high_id);
+    high_reads++;
+    if (ahb.result_resp[id] != OKAY || ahb.result_data[id] !== 32'h0000_0020 || ahb.result_resp[high_id] != OKAY
+        || ahb.result_waits[high_id] != 0 || ahb.result_data[high_id] !== 32'h0000_5678) begin
+      errors++;
+      $display("counters: RECORDS read %08h (response %0d), then COUNTER_HIGH in the next transfer %08h (response %0d, %0d wait states), expected 00000020 and 00005678",
+               ahb.result_data[id], ahb.result_resp[id], ahb.result_data[high_id], ahb.result_resp[high_id],
+               ahb.result_waits[high_id]);
+    end
+
+    // a counter read that gets ERROR at once leaves it
+    deposit(0, 48'h9ABC_0000_0030);
+    ahb.access(1'b1, 2'd2, 1'b0, 3'd1, TESTS_OFFSET, 32'h0, resp, data, waits);
+    expect_response(resp, waits, ERROR, 1'b1, "halfword read of TESTS");
+    expect_high(16'h5678, "after a counter read of the wrong size");
+
+    // a compute reset leaves it, and it reads with no wait state while STATUS bit 16 is 1
+    fork
+      compute_reset(200);
+    join_none
+    wait_compute_reset_seen();
+    expect_high(16'h5678, "while STATUS bit 16 is 1");
+    ahb.read(TESTS_OFFSET, resp, data, waits);
+    expect_response(resp, waits, ERROR, 1'b1, "TESTS read in compute reset");
+    expect_high(16'h5678, "after a counter read in compute reset");
+    wait (rst_n === 1'b1);
+    wait_compute_ready();
+    expect_high(16'h5678, "after a compute reset");
+    expect_counter(0, 48'd0, "TESTS after a compute reset");
+
+    // a counter read that ends with ERROR after waiting, its snapshot already taken
+    for (int round = 0; round < 12; round++) begin
+      read_meeting_reset(round);
+    end
+    if (late_error == 0 || late_okay == 0) begin
+      errors++;
+      $display("counters: reads meeting a compute reset ended %0d times OKAY and %0d times with ERROR, both must come up",
+               late_okay, late_error);
+    end
+
+    // the indication and the acknowledge seen in one hclk cycle
+    read_meeting_indication();
+
+    // a fabric reset clears it, also when it abandons a counter read
+    deposit(2, 48'hCAFE_0000_0050);
+    expect_counter(2, 48'hCAFE_0000_0050, "ROOTS before a fabric reset");
+    ahb.reset(4);
+    wait (ahb_hresetn === 1'b0);
+    expect_high(16'h0000, "after a fabric reset");
+    expect_counter(2, 48'hCAFE_0000_0050, "ROOTS after a fabric reset");
+    id = ahb.post(1'b1, 2'd2, 1'b0, 3'd2, ROOTS_OFFSET, 32'h0);
+    repeat (2) @(posedge hclk);
+    ahb.reset(4);
+    ahb.wait_done(id);
+    expect_response(ahb.result_resp[id], ahb.result_waits[id], ABORTED, 1'b0, "ROOTS read cut by a fabric reset");
+    wait (ahb_hresetn === 1'b0);
+    expect_high(16'h0000, "after a fabric reset that abandoned a counter read");
+    for (int offset = 0; offset < 12; offset++) begin
+      fabric_reset_in_read(offset);
+    end
+    if (reset_in_last_cycle == 0) begin
+      errors++;
+      $display("counters: no fabric reset was first sampled at the end of a counter read's last cycle");
+    end
 
     errors += ahb.errors;
     if (errors == 0) begin
-      $display("counters: pass, %0d counter reads, bits 29 to 31 seen at 0 and 1 in all six counters, SPLITS across 2^29, 2^30 and 2^32", reads);
+      $display("counters: pass, %0d reads of a counter and COUNTER_HIGH, %0d more of COUNTER_HIGH, every bit of the 48 seen at 0 and 1 in all six counters, each counter across 2^32 and 2^48, SPLITS also across 2^29 and 2^30, %0d reads meeting a compute reset ended OKAY and %0d with ERROR, a fabric reset at the end of a counter read %0d times",
+               reads, high_reads, late_okay, late_error, reset_in_last_cycle);
     end else begin
-      $display("counters: FAIL, %0d errors in %0d counter reads", errors, reads);
+      $display("counters: FAIL, %0d errors in %0d counter reads and %0d more reads of COUNTER_HIGH", errors, reads,
+               high_reads);
       $error("counters: FAIL");
     end
     $finish;
