`timescale 1ns / 1ps

module ciu_tb;

  localparam logic [11:0] ID_OFFSET = 12'h000;
  localparam logic [11:0] TILE_ENABLE_OFFSET = 12'h004;
  localparam logic [11:0] STATUS_OFFSET = 12'h008;
  localparam logic [11:0] TESTS_OFFSET = 12'h010;
  localparam logic [11:0] RECORDS_OFFSET = 12'h014;
  localparam logic [11:0] ROOTS_OFFSET = 12'h018;
  localparam logic [11:0] CLUSTERS_OFFSET = 12'h01C;
  localparam logic [11:0] INVALIDS_OFFSET = 12'h020;
  localparam logic [11:0] SPLITS_OFFSET = 12'h024;
  localparam logic [31:0] ID_VALUE = 32'h43495501;
  localparam logic [11:0] ALL_TILES = 12'hFFF;

  localparam int OKAY = 0;
  localparam int ERROR = 1;
  localparam int ABORTED = 2;

  localparam int COMPUTE_RESET_MIN = 16;
  localparam int FABRIC_RESET_MIN = 4;
  localparam int MAX_TESTS = 8192;
  localparam int MAX_ROOTS = 6 * MAX_TESTS;

  // clocks
  real  clk_period;
  real  hclk_half;
  real  hclk_offset;
  logic clk;
  logic hclk;

  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", clk_period)) begin
      clk_period = 1.25;
    end
    forever begin
      #(clk_period / 2.0);
      clk = ~clk;
    end
  end

  // hclk runs 0.24% slow of 2.5 ns, so its phase to clk sweeps through a clk period about every 0.5 us
  initial begin
    int seed_value;
    hclk = 1'b0;
    if (!$value$plusargs("hclk_half_ns=%f", hclk_half)) begin
      hclk_half = 1.253;
    end
    if (!$value$plusargs("seed=%d", seed_value)) begin
      seed_value = 1;
    end
    hclk_offset = real'((seed_value * 7919) % 2500) / 1000.0;
    #(hclk_offset);
    forever begin
      #(hclk_half);
      hclk = ~hclk;
    end
  end

  // pins
  logic         rst_n;
  logic         rec_valid;
  logic         rec_ready;
  logic [831:0] rec_data;
  logic         root_valid;
  logic         root_ready;
  logic [63:0]  root_data;
  logic         ahb_hresetn;
  logic         ahb_hsel;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [11:0]  ahb_haddr;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic         scan_en;
  logic [11:0]  scan_in;
  logic [11:0]  scan_out;

  assign scan_en = 1'b0;
  assign scan_in = '0;

  ciu_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .rec_valid     (rec_valid),
    .rec_ready     (rec_ready),
    .rec_data      (rec_data),
    .root_valid    (root_valid),
    .root_ready    (root_ready),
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
    .scan_en       (scan_en),
    .scan_in       (scan_in),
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

  // errors
  int errors;
  string test_name;

  function automatic void fail(input string message);
    errors = errors + 1;
    if (errors <= 40) begin
      $display("ERROR cycle %0d t=%0t: %s", cycle, $realtime, message);
    end
  endfunction

  // test vectors
  logic [831:0] case_records[$];
  logic [63:0]  case_roots[$];
  int           test_first_root[$];
  int           test_root_count[$];
  int           test_splits[$];
  string        test_origin[$];
  logic [831:0] load_records [MAX_TESTS];
  logic [63:0]  load_roots [MAX_ROOTS];
  logic [15:0]  load_meta [MAX_TESTS];
  logic [31:0]  load_sum [7];

  function automatic string root_text(input logic [63:0] root);
    return $sformatf("%016h (tag %08h start %0d depth %0d kind %0d last %0d coefficient %0d)", root, root[31:0],
                     root[37:32], root[40:38], root[42:41], root[43], $signed(root[63:44]));
  endfunction

  // checks the stream rules on the model's records of one test
  function automatic void check_vector(input int test, input logic [31:0] tag);
    int first;
    int count;
    logic [63:0] root;
    int start;
    int depth;
    int kind;
    int previous_start;
    first = test_first_root[test];
    count = test_root_count[test];
    previous_start = -1;
    if (count < 1 || count > 6) begin
      fail($sformatf("vector %s has %0d records", test_origin[test], count));
    end
    for (int i = 0; i < count; i++) begin
      root = case_roots[first + i];
      start = int'(root[37:32]);
      depth = int'(root[40:38]);
      kind = int'(root[42:41]);
      if (root[31:0] != tag) begin
        fail($sformatf("vector %s record %0d has tag %08h, its test %08h", test_origin[test], i, root[31:0], tag));
      end
      if (root[43] != (i == count - 1)) begin
        fail($sformatf("vector %s record %0d has last bit %0d", test_origin[test], i, root[43]));
      end
      if (depth > 6 || (start % (1 << (6 - depth))) != 0 || start <= previous_start) begin
        fail($sformatf("vector %s record %0d interval: %s", test_origin[test], i, root_text(root)));
      end
      if ((kind == 2 || kind == 3) && (count != 1 || start != 0 || depth != 0)) begin
        fail($sformatf("vector %s record %0d: %s", test_origin[test], i, root_text(root)));
      end
      if (kind == 3 && root[63:44] != 0) begin
        fail($sformatf("vector %s invalid record with a coefficient: %s", test_origin[test], root_text(root)));
      end
      if (kind == 1 && depth != 6) begin
        fail($sformatf("vector %s cluster above depth 6: %s", test_origin[test], root_text(root)));
      end
      previous_start = start;
    end
  endfunction

  // counts the lines of a vector file that hold data, keeping the comment of each
  string line_names[$];

  function automatic int data_lines(input string path);
    int file;
    int count;
    string line;
    string name;
    count = 0;
    line_names.delete();
    file = $fopen(path, "r");
    if (file == 0) begin
      return 0;
    end
    while ($fgets(line, file) > 0) begin
      if (line.len() > 1 && line.substr(0, 1) != "//") begin
        count = count + 1;
        name = "";
        for (int i = 0; i + 3 < line.len(); i++) begin
          if (line.substr(i, i + 2) == "// ") begin
            name = line.substr(i + 3, line.len() - 1);
            if (name.len() > 0 && name[name.len() - 1] == "\n") begin
              name = name.substr(0, name.len() - 2);
            end
            break;
          end
        end
        line_names.push_back(name);
      end
    end
    $fclose(file);
    return count;
  endfunction

  // reads NAME.rec, NAME.exp, NAME.meta and NAME.sum from tests/cases and returns the number of tests
  function automatic int load_case(input string name);
    string path;
    int file;
    int records;
    int roots;
    int tests;
    int splits;
    int count;
    int base;
    int next_root;
    int total_splits;
    int data_lines_exp;
    string record_names[$];
    if (!$value$plusargs("cases=%s", path)) begin
      path = "tests/cases";
    end
    path = {path, "/", name};
    file = $fopen({path, ".rec"}, "r");
    if (file == 0) begin
      fail($sformatf("cannot read %s.rec", path));
      return 0;
    end
    $fclose(file);
    file = $fopen({path, ".exp"}, "r");
    if (file == 0) begin
      fail($sformatf("cannot read %s.exp", path));
      return 0;
    end
    $fclose(file);
    for (int i = 0; i < MAX_TESTS; i++) begin
      load_records[i] = '1;
    end
    for (int i = 0; i < MAX_ROOTS; i++) begin
      load_roots[i] = '1;
    end
    $readmemh({path, ".rec"}, load_records);
    $readmemh({path, ".exp"}, load_roots);
    data_lines_exp = data_lines({path, ".exp"});

    // tests end at a record with the last bit
    roots = 0;
    tests = 0;
    while (roots < MAX_ROOTS && roots < data_lines_exp && load_roots[roots] != '1) begin
      if (load_roots[roots][43]) begin
        tests = tests + 1;
      end
      roots = roots + 1;
    end
    records = data_lines({path, ".rec"});
    record_names = line_names;
    if (records != tests || tests == 0) begin
      fail($sformatf("%s holds %0d records but %0d tests of root records", path, records, tests));
      return 0;
    end

    base = case_records.size();
    next_root = 0;
    for (int test = 0; test < tests; test++) begin
      case_records.push_back(load_records[test]);
      test_first_root.push_back(case_roots.size());
      count = 0;
      while (1) begin
        case_roots.push_back(load_roots[next_root]);
        count = count + 1;
        next_root = next_root + 1;
        if (load_roots[next_root - 1][43]) begin
          break;
        end
      end
      test_root_count.push_back(count);
      test_splits.push_back(-1);
      if (record_names[test] != "") begin
        test_origin.push_back($sformatf("%s:%0d (%s)", name, test, record_names[test]));
      end else begin
        test_origin.push_back($sformatf("%s:%0d", name, test));
      end
      check_vector(base + test, load_records[test][831:800]);
    end

    // splits and records of each test, and the set's totals
    file = $fopen({path, ".meta"}, "r");
    if (file == 0) begin
      fail($sformatf("cannot read %s.meta", path));
      return tests;
    end
    $fclose(file);
    for (int i = 0; i < MAX_TESTS; i++) begin
      load_meta[i] = '1;
    end
    $readmemh({path, ".meta"}, load_meta);
    total_splits = 0;
    for (int test = 0; test < tests; test++) begin
      splits = int'(load_meta[test][15:8]);
      count = int'(load_meta[test][7:0]);
      test_splits[base + test] = splits;
      total_splits = total_splits + splits;
      if (load_meta[test] == '1 || count != test_root_count[base + test] || splits > 30) begin
        fail($sformatf("%s.meta test %0d reads %04h, .exp has %0d records", path, test, load_meta[test],
                       test_root_count[base + test]));
      end
    end
    if (data_lines({path, ".meta"}) != tests) begin
      fail($sformatf("%s.meta holds %0d tests, .exp %0d", path, data_lines({path, ".meta"}), tests));
    end
    file = $fopen({path, ".sum"}, "r");
    if (file == 0) begin
      fail($sformatf("cannot read %s.sum", path));
      return tests;
    end
    $fclose(file);
    $readmemh({path, ".sum"}, load_sum);
    if (load_sum[0] != tests || load_sum[1] != roots || load_sum[2] != total_splits) begin
      fail($sformatf("%s.sum gives %0d tests %0d records %0d splits, the files hold %0d %0d %0d", path, load_sum[0],
                     load_sum[1], load_sum[2], tests, roots, total_splits));
    end
    $display("loaded %s: %0d tests", path, tests);
    return tests;
  endfunction

  // traffic plan and scoreboard, all owned by the compute-side process
  int          plan[$];
  int          plan_next;
  int          valid_pct;
  int          ready_pct;
  bit          ready_low;
  bit          junk_in_reset;
  int          compute_reset_left;

  int      cycle;
  bit          holding;
  int          holding_test;
  int          resend_test;
  bit          reset_sampled;
  int          reset_epoch;
  bit          root_waiting;
  logic [63:0] root_waiting_data;
  logic [63:0] expect_roots[$];
  int          expect_tests[$];
  int          root_position;

  // counts since the last compute reset
  int      count_tests;
  int      count_records;
  int      count_roots;
  int      count_clusters;
  int      count_invalids;
  int      splits_accepted;
  int      splits_returned;
  int      total_returned;
  int      first_accept_cycle;
  int      last_return_cycle;
  int      completion_cycle[$];
  real         completion_ns[$];
  bit          watch_ports;
  logic        ready_before;
  logic        reset_before;
  logic        valid_before;
  logic [63:0] data_before;
  int          cycles_since_reset;
  int          accept_cycles[$];
  int          split_log_cycle[$];
  int          split_log_total[$];
  int          compute_resets;
  int          first_cycle_offers;
  int      stalled_cycles;
  int      output_cycles;

  int      saved_counts[6];

  function automatic int before_reset_count(input logic [11:0] offset);
    return saved_counts[3'((offset - TESTS_OFFSET) >> 2)];
  endfunction

  function automatic void clear_counts();
    count_tests = 0;
    count_records = 0;
    count_roots = 0;
    count_clusters = 0;
    count_invalids = 0;
    splits_accepted = 0;
    splits_returned = 0;
  endfunction

  function automatic void accept_test(input int test);
    if (count_tests == 0 && first_accept_cycle < 0) begin
      first_accept_cycle = cycle;
    end
    count_tests = count_tests + 1;
    splits_accepted = splits_accepted + test_splits[test];
    for (int i = 0; i < test_root_count[test]; i++) begin
      expect_roots.push_back(case_roots[test_first_root[test] + i]);
      expect_tests.push_back(test);
    end
  endfunction

  function automatic void check_root(input logic [63:0] root);
    logic [63:0] expected;
    int test;
    if (expect_roots.size() == 0) begin
      fail($sformatf("root record with no test outstanding: %s", root_text(root)));
      return;
    end
    expected = expect_roots.pop_front();
    test = expect_tests.pop_front();
    if (root !== expected) begin
      fail($sformatf("test %s record %0d: got %s, expected %s", test_origin[test], root_position, root_text(root),
                     root_text(expected)));
    end
    count_records = count_records + 1;
    case (root[42:41])
      2'd0: count_roots = count_roots + 1;
      2'd1: count_clusters = count_clusters + 1;
      2'd3: count_invalids = count_invalids + 1;
      default: ;
    endcase
    root_position = root_position + 1;
    if (expected[43]) begin
      root_position = 0;
      splits_returned = splits_returned + test_splits[test];
      split_log_cycle.push_back(cycle);
      split_log_total.push_back(splits_returned);
      total_returned = total_returned + 1;
      completion_cycle.push_back(cycle);
      completion_ns.push_back($realtime);
      last_return_cycle = cycle;
    end
  endfunction

  initial begin : compute_side
    rst_n = 1'b0;
    rec_valid = 1'b0;
    rec_data = '0;
    root_ready = 1'b0;
    compute_reset_left = COMPUTE_RESET_MIN - 1;
    plan_next = 0;
    valid_pct = 100;
    ready_pct = 100;
    ready_low = 1'b0;
    junk_in_reset = 1'b0;
    cycle = 0;
    holding = 1'b0;
    holding_test = -1;
    resend_test = -1;
    reset_sampled = 1'b0;
    reset_epoch = 0;
    root_waiting = 1'b0;
    root_waiting_data = '0;
    root_position = 0;
    watch_ports = 1'b0;
    compute_resets = 0;
    cycles_since_reset = -1;
    first_cycle_offers = 0;
    stalled_cycles = 0;
    output_cycles = 0;
    total_returned = 0;
    first_accept_cycle = -1;
    last_return_cycle = 0;
    clear_counts();
    saved_counts = '{0, 0, 0, 0, 0, 0};
    forever begin
      @(posedge clk);
      cycle = cycle + 1;
      if (!rst_n) begin
        if (reset_sampled && (rec_ready !== 1'b0 || root_valid !== 1'b0)) begin
          fail($sformatf("rec_ready %b root_valid %b in compute reset", rec_ready, root_valid));
        end
        if (holding) begin
          resend_test = holding_test;
          holding = 1'b0;
        end
        expect_roots.delete();
        expect_tests.delete();
        split_log_cycle.delete();
        split_log_total.delete();
        root_position = 0;
        root_waiting = 1'b0;
        if (!reset_sampled) begin
          saved_counts = '{count_tests, count_records, count_roots, count_clusters, count_invalids, splits_accepted};
          reset_epoch = reset_epoch + 1;
        end
        clear_counts();
        reset_sampled = 1'b1;
      end else begin
        if (reset_sampled && (rec_ready !== 1'b0 || root_valid !== 1'b0)) begin
          fail($sformatf("rec_ready %b root_valid %b in the cycle after compute reset", rec_ready, root_valid));
        end
        if (reset_sampled) begin
          compute_resets = compute_resets + 1;
          first_cycle_offers = first_cycle_offers + int'(rec_valid);
          cycles_since_reset = 0;
        end
        reset_sampled = 1'b0;
        if (cycles_since_reset >= 0) begin
          cycles_since_reset = cycles_since_reset + 1;
          if (rec_ready === 1'b1) begin
            cycles_since_reset = -1;
          end else if (cycles_since_reset > 17) begin
            fail("rec_ready still low 16 cycles after rst_n rose");
            cycles_since_reset = -1;
          end
        end
        if (root_waiting && (root_valid !== 1'b1 || root_data !== root_waiting_data)) begin
          fail($sformatf("root record %016h withdrawn before it was taken (root_valid %b, root_data %016h)",
                         root_waiting_data, root_valid, root_data));
        end
        if (watch_ports) begin
          stalled_cycles = stalled_cycles + int'(rec_valid && rec_ready !== 1'b1);
          output_cycles = output_cycles + int'(root_valid === 1'b1 && root_ready);
        end
        if (rec_valid && rec_ready === 1'b1) begin
          if (holding) begin
            accept_cycles.push_back(cycle);
            accept_test(holding_test);
            holding = 1'b0;
          end
        end
        if (root_valid === 1'b1 && root_ready) begin
          check_root(root_data);
        end
        root_waiting = (root_valid === 1'b1) && !root_ready;
        root_waiting_data = root_data;
      end

      @(negedge clk);
      ready_before = rec_ready;
      reset_before = rst_n;
      valid_before = root_valid;
      data_before = root_data;
      if (compute_reset_left > 0) begin
        compute_reset_left = compute_reset_left - 1;
        rst_n = 1'b0;
      end else begin
        rst_n = 1'b1;
      end
      if (!holding) begin
        if (!rst_n) begin
          rec_valid = junk_in_reset ? 1'($urandom) : 1'b0;
          if (junk_in_reset) begin
            for (int word = 0; word < 26; word++) begin
              rec_data[word * 32 +: 32] = $urandom;
            end
          end
        end else if ((resend_test >= 0 || plan_next < plan.size()) && $urandom_range(0, 99) < valid_pct) begin
          if (resend_test >= 0) begin
            holding_test = resend_test;
            resend_test = -1;
          end else begin
            holding_test = plan[plan_next];
            plan_next = plan_next + 1;
          end
          holding = 1'b1;
          rec_valid = 1'b1;
          rec_data = case_records[holding_test];
        end else begin
          rec_valid = 1'b0;
        end
      end
      root_ready = !ready_low && ($urandom_range(0, 99) < ready_pct);
      #0.001;
      if (rst_n && reset_before && (rec_ready !== ready_before || root_valid !== valid_before || root_data !== data_before)) begin
        fail("rec_ready, root_valid or root_data changed with rec_valid or root_ready between clock edges");
      end
    end
  end

  // compute reset for the given number of rising edges, starting at the next falling edge
  task automatic compute_reset(input int cycles);
    @(posedge clk);
    compute_reset_left = cycles;
  endtask

  function automatic void send(input int test);
    plan.push_back(test);
  endfunction

  function automatic void send_range(input int first, input int count);
    for (int i = 0; i < count; i++) begin
      plan.push_back(first + i);
    end
  endfunction

  function automatic void send_random(input int first, input int count, input int number);
    for (int i = 0; i < number; i++) begin
      plan.push_back(first + $urandom_range(0, count - 1));
    end
  endfunction

  function automatic bit traffic_done();
    return plan_next == plan.size() && !holding && resend_test < 0 && expect_roots.size() == 0;
  endfunction

  // waits for every planned test to be answered
  task automatic drain(input int limit);
    int waited;
    waited = 0;
    while (!traffic_done() && waited < limit) begin
      @(posedge clk);
      waited = waited + 1;
    end
    if (!traffic_done()) begin
      fail($sformatf("traffic not drained after %0d cycles: %0d tests not sent, %0d records outstanding, rec_ready %b",
                     limit, plan.size() - plan_next, expect_roots.size(), rec_ready));
      plan_next = plan.size();
      resend_test = -1;
    end
    repeat (8) @(posedge clk);
  endtask

  task automatic cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic hcycles(input int count);
    repeat (count) @(posedge hclk);
  endtask

  // register access helpers
  int counter_reads = 0;
  int counter_waits = 0;
  int counter_waits_max = 0;

  function automatic bit is_counter(input logic [11:0] offset);
    return offset >= TESTS_OFFSET && offset <= SPLITS_OFFSET && offset[1:0] == 2'b00;
  endfunction

  task automatic read_register(input logic [11:0] offset, output logic [31:0] data);
    int resp;
    int waits;
    ahb.read(offset, resp, data, waits);
    if (resp != OKAY) begin
      fail($sformatf("read of 0x%03h: response %0d", offset, resp));
    end else if (!is_counter(offset) && waits != 0) begin
      fail($sformatf("read of 0x%03h: %0d wait states", offset, waits));
    end else if (is_counter(offset) && (waits == 0 || waits > 16)) begin
      fail($sformatf("counter read of 0x%03h with %0d wait states", offset, waits));
    end
    if (is_counter(offset) && resp == OKAY) begin
      counter_reads = counter_reads + 1;
      counter_waits = counter_waits + waits;
      if (waits > counter_waits_max) begin
        counter_waits_max = waits;
      end
    end
  endtask

  task automatic expect_register(input logic [11:0] offset, input logic [31:0] expected);
    logic [31:0] data;
    read_register(offset, data);
    if (data !== expected) begin
      fail($sformatf("register 0x%03h reads %08h, expected %08h", offset, data, expected));
    end
  endtask

  task automatic write_register(input logic [11:0] offset, input logic [31:0] data);
    int resp;
    int waits;
    ahb.write(offset, data, resp, waits);
    if (resp != OKAY || waits != 0) begin
      fail($sformatf("write of 0x%03h: response %0d after %0d wait states", offset, resp, waits));
    end
  endtask

  task automatic expect_error(input logic write, input logic [2:0] size, input logic [11:0] offset);
    int resp;
    int waits;
    logic [31:0] data;
    ahb.access(1'b1, 2'd2, write, size, offset, $urandom, resp, data, waits);
    if (resp != ERROR) begin
      fail($sformatf("%s of 0x%03h size %0d: response %0d, expected ERROR", write ? "write" : "read", offset, size, resp));
    end else if (waits != 1) begin
      fail($sformatf("%s of 0x%03h size %0d: ERROR after %0d wait states", write ? "write" : "read", offset, size, waits));
    end
  endtask

  // SPLITS may count a split up to 16 cycles after it issues, so its floor holds the tests answered before that
  function automatic int splits_floor();
    for (int i = split_log_cycle.size() - 1; i >= 0; i--) begin
      if (split_log_cycle[i] + 16 <= cycle) begin
        return split_log_total[i];
      end
    end
    return 0;
  endfunction

  function automatic int counter_value(input logic [11:0] offset, input bit upper);
    case (offset)
      TESTS_OFFSET: return count_tests;
      RECORDS_OFFSET: return count_records;
      ROOTS_OFFSET: return count_roots;
      CLUSTERS_OFFSET: return count_clusters;
      INVALIDS_OFFSET: return count_invalids;
      default: return upper ? splits_accepted : splits_floor();
    endcase
  endfunction

  function automatic string counter_name(input logic [11:0] offset);
    case (offset)
      TESTS_OFFSET: return "TESTS";
      RECORDS_OFFSET: return "RECORDS";
      ROOTS_OFFSET: return "ROOTS";
      CLUSTERS_OFFSET: return "CLUSTERS";
      INVALIDS_OFFSET: return "INVALIDS";
      default: return "SPLITS";
    endcase
  endfunction

  // a counter read during traffic lies between the counts at its start and at its end
  task automatic check_counter(input logic [11:0] offset);
    logic [31:0] data;
    int lower;
    int upper;
    int epoch;
    epoch = reset_epoch;
    lower = counter_value(offset, 1'b0);
    read_register(offset, data);
    upper = counter_value(offset, 1'b1);
    if (epoch != reset_epoch) begin
      lower = 0;
      if (before_reset_count(offset) > upper) begin
        upper = before_reset_count(offset);
      end
    end
    if (int'(data) < lower || int'(data) > upper) begin
      fail($sformatf("%s reads %0d, expected %0d to %0d", counter_name(offset), data, lower, upper));
    end
  endtask

  task automatic check_all_counters();
    for (logic [11:0] offset = TESTS_OFFSET; offset <= SPLITS_OFFSET; offset = offset + 4) begin
      check_counter(offset);
    end
  endtask

  // polls STATUS until the enable pins match
  task automatic wait_status(input logic [11:0] pins, input int limit);
    logic [31:0] data;
    int polls;
    polls = 0;
    data = '0;
    while (polls < limit) begin
      read_register(STATUS_OFFSET, data);
      if (data == {15'd0, 1'b0, 4'd0, pins}) begin
        break;
      end
      polls = polls + 1;
      hcycles(4);
    end
    if (polls == limit) begin
      fail($sformatf("STATUS reads %08h, expected %08h", data, {20'd0, pins}));
    end
  endtask

  // the output FIFO's depth is not specified, so a disabled tile with root_ready low may or may not be drained
  task automatic report_held(input logic [11:0] pins);
    logic [31:0] data;
    string state;
    read_register(STATUS_OFFSET, data);
    state = (data[11:0] & pins) == pins ? "still hold finished tests" : "were drained into the output FIFO";
    $display("STATUS %08h with root_ready low: disabled tiles %03h %s", data, pins, state);
  endtask

  task automatic set_tiles(input logic [11:0] mask);
    write_register(TILE_ENABLE_OFFSET, {20'd0, mask});
  endtask

  // runs

  task automatic wait_reset_done();
    wait (compute_reset_left == 0 && ahb.reset_left == 0);
    wait (rst_n === 1'b1 && ahb_hresetn === 1'b1);
    cycles(4);
  endtask

  // waits until the compute reset indication in STATUS has cleared
  task automatic wait_compute_ready();
    logic [31:0] data;
    int polls;
    polls = 0;
    data = '1;
    while (polls < 100) begin
      read_register(STATUS_OFFSET, data);
      if (!data[16]) begin
        break;
      end
      polls = polls + 1;
    end
    if (data[16]) begin
      fail("STATUS still shows the compute reset 100 reads after it ended");
    end
  endtask

  function automatic void tests_with_records(input int count, ref int found[$]);
    found.delete();
    for (int test = 0; test < test_root_count.size(); test++) begin
      if (test_root_count[test] == count) begin
        found.push_back(test);
      end
    end
  endfunction

  function automatic void tests_without_splits(ref int found[$]);
    found.delete();
    for (int test = 0; test < test_splits.size(); test++) begin
      if (test_splits[test] == 0) begin
        found.push_back(test);
      end
    end
  endfunction

  function automatic void traffic_mode(input int valid, input int ready);
    valid_pct = valid;
    ready_pct = ready;
    ready_low = 1'b0;
  endfunction

  // reads counters at random while the traffic runs
  task automatic drain_with_reads(input int limit);
    bit finished;
    finished = 1'b0;
    fork
      begin
        drain(limit);
        finished = 1'b1;
      end
      begin
        while (!finished) begin
          check_counter(TESTS_OFFSET + 12'(4 * $urandom_range(0, 5)));
          hcycles($urandom_range(0, 12));
        end
      end
    join
  endtask

  // directed arithmetic cases, first back to back and then with gaps on both sides
  task automatic run_directed();
    int tests;
    tests = load_case("directed");
    limit_ns = 40 * 1000 + int'(tests) * 400;
    wait_reset_done();
    expect_register(ID_OFFSET, ID_VALUE);
    traffic_mode(100, 100);
    send_range(0, tests);
    drain(200 + tests * 40);
    if (accept_cycles.size() < 2 || accept_cycles[1] != accept_cycles[0] + 1) begin
      fail("the first two records were not taken in consecutive cycles by the empty input FIFO");
    end
    check_all_counters();
    traffic_mode(40, 60);
    send_range(0, tests);
    drain_with_reads(200 + tests * 80);
    check_all_counters();
    $display("directed: %0d tests twice, %0d records", tests, count_records);
  endtask

  // Tests without a split, one every three cycles. Round robin gives each tile one every 36 cycles, longer than the
  // builder's period of 27, so every tile reports each test before it takes the next. 64 in a row exceed the tests
  // that a tile can hold, so receipt-order bookkeeping that drifts by one a test wraps.
  task automatic lone_tests(input int per_tile);
    int quick[$];
    tests_without_splits(quick);
    if (quick.size() == 0) begin
      fail("no test without a split among the vectors");
      return;
    end
    traffic_mode(100, 100);
    for (int i = 0; i < 12 * per_tile; i++) begin
      send(quick[i % quick.size()]);
      cycles(3);
    end
    drain(3000);
    $display("lone tests: %0d through each tile, done at cycle %0d", per_tile, cycle);
  endtask

  // random records in phases of different input and output rates
  task automatic run_random();
    int tests;
    int per_phase;
    tests = load_case("random");
    limit_ns = 40 * 1000 + int'(tests) * 300;
    wait_reset_done();
    lone_tests(64);
    per_phase = (tests + 3) / 4;
    for (int phase = 0; phase < 4; phase++) begin
      int first;
      int count;
      first = phase * per_phase;
      count = (first + per_phase > tests) ? tests - first : per_phase;
      case (phase)
        0: traffic_mode(100, 100);
        1: traffic_mode(30, 100);
        2: traffic_mode(100, 35);
        default: traffic_mode($urandom_range(20, 100), $urandom_range(20, 100));
      endcase
      send_range(first, count);
      drain_with_reads(500 + count * 60);
    end
    check_all_counters();
    $display("random: %0d tests, %0d records", count_tests, count_records);
  endtask

  // sustained workload: input and output always ready
  task automatic run_workload();
    int tests;
    int limit;
    int low;
    int high;
    int model_records;
    int model_splits;
    logic [31:0] tests_read;
    logic [31:0] records_read;
    logic [31:0] splits_read;
    real steady;
    real whole;
    logic [11:0] mask;
    bit mask_given;
    tests = load_case("workload");
    if ($value$plusargs("tests=%d", limit) && limit < tests) begin
      tests = limit;
    end
    limit_ns = 40 * 1000 + int'(tests) * 40;
    wait_reset_done();
    mask_given = $value$plusargs("tile_mask=%h", mask);
    if (mask_given) begin
      set_tiles(mask);
      wait_status(mask, 40);
      limit_ns = limit_ns * 12;
    end
    model_records = 0;
    model_splits = 0;
    for (int test = 0; test < tests; test++) begin
      model_records = model_records + test_root_count[test];
      model_splits = model_splits + test_splits[test];
    end
    traffic_mode(100, 100);
    send_range(0, tests);
    stalled_cycles = 0;
    output_cycles = 0;
    watch_ports = 1'b1;
    drain(2000 + tests * (mask_given ? 120 : 10));
    watch_ports = 1'b0;

    read_register(TESTS_OFFSET, tests_read);
    read_register(RECORDS_OFFSET, records_read);
    read_register(SPLITS_OFFSET, splits_read);
    if (tests_read != tests || records_read != model_records || splits_read != model_splits) begin
      fail($sformatf("workload counters: TESTS %0d RECORDS %0d SPLITS %0d, model %0d %0d %0d", tests_read,
                     records_read, splits_read, tests, model_records, model_splits));
    end
    check_all_counters();
    if (completion_cycle.size() != tests || tests < 20) begin
      fail($sformatf("workload: %0d of %0d tests completed", completion_cycle.size(), tests));
      return;
    end

    // steady state leaves out the first and last tenth of completions
    low = tests / 10;
    high = tests - tests / 10;
    steady = real'(high - low) / real'(completion_cycle[high - 1] - completion_cycle[low - 1]);
    whole = real'(tests) / real'(last_return_cycle - first_accept_cycle + 1);
    $display("workload: %0d tests, %0d records, %0d splits in %0d cycles", tests_read, records_read, splits_read,
             last_return_cycle - first_accept_cycle + 1);
    $display("workload: input stalled (rec_valid without rec_ready) in %0d cycles, root record taken in %0d cycles",
             stalled_cycles, output_cycles);
    $display("FIGURE tests_per_cycle %0.4f", steady);
    $display("FIGURE tests_per_cycle_whole_run %0.4f", whole);
    $display("FIGURE splits_per_test %0.3f", real'(splits_read) / real'(tests_read));
    $display("FIGURE records_per_test %0.3f", real'(records_read) / real'(tests_read));
    $display("FIGURE cycles %0d", last_return_cycle - first_accept_cycle + 1);
    $display("FIGURE workload_start_ns %0.1f", completion_ns[low - 1]);
    $display("FIGURE workload_end_ns %0.1f", completion_ns[high - 1]);
    if (steady < 0.36) begin
      fail($sformatf("workload: %0.4f tests a cycle, the specification's floor is 0.36", steady));
    end
  endtask

  // holds root_ready low in long stretches while records keep coming
  task automatic ready_stretches(input int low_cycles, input int high_cycles);
    while (!traffic_done()) begin
      ready_low = 1'b1;
      cycles(low_cycles);
      ready_low = 1'b0;
      cycles(high_cycles);
    end
  endtask

  // waits until rec_ready has stayed low for the given number of cycles
  task automatic input_stopped(input int quiet, input int limit);
    int low;
    int waited;
    low = 0;
    waited = 0;
    while (low < quiet && waited < limit) begin
      @(posedge clk);
      low = (rec_ready === 1'b0) ? low + 1 : 0;
      waited = waited + 1;
    end
    if (low < quiet) begin
      fail($sformatf("rec_ready still rising after %0d cycles with root_ready low", limit));
    end
  endtask

  // one-record tests offered with root_ready low until the input stops; gives the number taken and drops the rest
  task automatic tests_held(output int taken);
    int quick[$];
    tests_without_splits(quick);
    traffic_mode(100, 100);
    ready_low = 1'b1;
    taken = int'(count_tests);
    for (int i = 0; i < 160; i++) begin
      send(quick[i % quick.size()]);
    end
    input_stopped(200, 4000);
    taken = int'(count_tests) - taken;
    plan_next = plan.size();
    ready_low = 1'b0;
    drain(6000);
  endtask

  task automatic run_backpressure();
    int tests;
    int six[$];
    int taken;
    int one_tile;
    int two_tiles;
    tests = load_case("random");
    void'(load_case("directed"));
    limit_ns = 150 * 1000;
    wait_reset_done();

    // long stretches of root_ready low with the input always offered
    traffic_mode(100, 100);
    send_random(0, tests, 160);
    fork
      drain(30000);
      ready_stretches(400, 60);
    join
    check_all_counters();

    // six-root tests into every tile with root_ready held low until the input stops
    tests_with_records(6, six);
    if (six.size() == 0) begin
      fail("no test with six records among the vectors");
    end else begin
      traffic_mode(100, 100);
      ready_low = 1'b1;
      taken = int'(count_tests);
      for (int i = 0; i < 170; i++) begin
        send(six[i % six.size()]);
      end
      cycles(2500);
      if (rec_ready !== 1'b0) begin
        fail("rec_ready still high after 2500 cycles of six-root tests with root_ready low");
      end
      taken = int'(count_tests) - taken;
      ready_low = 1'b0;
      traffic_mode(100, 60);
      drain(30000);
      $display("backpressure: %0d six-root tests taken before the input stopped", taken);
    end

    // one-record tests with root_ready held low, through one tile and then two. A tile holds both result FIFOs
    // full (16 records each), its polynomial queue (4) and its two record slots, so the second tile adds at least
    // 38 tests to what the block takes. The top's input and output FIFOs hold as many in both.
    set_tiles(12'h004);
    wait_status(12'h004, 40);
    tests_held(one_tile);
    set_tiles(12'h204);
    wait_status(12'h204, 40);
    tests_held(two_tiles);
    if (two_tiles - one_tile < 2 * 16 + 4 + 2) begin
      fail($sformatf("with root_ready low, one tile holds %0d one-record tests and two hold %0d", one_tile, two_tiles));
    end
    $display("backpressure: %0d one-record tests taken before the input stopped with one tile, %0d with two",
             one_tile, two_tiles);

    // tests finish back to back in tile 2 while tile 9 is drained
    traffic_mode(100, 100);
    ready_low = 1'b1;
    for (int i = 0; i < 8; i++) begin
      send(six.size() > 0 ? six[i % six.size()] : i);
    end
    send_random(0, tests, 8);
    cycles(1500);
    set_tiles(12'h004);
    cycles(200);
    report_held(12'h200);
    ready_low = 1'b0;
    traffic_mode(100, 50);
    send_random(0, tests, 16);
    drain(20000);
    wait_status(12'h004, 40);
    set_tiles(ALL_TILES);
    wait_status(ALL_TILES, 40);
    traffic_mode(100, 100);
    send_random(0, tests, 48);
    drain(20000);
    check_all_counters();
  endtask

  // starts records and a TILE_ENABLE write with the records offset by the given number of clk cycles
  task automatic write_and_send(input logic [11:0] mask, input int offset, input int first, input int count,
                                input int number);
    fork
      begin
        if (offset < 0) begin
          cycles(-offset);
        end
        set_tiles(mask);
      end
      begin
        if (offset > 0) begin
          cycles(offset);
        end
        send_random(first, count, number);
      end
    join
  endtask

  task automatic run_tile_enable();
    int tests;
    int held[$];
    tests = load_case("random");
    limit_ns = 400 * 1000;
    wait_reset_done();
    traffic_mode(100, 100);

    // a tile disabled, and enabled again, in each cycle around a dispatch to it
    set_tiles(12'h108);
    wait_status(12'h108, 40);
    for (int offset = -10; offset <= 10; offset++) begin
      write_and_send(12'h100, offset, 0, tests, 6);
      drain(4000);
      wait_status(12'h100, 40);
      write_and_send(12'h108, offset, 0, tests, 6);
      drain(4000);
      wait_status(12'h108, 40);
    end
    $display("tile_enable: dispatch sweep done at cycle %0d", cycle);

    // the last pull of a disabled tile in each cycle around its enable falling. Tile 4's records fill the
    // output first, so tile 5's last pull follows the rise of root_ready by a fixed time.
    set_tiles(12'h030);
    wait_status(12'h030, 40);
    for (int offset = -8; offset <= 16; offset++) begin
      ready_low = 1'b1;
      send_random(0, tests, 12);
      cycles(260);
      if (offset == -8) begin
        set_tiles(12'h010);
        cycles(100);
        report_held(12'h020);
      end
      fork
        set_tiles(12'h010);
        begin
          cycles(offset + 8);
          ready_low = 1'b0;
        end
      join
      drain(3000);
      wait_status(12'h010, 40);
      set_tiles(12'h030);
      wait_status(12'h030, 40);
    end
    $display("tile_enable: last-pull sweep done at cycle %0d", cycle);

    // a tile disabled while it holds finished tests
    set_tiles(12'h020);
    wait_status(12'h020, 40);
    ready_low = 1'b1;
    tests_with_records(6, held);
    for (int i = 0; i < 9; i++) begin
      send(held.size() > 0 ? held[i % held.size()] : i);
    end
    cycles(1500);
    set_tiles(12'h000);
    cycles(300);
    report_held(12'h020);
    send_random(0, tests, 4);
    cycles(200);
    if (rec_ready !== 1'b0) begin
      fail("rec_ready high with every tile disabled and the input queue full");
    end
    set_tiles(12'h040);
    cycles(300);
    ready_low = 1'b0;
    drain(6000);
    wait_status(12'h040, 40);

    // every tile disabled during traffic, then enabled again
    set_tiles(ALL_TILES);
    wait_status(ALL_TILES, 40);
    send_random(0, tests, 120);
    cycles(60);
    set_tiles(12'h000);
    cycles(600);
    set_tiles(ALL_TILES);
    drain(10000);
    wait_status(ALL_TILES, 40);

    // random masks during random traffic
    traffic_mode(80, 70);
    send_random(0, tests, 300);
    fork
      drain_with_reads(40000);
      begin
        while (!traffic_done()) begin
          set_tiles(12'($urandom) | 12'(1 << $urandom_range(0, 11)));
          cycles($urandom_range(10, 150));
        end
      end
    join
    set_tiles(ALL_TILES);
    wait_status(ALL_TILES, 40);
    check_all_counters();
  endtask

  task automatic run_ahb();
    int tests;
    int resp;
    int waits;
    int ids[$];
    logic [31:0] data;
    logic [11:0] bad_offsets[$];
    logic [2:0] bad_sizes[$];
    tests = load_case("directed");
    limit_ns = 150 * 1000;
    wait_reset_done();
    ahb.other_ready_pct = 40;

    // reset values
    wait_status(ALL_TILES, 40);
    expect_register(ID_OFFSET, ID_VALUE);
    expect_register(TILE_ENABLE_OFFSET, 32'h00000FFF);
    expect_register(STATUS_OFFSET, 32'h00000FFF);
    for (logic [11:0] offset = TESTS_OFFSET; offset <= SPLITS_OFFSET; offset = offset + 4) begin
      expect_register(offset, 32'd0);
    end

    // TILE_ENABLE keeps bits 11:0
    write_register(TILE_ENABLE_OFFSET, 32'hFFFF_FFFF);
    expect_register(TILE_ENABLE_OFFSET, 32'h0000_0FFF);
    write_register(TILE_ENABLE_OFFSET, 32'h1234_5A5A);
    expect_register(TILE_ENABLE_OFFSET, 32'h0000_0A5A);
    wait_status(12'hA5A, 40);
    write_register(TILE_ENABLE_OFFSET, 32'h0000_0000);
    expect_register(TILE_ENABLE_OFFSET, 32'h0000_0000);
    wait_status(12'h000, 40);
    write_register(TILE_ENABLE_OFFSET, 32'hFFFF_F5A5);
    expect_register(TILE_ENABLE_OFFSET, 32'h0000_05A5);
    wait_status(12'h5A5, 40);

    // ERROR responses leave every register as it was
    bad_offsets = '{12'h00C, 12'h028, 12'h02C, 12'h030, 12'h040, 12'h100, 12'h400, 12'h800, 12'hFFC,
                    12'h001, 12'h002, 12'h003, 12'h005, 12'h006, 12'h011, 12'h025, 12'h027};
    foreach (bad_offsets[i]) begin
      expect_error(1'b0, 3'd2, bad_offsets[i]);
      expect_error(1'b1, 3'd2, bad_offsets[i]);
    end
    bad_sizes = '{3'd0, 3'd1, 3'd3, 3'd4, 3'd5, 3'd6, 3'd7};
    foreach (bad_sizes[i]) begin
      expect_error(1'b0, bad_sizes[i], ID_OFFSET);
      expect_error(1'b0, bad_sizes[i], TILE_ENABLE_OFFSET);
      expect_error(1'b0, bad_sizes[i], STATUS_OFFSET);
      expect_error(1'b0, bad_sizes[i], TESTS_OFFSET);
      expect_error(1'b0, bad_sizes[i], SPLITS_OFFSET);
      expect_error(1'b1, bad_sizes[i], TILE_ENABLE_OFFSET);
    end
    for (logic [11:0] offset = ID_OFFSET; offset <= SPLITS_OFFSET; offset = offset + 4) begin
      if (offset != TILE_ENABLE_OFFSET && offset != 12'h00C) begin
        expect_error(1'b1, 3'd2, offset);
      end
    end
    expect_register(ID_OFFSET, ID_VALUE);
    expect_register(TILE_ENABLE_OFFSET, 32'h0000_05A5);
    expect_register(STATUS_OFFSET, 32'h0000_05A5);
    for (logic [11:0] offset = TESTS_OFFSET; offset <= SPLITS_OFFSET; offset = offset + 4) begin
      expect_register(offset, 32'd0);
    end

    // IDLE and BUSY transfers, and transfers to another slave, are ignored
    ahb.access(1'b1, 2'd0, 1'b1, 3'd2, TILE_ENABLE_OFFSET, 32'h0, resp, data, waits);
    ahb.access(1'b1, 2'd1, 1'b1, 3'd2, TILE_ENABLE_OFFSET, 32'h0, resp, data, waits);
    ahb.access(1'b0, 2'd2, 1'b1, 3'd2, TILE_ENABLE_OFFSET, 32'h0, resp, data, waits);
    ahb.access(1'b0, 2'd3, 1'b1, 3'd2, TILE_ENABLE_OFFSET, 32'h0, resp, data, waits);
    ahb.access(1'b0, 2'd2, 1'b1, 3'd2, 12'h00C, 32'h0, resp, data, waits);
    expect_register(TILE_ENABLE_OFFSET, 32'h0000_05A5);

    // pipelined transfers, with other slaves' wait states between them
    for (int round = 0; round < 40; round++) begin
      ids.delete();
      for (int i = 0; i < 6; i++) begin
        case ($urandom_range(0, 5))
          0: ids.push_back(ahb.post(1'b1, 2'd2, 1'b0, 3'd2, ID_OFFSET, 32'h0));
          1: ids.push_back(ahb.post(1'b1, 2'd2, 1'b0, 3'd2, TESTS_OFFSET + 12'(4 * $urandom_range(0, 5)), 32'h0));
          2: ids.push_back(ahb.post(1'b0, 2'd2, 1'($urandom), 3'd2, TILE_ENABLE_OFFSET, 32'h0));
          3: ids.push_back(ahb.post(1'b1, 2'd2, 1'b1, 3'd2, 12'h00C, 32'h0));
          4: ids.push_back(ahb.post(1'b1, 2'($urandom_range(0, 1)), 1'b1, 3'd2, TILE_ENABLE_OFFSET, 32'h0));
          default: ids.push_back(ahb.post(1'b1, 2'd3, 1'b0, 3'd2, TILE_ENABLE_OFFSET, 32'h0));
        endcase
      end
      ahb.wait_idle();
      foreach (ids[i]) begin
        int id;
        id = ids[i];
        if (ahb.requests[id].sel && ahb.requests[id].trans[1]) begin
          if (ahb.requests[id].addr == 12'h00C) begin
            if (ahb.result_resp[id] != ERROR) begin
              fail("pipelined write to 0x00C was not answered with ERROR");
            end
          end else if (ahb.result_resp[id] != OKAY) begin
            fail($sformatf("pipelined read of 0x%03h: response %0d", ahb.requests[id].addr, ahb.result_resp[id]));
          end else if (ahb.requests[id].addr == ID_OFFSET && ahb.result_data[id] != ID_VALUE) begin
            fail($sformatf("pipelined read of ID gave %08h", ahb.result_data[id]));
          end else if (ahb.requests[id].addr == TILE_ENABLE_OFFSET && ahb.result_data[id] != 32'h05A5) begin
            fail($sformatf("pipelined read of TILE_ENABLE gave %08h", ahb.result_data[id]));
          end else if (is_counter(ahb.requests[id].addr) && (ahb.result_data[id] != 0 || ahb.result_waits[id] == 0)) begin
            fail($sformatf("pipelined counter read of 0x%03h gave %08h after %0d wait states", ahb.requests[id].addr,
                           ahb.result_data[id], ahb.result_waits[id]));
          end
        end
      end
    end
    expect_register(TILE_ENABLE_OFFSET, 32'h0000_05A5);

    // counters during and after traffic
    write_register(TILE_ENABLE_OFFSET, 32'h0000_0FFF);
    traffic_mode(70, 70);
    send_range(0, tests);
    drain_with_reads(200 + tests * 80);
    check_all_counters();

    // counter reads in compute reset end with ERROR at once; the other registers answer, and every enable pin
    // reads high until the reset ends
    set_tiles(12'h00F);
    wait_status(12'h00F, 40);
    compute_reset(400);
    hcycles(10);
    read_register(STATUS_OFFSET, data);
    if (data !== 32'h0001_0FFF) begin
      fail($sformatf("STATUS in compute reset reads %08h, expected 00010fff", data));
    end
    for (logic [11:0] offset = TESTS_OFFSET; offset <= SPLITS_OFFSET; offset = offset + 4) begin
      ahb.read(offset, resp, data, waits);
      if (resp != ERROR || waits != 1) begin
        fail($sformatf("counter read of 0x%03h in compute reset: response %0d after %0d wait states", offset, resp,
                       waits));
      end
    end
    expect_register(ID_OFFSET, ID_VALUE);
    expect_register(TILE_ENABLE_OFFSET, 32'h0000_000F);
    wait (rst_n === 1'b1);
    wait_compute_ready();
    for (logic [11:0] offset = TESTS_OFFSET; offset <= SPLITS_OFFSET; offset = offset + 4) begin
      expect_register(offset, 32'd0);
    end
    wait_status(12'h00F, 40);
    set_tiles(ALL_TILES);
    wait_status(ALL_TILES, 40);
  endtask

  int read_okay;
  int read_error;

  // one counter read posted at a given time around a compute reset edge. An OKAY read must return a count
  // that the compute domain held out of reset while the read was open.
  task automatic read_near_compute_reset(input logic [11:0] offset, input real edge_ns, input real fall_ns,
                                         input real rise_ns, input int offset_hclk);
    real post_ns;
    int epoch;
    int lower;
    int upper;
    int resp;
    int waits;
    logic [31:0] data;
    bit valid;
    post_ns = edge_ns + real'(offset_hclk) * 2.0 * hclk_half;
    if (post_ns > $realtime) begin
      #(post_ns - $realtime);
    end
    post_ns = $realtime;
    epoch = reset_epoch;
    lower = counter_value(offset, 1'b0);
    ahb.read(offset, resp, data, waits);
    upper = counter_value(offset, 1'b1);
    if (epoch == reset_epoch) begin
      valid = int'(data) >= lower && int'(data) <= upper;
    end else begin
      valid = (int'(data) >= lower && int'(data) <= before_reset_count(offset))
              || (post_ns > rise_ns && int'(data) <= upper);
    end
    if (resp == OKAY) begin
      read_okay = read_okay + 1;
      if (post_ns > fall_ns + 8.0 * 2.0 * hclk_half && post_ns < rise_ns) begin
        fail($sformatf("%s read %0d hclk cycles after rst_n fell ended OKAY", counter_name(offset),
                       int'((post_ns - fall_ns) / (2.0 * hclk_half))));
      end
      if (!valid) begin
        fail($sformatf("%s read %0d hclk cycles from the fall of rst_n gave %0d: %0d to %0d before the reset, %0d after",
                       counter_name(offset), int'((post_ns - fall_ns) / (2.0 * hclk_half)), data, lower,
                       before_reset_count(offset), upper));
      end
    end else if (resp == ERROR) begin
      read_error = read_error + 1;
      if ($realtime < fall_ns || post_ns > rise_ns + 16.0 * 2.0 * hclk_half) begin
        fail($sformatf("%s read %0d hclk cycles from rst_n edges ended with ERROR", counter_name(offset),
                       int'((post_ns - fall_ns) / (2.0 * hclk_half))));
      end
    end else begin
      fail($sformatf("%s read near a compute reset: response %0d", counter_name(offset), resp));
    end
  endtask

  // counter reads that start in each hclk cycle around both edges of rst_n
  task automatic sweep_reads_around_compute_reset(input int length, input int tests);
    read_okay = 0;
    read_error = 0;
    for (int rising = 0; rising < 2; rising++) begin
      for (int offset_hclk = -6; offset_hclk <= 8; offset_hclk++) begin
        real fall_ns;
        real rise_ns;
        cycles(1);
        fall_ns = $realtime + 21.5 * clk_period;
        rise_ns = fall_ns + real'(length) * clk_period;
        send_random(0, tests, 4);
        fork
          begin
            cycles(20);
            compute_reset(length);
          end
          read_near_compute_reset(rising != 0 ? TESTS_OFFSET + 12'(4 * $urandom_range(0, 5)) : TESTS_OFFSET,
                                  rising != 0 ? rise_ns : fall_ns, fall_ns, rise_ns, offset_hclk);
        join
        wait (rst_n === 1'b1);
        drain(3000);
      end
    end
    $display("counter reads around a %0d-cycle compute reset: %0d OKAY, %0d ERROR", length, read_okay, read_error);
  endtask

  // a compute reset at a random point of traffic, with both ports used in the first cycle after it
  task automatic compute_reset_in_traffic(input int length, input int tests);
    int resp;
    int waits;
    logic [31:0] data;
    send_random(0, tests, 40);
    cycles($urandom_range(10, 200));
    compute_reset(length);
    send_random(0, tests, 10);
    wait (rst_n === 1'b0);
    wait (rst_n === 1'b1);
    ahb.read(TESTS_OFFSET, resp, data, waits);
    if (resp == ABORTED || (resp == OKAY && int'(data) > count_tests)) begin
      fail($sformatf("TESTS read just after a compute reset: response %0d value %0d", resp, data));
    end
    drain(6000);
    wait_compute_ready();
    check_all_counters();
  endtask

  task automatic run_reset_compute();
    int tests;
    tests = load_case("random");
    limit_ns = 400 * 1000;
    wait_reset_done();
    junk_in_reset = 1'b1;
    traffic_mode(100, 80);

    // alone in mid-traffic, at the minimum length and longer
    for (int i = 0; i < 6; i++) begin
      compute_reset_in_traffic(COMPUTE_RESET_MIN, tests);
    end
    compute_reset_in_traffic(3 * COMPUTE_RESET_MIN + 1, tests);

    // counter reads around each edge (the request can meet the rising reset indication)
    traffic_mode(60, 80);
    sweep_reads_around_compute_reset(120, tests);
    sweep_reads_around_compute_reset(COMPUTE_RESET_MIN, tests);
    traffic_mode(100, 80);

    // with tiles stopped, the fabric keeps the enables and the stopped tiles come back clean
    set_tiles(12'h0F0);
    send_random(0, tests, 60);
    drain(6000);
    wait_status(12'h0F0, 40);
    compute_reset(COMPUTE_RESET_MIN);
    wait (rst_n === 1'b0);
    wait (rst_n === 1'b1);
    wait_compute_ready();
    expect_register(TILE_ENABLE_OFFSET, 32'h0000_00F0);
    wait_status(12'h0F0, 40);
    compute_reset(60);
    hcycles(10);
    expect_register(STATUS_OFFSET, 32'h0001_0FFF);
    wait (rst_n === 1'b1);
    wait_compute_ready();
    wait_status(12'h0F0, 40);
    send_random(0, tests, 60);
    drain(6000);
    set_tiles(ALL_TILES);
    wait_status(ALL_TILES, 40);
    send_random(0, tests, 120);
    drain(8000);
    check_all_counters();

    // a tile disabled while it holds finished tests, then reset
    set_tiles(12'h001);
    ready_low = 1'b1;
    send_random(0, tests, 5);
    cycles(800);
    set_tiles(12'h000);
    cycles(100);
    compute_reset(COMPUTE_RESET_MIN);
    wait (rst_n === 1'b0);
    ready_low = 1'b0;
    wait (rst_n === 1'b1);
    set_tiles(ALL_TILES);
    send_random(0, tests, 80);
    drain(6000);
    wait_status(ALL_TILES, 40);

    // reset in each cycle of a TILE_ENABLE change reaching the compute clock
    for (int offset = 0; offset < 24; offset = offset + 3) begin
      send_random(0, tests, 30);
      cycles(20);
      fork
        set_tiles(12'hF0F);
        begin
          cycles(offset);
          compute_reset(COMPUTE_RESET_MIN);
        end
      join
      wait (rst_n === 1'b1);
      send_random(0, tests, 20);
      drain(6000);
      wait_status(12'hF0F, 40);
      set_tiles(ALL_TILES);
      send_random(0, tests, 20);
      drain(6000);
    end
    wait_compute_ready();
    check_all_counters();
  endtask

  // number of wait states of a quiet counter read
  task automatic quiet_read_waits(output int waits);
    int resp;
    logic [31:0] data;
    ahb.read(SPLITS_OFFSET, resp, data, waits);
    if (resp != OKAY) begin
      fail($sformatf("quiet SPLITS read: response %0d", resp));
    end
  endtask

  // a fabric reset in each cycle of a counter read, with a read in the first cycle after it
  task automatic sweep_fabric_reset_in_read(input bit with_compute);
    int waits;
    int id;
    int resp;
    logic [31:0] data;
    quiet_read_waits(waits);
    for (int offset = 0; offset <= waits + 4; offset++) begin
      int expected;
      @(posedge hclk);
      id = ahb.post(1'b1, 2'd2, 1'b0, 3'd2, SPLITS_OFFSET, 32'h0);
      hcycles(offset);
      fork
        ahb.reset(FABRIC_RESET_MIN);
        if (with_compute) begin
          compute_reset(COMPUTE_RESET_MIN);
        end
      join
      ahb.wait_done(id);
      if (ahb.result_resp[id] == OKAY && ahb.result_data[id] != splits_returned) begin
        fail($sformatf("SPLITS read cut by a fabric reset gave %0d, expected %0d", ahb.result_data[id],
                       splits_returned));
      end
      wait (ahb_hresetn === 1'b0);
      id = ahb.post(1'b1, 2'd2, 1'b0, 3'd2, SPLITS_OFFSET, 32'h0);
      ahb.wait_done(id);
      expected = splits_returned;
      if (with_compute) begin
        if (ahb.result_resp[id] == OKAY && ahb.result_data[id] != 0 && ahb.result_data[id] != before_reset_count(SPLITS_OFFSET)) begin
          fail($sformatf("SPLITS read after both resets gave %0d", ahb.result_data[id]));
        end
        wait (rst_n === 1'b1);
        wait_compute_ready();
        expect_register(SPLITS_OFFSET, 32'd0);
      end else if (ahb.result_resp[id] != OKAY || ahb.result_data[id] != expected) begin
        fail($sformatf("SPLITS read in the first cycle after a fabric reset: response %0d value %0d, expected %0d",
                       ahb.result_resp[id], ahb.result_data[id], expected));
      end
      expect_register(SPLITS_OFFSET, 32'(splits_returned));
    end
  endtask

  task automatic run_reset_fabric();
    int tests;
    int id;
    tests = load_case("random");
    limit_ns = 300 * 1000;
    wait_reset_done();
    ahb.junk_in_reset = 1'b1;
    traffic_mode(100, 80);
    send_random(0, tests, 40);
    drain(4000);

    // alone in mid-traffic, with TILE_ENABLE read or written in the first cycle after
    for (int i = 0; i < 6; i++) begin
      set_tiles(12'h3C3 ^ 12'(i));
      send_random(0, tests, 40);
      cycles($urandom_range(10, 150));
      ahb.reset(FABRIC_RESET_MIN + (i == 5 ? 30 : 0));
      wait (ahb_hresetn === 1'b0);
      if (i % 2 == 0) begin
        expect_register(TILE_ENABLE_OFFSET, 32'h0000_0FFF);
      end else begin
        write_register(TILE_ENABLE_OFFSET, 32'h0000_07E7);
        expect_register(TILE_ENABLE_OFFSET, 32'h0000_07E7);
        set_tiles(ALL_TILES);
      end
      drain_with_reads(6000);
      wait_status(ALL_TILES, 40);
      check_all_counters();
    end

    // in each cycle of a counter read
    sweep_fabric_reset_in_read(1'b0);

    // in each cycle of a TILE_ENABLE change reaching the compute clock
    for (int offset = 0; offset <= 8; offset++) begin
      send_random(0, tests, 20);
      @(posedge hclk);
      id = ahb.post(1'b1, 2'd2, 1'b1, 3'd2, TILE_ENABLE_OFFSET, 32'h0000_0FF0);
      hcycles(offset);
      ahb.reset(FABRIC_RESET_MIN);
      wait (ahb_hresetn === 1'b0);
      expect_register(TILE_ENABLE_OFFSET, 32'h0000_0FFF);
      drain(4000);
      wait_status(ALL_TILES, 40);
    end
    check_all_counters();
  endtask

  task automatic run_reset_both();
    int tests;
    tests = load_case("random");
    limit_ns = 300 * 1000;
    wait_reset_done();
    junk_in_reset = 1'b1;
    ahb.junk_in_reset = 1'b1;
    traffic_mode(100, 80);

    // together at the minimum lengths in mid-traffic, with accesses in the first cycle after
    for (int i = 0; i < 6; i++) begin
      int id;
      set_tiles(12'hFFF ^ 12'(1 << i));
      send_random(0, tests, 50);
      cycles($urandom_range(10, 200));
      id = ahb.post(1'b1, 2'd2, 1'b0, 3'd2, TESTS_OFFSET, 32'h0);
      fork
        compute_reset(COMPUTE_RESET_MIN);
        ahb.reset(FABRIC_RESET_MIN);
      join
      send_random(0, tests, 10);
      wait (ahb_hresetn === 1'b0);
      expect_register(TILE_ENABLE_OFFSET, 32'h0000_0FFF);
      wait (rst_n === 1'b1);
      drain(6000);
      wait_compute_ready();
      wait_status(ALL_TILES, 40);
      check_all_counters();
    end

    // in each cycle of a counter read
    sweep_fabric_reset_in_read(1'b1);

    // random resets of either domain or both, at random lengths and times
    for (int i = 0; i < 24; i++) begin
      int kind;
      kind = $urandom_range(0, 2);
      traffic_mode($urandom_range(40, 100), $urandom_range(40, 100));
      send_random(0, tests, 30);
      fork
        begin
          cycles($urandom_range(0, 150));
          fork
            if (kind != 1) begin
              compute_reset(COMPUTE_RESET_MIN + $urandom_range(0, 20));
            end
            if (kind != 0) begin
              ahb.reset(FABRIC_RESET_MIN + $urandom_range(0, 6));
            end
          join
        end
        begin
          repeat (6) begin
            int resp;
            int waits;
            logic [31:0] data;
            ahb.read(TESTS_OFFSET + 12'(4 * $urandom_range(0, 5)), resp, data, waits);
            hcycles($urandom_range(0, 20));
          end
        end
      join
      wait (rst_n === 1'b1 && ahb_hresetn === 1'b1);
      drain(6000);
      wait_compute_ready();
      wait_status(ALL_TILES, 40);
      check_all_counters();
    end
  endtask

  task automatic run_test(input string name);
    case (name)
      "directed": run_directed();
      "random": run_random();
      "workload": run_workload();
      "backpressure": run_backpressure();
      "tile_enable": run_tile_enable();
      "ahb": run_ahb();
      "reset_compute": run_reset_compute();
      "reset_fabric": run_reset_fabric();
      "reset_both": run_reset_both();
      default: fail($sformatf("unknown run %s", name));
    endcase
  endtask

  // main
  int seed;
  int limit_ns;

  initial begin : watchdog
    wait (limit_ns > 0);
    #(real'(limit_ns));
    fail($sformatf("watchdog: run %s did not finish in %0d ns", test_name, limit_ns));
    $display("BENCH FAIL");
    $finish;
  end

  initial begin : main
    errors = 0;
    limit_ns = 0;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "directed";
    end
    $display("run %s seed %0d clk %0.3f ns hclk %0.3f ns", test_name, seed, clk_period, 2.0 * hclk_half);
    run_test(test_name);
    $display("run %s ended at cycle %0d; a record was offered in the first cycle after %0d of %0d compute resets",
             test_name, cycle, first_cycle_offers, compute_resets);
    if (counter_reads > 0) begin
      $display("%0d counter reads, %0.1f wait states on average, %0d at most", counter_reads,
               real'(counter_waits) / real'(counter_reads), counter_waits_max);
    end
    errors = errors + ahb.errors;
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
