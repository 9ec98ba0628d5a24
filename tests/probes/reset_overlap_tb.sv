`timescale 1ns / 1ps

module reset_overlap_tb;

  localparam int OKAY = 0;
  localparam int ERROR = 1;
  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [11:0] STATUS_OFFSET = 12'h008;
  localparam logic [11:0] TESTS_OFFSET = 12'h010;
  localparam logic [11:0] HIGH_OFFSET = 12'h028;
  localparam int HIGH = 6;
  localparam int SHOWN = 4;

  logic         clk;
  logic         hclk;
  logic         rst_n;
  wire          ahb_hresetn;
  wire          ahb_hsel;
  wire  [1:0]   ahb_htrans;
  wire          ahb_hwrite;
  wire  [2:0]   ahb_hsize;
  wire  [11:0]  ahb_haddr;
  wire  [31:0]  ahb_hwdata;
  wire          ahb_hready;
  wire          ahb_hreadyout;
  wire          ahb_hresp;
  wire  [31:0]  ahb_hrdata;
  wire          rec_ready;
  wire          root_valid;
  wire  [63:0]  root_data;
  wire  [11:0]  scan_out;

  // clk rises at 0.625 + k * 1.25 ns. hclk keeps its 2.5 ns period, and one longer half period
  // moves its phase against clk.
  longint hclk_shift_ps;

  initial begin
    clk = 1'b0;
    forever #0.625 clk = ~clk;
  end

  initial begin
    longint shift_ps;
    hclk = 1'b0;
    hclk_shift_ps = 0;
    forever begin
      shift_ps = hclk_shift_ps;
      hclk_shift_ps = 0;
      #(1.25 + real'(shift_ps) / 1000.0);
      hclk = ~hclk;
    end
  end

  ciu_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .rec_valid     (1'b0),
    .rec_ready     (rec_ready),
    .rec_data      (832'd0),
    .root_valid    (root_valid),
    .root_ready    (1'b1),
    .root_data     (root_data),
    .hclk          (hclk),
    .ahb_hresetn   (ahb_hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_haddr     (ahb_haddr),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .scan_en       (1'b0),
    .scan_in       (12'd0),
    .scan_out      (scan_out)
  );

  ciu_ahb_master ahb (
    .hclk      (hclk),
    .hresetn   (ahb_hresetn),
    .hsel      (ahb_hsel),
    .htrans    (ahb_htrans),
    .hwrite    (ahb_hwrite),
    .hsize     (ahb_hsize),
    .haddr     (ahb_haddr),
    .hwdata    (ahb_hwdata),
    .hready    (ahb_hready),
    .hreadyout (ahb_hreadyout),
    .hresp     (ahb_hresp),
    .hrdata    (ahb_hrdata)
  );

  string names [7] = '{"TESTS", "RECORDS", "ROOTS", "CLUSTERS", "INVALIDS", "SPLITS", "COUNTER_HIGH"};

  // completion time of every transfer
  real done_time [$];

  initial begin
    forever begin
      @(ahb.done_count);
      while (done_time.size() < ahb.done_count) begin
        done_time.push_back($realtime);
      end
    end
  end

  // release edges of the current case
  real fabric_edge;
  real compute_edge;
  bit  compute_sampled;

  always @(posedge clk) begin
    if (rst_n === 1'b1 && !compute_sampled) begin
      compute_sampled = 1'b1;
      compute_edge = $realtime;
    end
  end

  // handshake events. An acknowledge that rises after its request has fallen is stale.
  int  requests_raised;
  int  stale_raised;
  int  stale_caught;
  bit  stale_pending;
  bit  stale_seen;
  real request_rise;
  real acknowledge_fall;
  real acknowledge_seen_fall;
  real compute_margin;
  real fabric_margin;

  always @(posedge dut.u_regs.request) begin
    requests_raised++;
    request_rise = $realtime;
  end

  always @(posedge dut.u_regs.acknowledge) begin
    if (dut.u_regs.request !== 1'b1) begin
      stale_raised++;
      stale_pending = 1'b1;
      stale_seen = 1'b0;
    end
  end

  always @(negedge dut.u_regs.acknowledge) begin
    acknowledge_fall = $realtime;
  end

  always @(posedge dut.u_regs.acknowledge_seen) begin
    if (stale_pending && !stale_seen) begin
      stale_seen = 1'b1;
      stale_caught++;
    end
  end

  always @(negedge dut.u_regs.acknowledge_seen) begin
    acknowledge_seen_fall = $realtime;
  end

  // a counter read that waits with its request low while a stale acknowledge is seen
  int  guard_held;

  always @(posedge hclk) begin
    if (ahb_hresetn && stale_pending && dut.u_regs.waiting && !dut.u_regs.request && dut.u_regs.acknowledge_seen
        && !dut.u_regs.compute_reset_seen) begin
      guard_held++;
    end
  end

  // margins of the next request against a stale acknowledge, on each side
  always @(posedge dut.u_regs.request_seen) begin
    if (stale_pending) begin
      stale_pending = 1'b0;
      if ($realtime - acknowledge_fall < compute_margin) begin
        compute_margin = $realtime - acknowledge_fall;
      end
      if (stale_seen && request_rise - acknowledge_seen_fall < fabric_margin) begin
        fabric_margin = request_rise - acknowledge_seen_fall;
      end
    end
  end

  logic [47:0] values [6];
  int          counter_width;

  // counters are written between their gated clock edges, which never come while no event is pending
  task automatic deposit();
    @(negedge clk);
    dut.u_rec_in.u_tests.count = values[0];
    dut.u_return.u_records.count = values[1];
    dut.u_return.u_roots.count = values[2];
    dut.u_return.u_clusters.count = values[3];
    dut.u_return.u_invalids.count = values[4];
    dut.u_split_count.u_splits.count = values[5];
  endtask

  task automatic set_phase(input int phase_ps);
    longint now_ps;
    longint current_ps;
    @(posedge hclk);
    now_ps = longint'($realtime * 1000.0);
    current_ps = (now_ps - 625) % 1250;
    hclk_shift_ps = ((phase_ps - current_ps) % 1250 + 1250) % 1250;
    repeat (2) @(posedge hclk);
  endtask

  function automatic string after_fabric(input real offset);
    return offset < 0.0 ? $sformatf("T - %0.3f ns", -offset) : $sformatf("T + %0.3f ns", offset);
  endfunction

  function automatic int owner(input logic [31:0] data);
    for (int index = 0; index < 6; index++) begin
      if (data === values[index][31:0]) begin
        return index;
      end
    end
    return -1;
  endfunction

  function automatic logic [11:0] offset_of(input int index);
    return index == HIGH ? HIGH_OFFSET : TESTS_OFFSET + 12'(4 * index);
  endfunction

  // sweep totals
  int cases;
  int wrong_reads;
  int wrong_cases;
  string details [$];
  int first_errors;
  int first_okays;
  int first_requested;
  int stale_cases;
  int caught_cases;
  int held_cases;
  real stale_low;
  real stale_high;
  real window_low;
  real window_high;
  string failing_offsets;
  real last_failing;
  longint measured_phase_ps;
  int total_cases;
  int total_wrong;

  task automatic report(input string label, input int index, input int resp, input logic [31:0] data,
                        input logic [31:0] expected, input real finished, input real release_offset);
    int    source;
    string seen;
    source = owner(data);
    if (index == HIGH) begin
      seen = "wrong high word";
    end else if (source >= 0) begin
      seen = $sformatf("%s value", names[source]);
    end else begin
      seen = "no counter's value";
    end
    if (details.size() < SHOWN) begin
      details.push_back($sformatf("probe:   rst_n released at %s, first sampled at %s (T = %0.3f ns): %s read of %s (0x%03h) ended at %s with %s 0x%08h, %s, expected 0x%08h",
                                  after_fabric(release_offset), after_fabric(compute_edge - fabric_edge), fabric_edge,
                                  label, names[index], offset_of(index), after_fabric(finished - fabric_edge),
                                  resp == OKAY ? "OKAY" : "ERROR", data, seen, expected));
    end
  endtask

  // one reset overlap: both resets low, the fabric reset released first with the reads already queued,
  // rst_n released release_offset ns after the first hclk edge that samples ahb_hresetn high
  task automatic run_case(input int lead, input bit with_high, input real release_offset, output int wrong);
    int          order [$];
    int          ids [$];
    int          id;
    int          resp;
    int          waits;
    int          late_first;
    int          protocol_before;
    int          requests_before;
    int          stale_before;
    int          caught_before;
    int          held_before;
    int          first_requests;
    logic [31:0] status;
    logic [31:0] data;
    logic [15:0] high_expected;
    logic [31:0] expected;
    string       label;

    wrong = 0;
    for (int index = 0; index < 6; index++) begin
      values[index] = {16'(16'h0100 * (index + 1) + total_cases[7:0]),
                       4'(index + 1), 4'hA, 24'(total_cases)};
    end

    // both resets
    rst_n = 1'b0;
    compute_sampled = 1'b1;
    repeat (4) @(posedge hclk);
    ahb.reset(10);

    // idle transfers and reads queued in reset, so the first address phase is sampled at T
    for (int k = 0; k < lead; k++) begin
      void'(ahb.post(1'b1, IDLE, 1'b0, 3'd2, 12'h000, '0));
    end
    if (with_high) begin
      order = '{5, HIGH, 0, HIGH, 1, HIGH, 2, HIGH, 3, HIGH, 4, HIGH};
    end else begin
      order = '{5, 0, 1, 2, 3, 4, 5, 0, 1, 2};
    end
    foreach (order[k]) begin
      ids.push_back(ahb.post(1'b1, 2'd2, 1'b0, 3'd2, offset_of(order[k]), '0));
    end
    protocol_before = ahb.errors;

    // releases
    @(posedge ahb_hresetn);
    compute_sampled = 1'b0;
    requests_before = requests_raised;
    stale_before = stale_raised;
    caught_before = stale_caught;
    held_before = guard_held;
    stale_pending = 1'b0;
    first_requests = 0;
    fork
      begin
        ahb.wait_done(ids[0]);
        first_requests = requests_raised - requests_before;
      end
      begin
        #(1.25 + release_offset - 0.01);
        rst_n = 1'b1;
      end
      begin
        @(posedge hclk);
        fabric_edge = $realtime;
      end
    join_none
    wait (compute_sampled);
    deposit();

    // back-to-back reads
    ahb.wait_idle();

    // later reads, once STATUS shows the compute domain out of reset
    do begin
      ahb.read(STATUS_OFFSET, resp, status, waits);
    end while (resp != OKAY || status[16] !== 1'b0);
    late_first = order.size();
    for (int index = 0; index < 6; index++) begin
      order.push_back(index);
      ids.push_back(ahb.post(1'b1, 2'd2, 1'b0, 3'd2, offset_of(index), '0));
      if (with_high) begin
        order.push_back(HIGH);
        ids.push_back(ahb.post(1'b1, 2'd2, 1'b0, 3'd2, HIGH_OFFSET, '0));
      end
    end
    ahb.wait_idle();

    // check
    if (ahb.result_resp[ids[0]] == OKAY) begin
      first_okays++;
    end else begin
      first_errors++;
    end
    if (ahb.result_resp[ids[0]] == ERROR && first_requests > 0) begin
      first_requested++;
    end
    if (stale_raised != stale_before) begin
      stale_cases++;
      stale_low = compute_edge - fabric_edge < stale_low ? compute_edge - fabric_edge : stale_low;
      stale_high = compute_edge - fabric_edge > stale_high ? compute_edge - fabric_edge : stale_high;
    end
    if (stale_caught != caught_before) begin
      caught_cases++;
    end
    if (guard_held != held_before) begin
      held_cases++;
    end
    high_expected = '0;
    foreach (order[k]) begin
      id = ids[k];
      resp = ahb.result_resp[id];
      data = ahb.result_data[id];
      label = k < late_first ? $sformatf("back-to-back %0d", k + 1) : "later";
      if (order[k] == HIGH) begin
        expected = 32'(high_expected);
        if (resp != OKAY || data !== expected) begin
          wrong++;
          report(label, HIGH, resp, data, expected, done_time[id], release_offset);
        end
      end else begin
        expected = values[order[k]][31:0];
        if (resp == OKAY) begin
          high_expected = values[order[k]][47:32];
          if (data !== expected) begin
            wrong++;
            report(label, order[k], resp, data, expected, done_time[id], release_offset);
          end
        end else if (k >= late_first) begin
          wrong++;
          report(label, order[k], resp, data, expected, done_time[id], release_offset);
        end
      end
    end
    if (ahb.errors != protocol_before) begin
      wrong++;
      if (details.size() < SHOWN) begin
        details.push_back($sformatf("probe:   rst_n released at %s (T = %0.3f ns): bus protocol error, see the ERROR lines above",
                                    after_fabric(release_offset), fabric_edge));
      end
    end
  endtask

  task automatic sweep(input int phase_ps, input int lead, input bit with_high);
    int wrong;
    cases = 0;
    wrong_reads = 0;
    wrong_cases = 0;
    details.delete();
    first_errors = 0;
    first_okays = 0;
    first_requested = 0;
    stale_cases = 0;
    caught_cases = 0;
    held_cases = 0;
    stale_low = 1.0e9;
    stale_high = -1.0e9;
    compute_margin = 1.0e9;
    fabric_margin = 1.0e9;
    failing_offsets = "";
    last_failing = -1.0;
    window_low = 1.0e9;
    window_high = -1.0e9;
    set_phase(phase_ps);
    for (int step = -4; step <= 48; step++) begin
      run_case(lead, with_high, 0.25 * step, wrong);
      cases++;
      total_cases++;
      if (wrong > 0) begin
        wrong_reads += wrong;
        wrong_cases++;
        total_wrong += wrong;
        if (compute_edge - fabric_edge != last_failing) begin
          failing_offsets = {failing_offsets, $sformatf(" %0.3f", compute_edge - fabric_edge)};
          last_failing = compute_edge - fabric_edge;
        end
        if (compute_edge - fabric_edge < window_low) begin
          window_low = compute_edge - fabric_edge;
        end
        if (compute_edge - fabric_edge > window_high) begin
          window_high = compute_edge - fabric_edge;
        end
      end
    end
    measured_phase_ps = (longint'(fabric_edge * 1000.0) - 625) % 1250;
    $display("probe: hclk rises %0.3f ns after clk, first read in cycle %0d after the fabric reset, %s: %0d cases, %0d wrong reads",
             measured_phase_ps / 1000.0, lead + 1, with_high ? "counter and COUNTER_HIGH pairs" : "counters back to back",
             cases, wrong_reads);
    $display("probe:   first read ERROR in %0d cases, after raising its request in %0d, OKAY in %0d",
             first_errors, first_requested, first_okays);
    if (stale_cases > 0) begin
      $display("probe:   stale acknowledge in %0d cases, rst_n first sampled at %s to %s, seen by the fabric side in %0d, holding back the next request in %0d",
               stale_cases, after_fabric(stale_low), after_fabric(stale_high), caught_cases, held_cases);
      $display("probe:   next request raised at least %0.3f ns after the stale acknowledge was seen low, and reaching the compute side at least %0.3f ns after it fell",
               fabric_margin, compute_margin);
    end
    if (wrong_cases > 0) begin
      $display("probe:   %0d failing cases, rst_n first sampled at %s to %s, at T plus:%s",
               wrong_cases, after_fabric(window_low), after_fabric(window_high), failing_offsets);
      foreach (details[k]) begin
        $display("%s", details[k]);
      end
    end
  endtask

  int phases [14] = '{0, 100, 200, 300, 400, 500, 600, 625, 700, 800, 900, 1000, 1100, 1200};

  initial begin
    total_cases = 0;
    total_wrong = 0;
    requests_raised = 0;
    stale_raised = 0;
    stale_caught = 0;
    guard_held = 0;
    compute_sampled = 1'b1;
    rst_n = 1'b0;
    counter_width = $bits(dut.u_split_count.u_splits.count);
    repeat (20) @(posedge clk);

    foreach (phases[p]) begin
      for (int lead = 0; lead < 3; lead++) begin
        sweep(phases[p], lead, 1'b0);
        if (counter_width > 32) begin
          sweep(phases[p], lead, 1'b1);
        end
      end
    end

    if (total_wrong == 0) begin
      $display("probe: pass, %0d cases, no wrong read", total_cases);
    end else begin
      $display("probe: FAIL, %0d cases, %0d wrong reads", total_cases, total_wrong);
      $error("probe: FAIL");
    end
    $finish;
  end

  initial begin
    #5ms;
    $display("probe: FAIL, time limit reached");
    $error("probe: FAIL");
    $finish;
  end

endmodule
