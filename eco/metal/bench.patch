--- a/tb/ciu_tb.sv
+++ b/tb/ciu_tb.sv
@@ -12,7 +12,7 @@
   localparam logic [11:0] INVALIDS_OFFSET = 12'h020;
   localparam logic [11:0] SPLITS_OFFSET = 12'h024;
   localparam logic [11:0] COUNTER_HIGH_OFFSET = 12'h028;
-  localparam logic [31:0] ID_VALUE = 32'h43495501;
+  localparam logic [31:0] ID_VALUE = 32'h43495502;
   localparam logic [11:0] ALL_TILES = 12'hFFF;
 
   localparam int OKAY = 0;
@@ -1382,7 +1382,8 @@
     end
 
     // TILE_ENABLE keeps bits 11:0
-    write_register(TILE_ENABLE_OFFSET, 32'hFFFF_FFFF);
+    // bit 31 is LOCK in this revision, so these writes leave it clear
+    write_register(TILE_ENABLE_OFFSET, 32'h7FFF_FFFF);
     expect_register(TILE_ENABLE_OFFSET, 32'h0000_0FFF);
     write_register(TILE_ENABLE_OFFSET, 32'h1234_5A5A);
     expect_register(TILE_ENABLE_OFFSET, 32'h0000_0A5A);
@@ -1390,7 +1391,7 @@
     write_register(TILE_ENABLE_OFFSET, 32'h0000_0000);
     expect_register(TILE_ENABLE_OFFSET, 32'h0000_0000);
     wait_status(12'h000, 40);
-    write_register(TILE_ENABLE_OFFSET, 32'hFFFF_F5A5);
+    write_register(TILE_ENABLE_OFFSET, 32'h7FFF_F5A5);
     expect_register(TILE_ENABLE_OFFSET, 32'h0000_05A5);
     wait_status(12'h5A5, 40);
 
@@ -1890,6 +1891,486 @@
     end
   endtask
 
+  // the response pins in each cycle of every data phase of ours, as hreadyout and hresp, with R where a fabric
+  // reset was sampled before the transfer ended
+  string phase_pins[$];
+  bit    phase_open;
+
+  initial begin
+    phase_open = 1'b0;
+  end
+
+  always @(posedge hclk) begin
+    int last;
+    string pins;
+    last = phase_pins.size() - 1;
+    if (phase_open) begin
+      pins = $sformatf("%b%b", ahb_hreadyout, ahb_hresp);
+      phase_pins[last] = phase_pins[last].len() == 0 ? pins : {phase_pins[last], " ", pins};
+      if (ahb_hresetn !== 1'b1) begin
+        phase_pins[last] = {phase_pins[last], " R"};
+      end
+      phase_open = ahb_hresetn === 1'b1 && ahb_hreadyout !== 1'b1;
+    end
+    if (!phase_open && ahb_hresetn === 1'b1 && ahb_hsel === 1'b1 && ahb_htrans[1] === 1'b1 && ahb_hready === 1'b1) begin
+      phase_pins.push_back("");
+      phase_open = 1'b1;
+    end
+  end
+
+  function automatic void expect_pins(input int index, input string expected, input string what);
+    if (index >= phase_pins.size()) begin
+      fail($sformatf("%s: no data phase at the pins", what));
+    end else if (phase_pins[index] != expected) begin
+      fail($sformatf("%s: hreadyout and hresp by cycle %s, expected %s", what, phase_pins[index], expected));
+    end
+  endfunction
+
+  // TILE_ENABLE as the bus sets it: every write that ends OKAY writes bits 11:0 and sets LOCK with bit 31,
+  // LOCK refuses every write, and only a fabric reset clears it
+  logic        model_lock;
+  logic [11:0] model_enables;
+  int          lock_refused;
+  int          lock_after_set;
+
+  function automatic logic [31:0] model_value();
+    return {model_lock, 19'd0, model_enables};
+  endfunction
+
+  function automatic void model_write(input logic [31:0] value);
+    if (!model_lock) begin
+      model_enables = value[11:0];
+      model_lock = value[31];
+    end else begin
+      lock_refused = lock_refused + 1;
+    end
+  endfunction
+
+  function automatic string transfer_text(input logic write, input logic [2:0] size, input logic [11:0] offset,
+                                          input logic [31:0] wdata);
+    if (write) begin
+      return $sformatf("write of %08h to 0x%03h size %0d", wdata, offset, size);
+    end
+    return $sformatf("read of 0x%03h size %0d", offset, size);
+  endfunction
+
+  // one transfer, checked at the pins: OKAY with no wait state, or ERROR in its two cycles
+  task automatic lock_transfer(input logic write, input logic [2:0] size, input logic [11:0] offset,
+                               input logic [31:0] wdata, input bit error, input string what);
+    int first;
+    int resp;
+    int waits;
+    logic [31:0] data;
+    first = phase_pins.size();
+    ahb.access(1'b1, 2'd2, write, size, offset, wdata, resp, data, waits);
+    @(negedge hclk);
+    what = $sformatf("%s, %s", what, transfer_text(write, size, offset, wdata));
+    if (resp != (error ? ERROR : OKAY)) begin
+      fail($sformatf("%s: response %0d, expected %0d", what, resp, error ? ERROR : OKAY));
+    end
+    expect_pins(first, error ? "01 11" : "10", what);
+  endtask
+
+  // a write of TILE_ENABLE, refused while LOCK is set, and the register read back
+  task automatic write_enable(input logic [31:0] value, input string what);
+    lock_transfer(1'b1, 3'd2, TILE_ENABLE_OFFSET, value, model_lock, what);
+    model_write(value);
+    expect_register(TILE_ENABLE_OFFSET, model_value());
+  endtask
+
+  // the enable pins through STATUS, and again once a wrong change would have reached them
+  task automatic expect_tiles();
+    wait_status(model_enables, 40);
+    hcycles(40);
+    expect_register(STATUS_OFFSET, {20'd0, model_enables});
+  endtask
+
+  task automatic lock_fabric_reset();
+    ahb.reset(FABRIC_RESET_MIN);
+    wait (ahb_hresetn === 1'b0);
+    wait (ahb_hresetn === 1'b1);
+    model_lock = 1'b0;
+    model_enables = ALL_TILES;
+  endtask
+
+  function automatic void expect_back_to_back(input int id, input int next, input string what);
+    if (ahb.result_start[next] != ahb.result_start[id] + 1) begin
+      fail($sformatf("%s: address phases %0d cycles apart", what, ahb.result_start[next] - ahb.result_start[id]));
+    end
+  endfunction
+
+  // groups of random transfers, most of them back to back, against the model
+  task automatic lock_random(input int rounds);
+    int ids[$];
+    logic [31:0] expected[$];
+    bit errors_expected[$];
+    bit sets_lock[$];
+    int first;
+    int id;
+    logic [31:0] value;
+    logic select;
+    logic [2:0] size;
+    string what;
+    int errors_before;
+    for (int round = 0; round < rounds; round++) begin
+      errors_before = errors;
+      first = phase_pins.size();
+      ids.delete();
+      expected.delete();
+      errors_expected.delete();
+      sets_lock.delete();
+      for (int i = 0; i < 6; i++) begin
+        value = {1'($urandom_range(0, 3) == 0), 19'($urandom), 12'($urandom)};
+        case ($urandom_range(0, 6))
+          0, 1, 2: begin
+            ids.push_back(ahb.post(1'b1, 2'd2, 1'b1, 3'd2, TILE_ENABLE_OFFSET, value));
+            errors_expected.push_back(model_lock);
+            sets_lock.push_back(!model_lock && value[31]);
+            model_write(value);
+            expected.push_back('0);
+          end
+          3, 4: begin
+            ids.push_back(ahb.post(1'b1, 2'd2, 1'b0, 3'd2, TILE_ENABLE_OFFSET, '0));
+            errors_expected.push_back(1'b0);
+            sets_lock.push_back(1'b0);
+            expected.push_back(model_value());
+          end
+          5: begin
+            size = 3'($urandom_range(0, 6));
+            size = size + 3'(size >= 2);
+            ids.push_back(ahb.post(1'b1, 2'd2, 1'b1, size, TILE_ENABLE_OFFSET, value | 32'h8000_0000));
+            errors_expected.push_back(1'b1);
+            sets_lock.push_back(1'b0);
+            expected.push_back('0);
+          end
+          default: begin
+            select = 1'($urandom);
+            ids.push_back(ahb.post(select, select ? 2'($urandom_range(0, 1)) : 2'd2, 1'b1, 3'd2, TILE_ENABLE_OFFSET,
+                                   value | 32'h8000_0000));
+            errors_expected.push_back(1'b0);
+            sets_lock.push_back(1'b0);
+            expected.push_back('0);
+          end
+        endcase
+      end
+      ahb.wait_idle();
+      @(negedge hclk);
+      foreach (ids[i]) begin
+        id = ids[i];
+        if (!ahb.requests[id].sel || !ahb.requests[id].trans[1]) begin
+          continue;
+        end
+        what = $sformatf("random round %0d transfer %0d, %s", round, i,
+                         transfer_text(ahb.requests[id].write, ahb.requests[id].size, ahb.requests[id].addr,
+                                       ahb.requests[id].wdata));
+        if (i > 0 && sets_lock[i - 1] && ahb.requests[id].write
+            && ahb.result_start[id] == ahb.result_start[ids[i - 1]] + 1) begin
+          lock_after_set = lock_after_set + 1;
+        end
+        if (ahb.result_resp[id] != (errors_expected[i] ? ERROR : OKAY)) begin
+          fail($sformatf("%s: response %0d, expected %0d", what, ahb.result_resp[id],
+                         errors_expected[i] ? ERROR : OKAY));
+        end else if (!ahb.requests[id].write && ahb.result_data[id] !== expected[i]) begin
+          fail($sformatf("%s: %08h, expected %08h", what, ahb.result_data[id], expected[i]));
+        end
+        expect_pins(first, errors_expected[i] ? "01 11" : "10", what);
+        first = first + 1;
+      end
+      expect_register(TILE_ENABLE_OFFSET, model_value());
+      if (round % 5 == 4) begin
+        expect_tiles();
+      end
+      // a fabric reset after a mismatch as well, so that each round is checked from a known state
+      if ((model_lock && $urandom_range(0, 2) == 0) || errors != errors_before) begin
+        lock_fabric_reset();
+      end
+    end
+  endtask
+
+  task automatic run_lock();
+    int tests;
+    int first;
+    int id;
+    int next;
+    int resp;
+    int waits;
+    string pins;
+    logic [31:0] data;
+    logic [2:0] bad_sizes[$];
+    logic [11:0] bad_offsets[$];
+    tests = load_case("directed");
+    limit_ns = 200 * 1000;
+    wait_reset_done();
+    ahb.other_ready_pct = 40;
+    model_lock = 1'b0;
+    model_enables = ALL_TILES;
+    lock_refused = 0;
+    lock_after_set = 0;
+
+    // reset values
+    expect_register(ID_OFFSET, ID_VALUE);
+    expect_register(TILE_ENABLE_OFFSET, 32'h0000_0FFF);
+    expect_tiles();
+
+    // unlocked: a write with bit 31 clear leaves LOCK clear, and bits 30:12 read 0
+    write_enable(32'h7FFF_F5A5, "unlocked");
+    expect_tiles();
+    write_enable(32'h0000_0A5A, "unlocked");
+    expect_tiles();
+
+    // refused transfers, and transfers that are not ours, leave LOCK clear
+    lock_transfer(1'b1, 3'd0, TILE_ENABLE_OFFSET, 32'h8000_0FFF, 1'b1, "unlocked");
+    lock_transfer(1'b1, 3'd3, TILE_ENABLE_OFFSET, 32'h8000_0FFF, 1'b1, "unlocked");
+    lock_transfer(1'b1, 3'd2, ID_OFFSET, 32'h8000_0FFF, 1'b1, "unlocked");
+    lock_transfer(1'b1, 3'd2, STATUS_OFFSET, 32'h8000_0FFF, 1'b1, "unlocked");
+    lock_transfer(1'b1, 3'd2, 12'h005, 32'h8000_0FFF, 1'b1, "unlocked");
+    lock_transfer(1'b1, 3'd2, 12'h00C, 32'h8000_0FFF, 1'b1, "unlocked");
+    ahb.access(1'b1, 2'd0, 1'b1, 3'd2, TILE_ENABLE_OFFSET, 32'h8000_0FFF, resp, data, waits);
+    ahb.access(1'b1, 2'd1, 1'b1, 3'd2, TILE_ENABLE_OFFSET, 32'h8000_0FFF, resp, data, waits);
+    ahb.access(1'b0, 2'd2, 1'b1, 3'd2, TILE_ENABLE_OFFSET, 32'h8000_0FFF, resp, data, waits);
+    expect_register(TILE_ENABLE_OFFSET, 32'h0000_0A5A);
+
+    // LOCK set with bits 11:0 unchanged, then every write refused
+    write_enable(32'h8000_0A5A, "LOCK set, enables as they were");
+    if (!model_lock) begin
+      fail("the model did not take LOCK");
+    end
+    expect_tiles();
+    write_enable(32'h0000_05A5, "locked, bit 31 clear");
+    write_enable(32'h8000_05A5, "locked, bit 31 set");
+    write_enable(32'hFFFF_FFFF, "locked");
+    write_enable(32'h0000_0000, "locked");
+    write_enable(32'h0000_0A5A, "locked, the same enables");
+    expect_tiles();
+
+    // locked: the other registers answer, and the other ERROR cases are as before
+    expect_register(ID_OFFSET, ID_VALUE);
+    read_high();
+    bad_sizes = '{3'd0, 3'd1, 3'd3, 3'd4, 3'd5, 3'd6, 3'd7};
+    foreach (bad_sizes[i]) begin
+      lock_transfer(1'b0, bad_sizes[i], TILE_ENABLE_OFFSET, '0, 1'b1, "locked");
+      lock_transfer(1'b1, bad_sizes[i], TILE_ENABLE_OFFSET, 32'h0000_0FFF, 1'b1, "locked");
+      lock_transfer(1'b0, bad_sizes[i], ID_OFFSET, '0, 1'b1, "locked");
+      lock_transfer(1'b0, bad_sizes[i], TESTS_OFFSET, '0, 1'b1, "locked");
+    end
+    bad_offsets = '{12'h001, 12'h002, 12'h003, 12'h005, 12'h006, 12'h007, 12'h00C, 12'h02C, 12'h104, 12'hFFC};
+    foreach (bad_offsets[i]) begin
+      lock_transfer(1'b0, 3'd2, bad_offsets[i], '0, 1'b1, "locked");
+      lock_transfer(1'b1, 3'd2, bad_offsets[i], 32'h0000_0FFF, 1'b1, "locked");
+    end
+    for (logic [11:0] offset = ID_OFFSET; offset <= COUNTER_HIGH_OFFSET; offset = offset + 4) begin
+      if (offset != TILE_ENABLE_OFFSET && offset != 12'h00C) begin
+        lock_transfer(1'b1, 3'd2, offset, 32'h0000_0FFF, 1'b1, "locked");
+      end
+    end
+    expect_register(ID_OFFSET, ID_VALUE);
+    expect_register(TILE_ENABLE_OFFSET, model_value());
+    expect_tiles();
+
+    // locked: counter reads with their wait states, during traffic and quiet
+    traffic_mode(100, 100);
+    send_range(0, tests < 60 ? tests : 60);
+    drain_with_reads(6000);
+    check_all_counters();
+    first = phase_pins.size();
+    ahb.read(TESTS_OFFSET, resp, data, waits);
+    @(negedge hclk);
+    if (resp != OKAY || waits < 1 || waits > 16 || data !== count_tests[31:0]) begin
+      fail($sformatf("locked, TESTS read: response %0d after %0d wait states, %0d, expected %0d", resp, waits, data,
+                     count_tests));
+    end
+    pins = "";
+    repeat (waits) begin
+      pins = {pins, "00 "};
+    end
+    expect_pins(first, {pins, "10"}, "locked, TESTS read");
+    read_high();
+    expect_register(TILE_ENABLE_OFFSET, model_value());
+
+    // a fabric reset clears LOCK and sets every enable
+    lock_fabric_reset();
+    expect_register(TILE_ENABLE_OFFSET, 32'h0000_0FFF);
+    expect_tiles();
+    write_enable(32'h0000_0123, "after a fabric reset");
+    expect_tiles();
+
+    // LOCK set together with new enables
+    write_enable(32'h8000_0C3C, "LOCK set with new enables");
+    expect_tiles();
+    write_enable(32'h0000_0123, "locked");
+    expect_tiles();
+    lock_fabric_reset();
+    expect_register(TILE_ENABLE_OFFSET, 32'h0000_0FFF);
+    expect_tiles();
+
+    // back to back: a write directly after the write that sets LOCK is refused
+    first = phase_pins.size();
+    id = ahb.post(1'b1, 2'd2, 1'b1, 3'd2, TILE_ENABLE_OFFSET, 32'h8000_0F00);
+    next = ahb.post(1'b1, 2'd2, 1'b1, 3'd2, TILE_ENABLE_OFFSET, 32'h0000_00FF);
+    ahb.wait_done(next);
+    @(negedge hclk);
+    expect_back_to_back(id, next, "write after the write that sets LOCK");
+    if (ahb.result_resp[id] != OKAY || ahb.result_resp[next] != ERROR) begin
+      fail($sformatf("write setting LOCK, then a write: responses %0d and %0d, expected %0d and %0d",
+                     ahb.result_resp[id], ahb.result_resp[next], OKAY, ERROR));
+    end
+    expect_pins(first, "10", "write setting LOCK, followed by a write");
+    expect_pins(first + 1, "01 11", "write directly after the write that sets LOCK");
+    model_write(32'h8000_0F00);
+    model_write(32'h0000_00FF);
+    expect_register(TILE_ENABLE_OFFSET, model_value());
+    expect_tiles();
+    lock_fabric_reset();
+
+    // a write directly after a write with bit 31 clear and bit 30 set is taken
+    first = phase_pins.size();
+    id = ahb.post(1'b1, 2'd2, 1'b1, 3'd2, TILE_ENABLE_OFFSET, 32'h4000_0A0A);
+    next = ahb.post(1'b1, 2'd2, 1'b1, 3'd2, TILE_ENABLE_OFFSET, 32'h0000_0505);
+    ahb.wait_done(next);
+    @(negedge hclk);
+    expect_back_to_back(id, next, "write after a write with bit 31 clear");
+    if (ahb.result_resp[id] != OKAY || ahb.result_resp[next] != OKAY) begin
+      fail($sformatf("write with bit 31 clear, then a write: responses %0d and %0d, expected %0d and %0d",
+                     ahb.result_resp[id], ahb.result_resp[next], OKAY, OKAY));
+    end
+    expect_pins(first, "10", "write with bit 31 clear, followed by a write");
+    expect_pins(first + 1, "10", "write directly after a write with bit 31 clear");
+    model_write(32'h4000_0A0A);
+    model_write(32'h0000_0505);
+    expect_register(TILE_ENABLE_OFFSET, model_value());
+    expect_tiles();
+
+    // a write directly behind a refused write with bit 31 set is taken
+    first = phase_pins.size();
+    id = ahb.post(1'b1, 2'd2, 1'b1, 3'd0, TILE_ENABLE_OFFSET, 32'h8000_0F0F);
+    next = ahb.post(1'b1, 2'd2, 1'b1, 3'd2, TILE_ENABLE_OFFSET, 32'h0000_0707);
+    ahb.wait_done(next);
+    @(negedge hclk);
+    if (ahb.result_start[next] != ahb.result_start[id] + 2) begin
+      fail($sformatf("write behind a refused write: address phases %0d cycles apart, expected 2",
+                     ahb.result_start[next] - ahb.result_start[id]));
+    end
+    if (ahb.result_resp[id] != ERROR || ahb.result_resp[next] != OKAY) begin
+      fail($sformatf("refused write with bit 31 set, then a write: responses %0d and %0d, expected %0d and %0d",
+                     ahb.result_resp[id], ahb.result_resp[next], ERROR, OKAY));
+    end
+    expect_pins(first, "01 11", "refused write with bit 31 set, followed by a write");
+    expect_pins(first + 1, "10", "write directly behind a refused write with bit 31 set");
+    model_write(32'h0000_0707);
+    expect_register(TILE_ENABLE_OFFSET, model_value());
+    expect_tiles();
+
+    // a read directly after the write that sets LOCK returns it
+    first = phase_pins.size();
+    id = ahb.post(1'b1, 2'd2, 1'b1, 3'd2, TILE_ENABLE_OFFSET, 32'h8000_0333);
+    next = ahb.post(1'b1, 2'd2, 1'b0, 3'd2, TILE_ENABLE_OFFSET, 32'h0);
+    ahb.wait_done(next);
+    @(negedge hclk);
+    expect_back_to_back(id, next, "read after the write that sets LOCK");
+    model_write(32'h8000_0333);
+    if (ahb.result_resp[id] != OKAY || ahb.result_resp[next] != OKAY || ahb.result_data[next] !== model_value()) begin
+      fail($sformatf("write setting LOCK, then a read: responses %0d and %0d, read %08h, expected %08h",
+                     ahb.result_resp[id], ahb.result_resp[next], ahb.result_data[next], model_value()));
+    end
+    expect_pins(first, "10", "write setting LOCK, followed by a read");
+    expect_pins(first + 1, "10", "read directly after the write that sets LOCK");
+    expect_tiles();
+
+    // a fabric reset sampled at the end of the second ERROR cycle of a refused write
+    first = phase_pins.size();
+    id = ahb.post(1'b1, 2'd2, 1'b1, 3'd2, TILE_ENABLE_OFFSET, 32'h0000_0CCC);
+    do begin
+      @(posedge hclk);
+    end while (!(ahb_hsel === 1'b1 && ahb_htrans === 2'd2 && ahb_hready === 1'b1 && ahb_hwrite === 1'b1
+                 && ahb_haddr === TILE_ENABLE_OFFSET));
+    ahb.reset(FABRIC_RESET_MIN);
+    ahb.wait_done(id);
+    wait (ahb_hresetn === 1'b1);
+    @(negedge hclk);
+    if (ahb.result_resp[id] != ABORTED) begin
+      fail($sformatf("locked write cut by a fabric reset in its second ERROR cycle: response %0d", ahb.result_resp[id]));
+    end
+    expect_pins(first, "01 11 R", "locked write cut by a fabric reset in its second ERROR cycle");
+    model_lock = 1'b0;
+    model_enables = ALL_TILES;
+    expect_register(TILE_ENABLE_OFFSET, 32'h0000_0FFF);
+    expect_tiles();
+    write_enable(32'h0000_0E7E, "after a fabric reset in an ERROR response");
+    expect_tiles();
+
+    // a fabric reset sampled at the edge that ends the data phase of a write setting LOCK wins over the write
+    first = phase_pins.size();
+    id = ahb.post(1'b1, 2'd2, 1'b1, 3'd2, TILE_ENABLE_OFFSET, 32'h8000_0555);
+    do begin
+      @(posedge hclk);
+    end while (!(ahb_hsel === 1'b1 && ahb_htrans === 2'd2 && ahb_hready === 1'b1 && ahb_hwrite === 1'b1
+                 && ahb_haddr === TILE_ENABLE_OFFSET));
+    // The reset starts at the next falling edge, so it is set here and not through the reset task, which
+    // waits for one more edge. The master leaves HWDATA alone in reset, so the data phase is driven here.
+    ahb.reset_left = FABRIC_RESET_MIN;
+    @(negedge hclk);
+    force ahb_hwdata = 32'h8000_0555;
+    ahb.wait_done(id);
+    @(negedge hclk);
+    release ahb_hwdata;
+    wait (ahb_hresetn === 1'b1);
+    @(negedge hclk);
+    if (ahb.result_resp[id] != ABORTED) begin
+      fail($sformatf("write setting LOCK cut by a fabric reset at the end of its data phase: response %0d",
+                     ahb.result_resp[id]));
+    end
+    expect_pins(first, "10 R", "write setting LOCK cut by a fabric reset at the end of its data phase");
+    model_lock = 1'b0;
+    model_enables = ALL_TILES;
+    expect_register(TILE_ENABLE_OFFSET, 32'h0000_0FFF);
+    expect_tiles();
+    write_enable(32'h8000_0321, "after a fabric reset that met a write setting LOCK");
+    expect_tiles();
+
+    // a write with bit 31 set whose address phase is in the last cycle of a fabric reset is not taken
+    ahb.reset(FABRIC_RESET_MIN);
+    wait (ahb.reset_left == 0);
+    // the master drives no transfer in reset, so the address phase is forced onto the pins
+    force ahb_hsel = 1'b1;
+    force ahb_htrans = 2'd2;
+    force ahb_hwrite = 1'b1;
+    force ahb_hsize = 3'd2;
+    force ahb_haddr = TILE_ENABLE_OFFSET;
+    force ahb_hready = 1'b1;
+    force ahb_hwdata = 32'h8000_0A5A;
+    @(posedge hclk);
+    if (ahb_hresetn !== 1'b0) begin
+      fail("write forced in the last cycle of a fabric reset: ahb_hresetn not low in its address phase");
+    end
+    @(negedge hclk);
+    release ahb_hsel;
+    release ahb_htrans;
+    release ahb_hwrite;
+    release ahb_hsize;
+    release ahb_haddr;
+    release ahb_hready;
+    @(posedge hclk);
+    if (ahb_hresetn !== 1'b1) begin
+      fail("write forced in the last cycle of a fabric reset: ahb_hresetn not high in the cycle after it");
+    end
+    @(negedge hclk);
+    release ahb_hwdata;
+    model_lock = 1'b0;
+    model_enables = ALL_TILES;
+    expect_register(TILE_ENABLE_OFFSET, 32'h0000_0FFF);
+    expect_tiles();
+    write_enable(32'h0000_0BDB, "after a fabric reset with a write in its last cycle");
+    expect_tiles();
+
+    // random transfers against the model
+    lock_random(40);
+    lock_fabric_reset();
+    expect_register(TILE_ENABLE_OFFSET, 32'h0000_0FFF);
+    expect_tiles();
+    $display("lock: %0d transfers at the pins, %0d writes refused by LOCK, %0d random writes directly after it was set",
+             phase_pins.size(), lock_refused, lock_after_set);
+  endtask
+
   task automatic run_test(input string name);
     case (name)
       "directed": run_directed();
@@ -1901,6 +2382,7 @@
       "reset_compute": run_reset_compute();
       "reset_fabric": run_reset_fabric();
       "reset_both": run_reset_both();
+      "lock": run_lock();
       default: fail($sformatf("unknown run %s", name));
     endcase
   endtask
