`timescale 1ns / 1ps

module counter_wrap_tb;

  localparam int OKAY = 0;
  localparam logic [11:0] STATUS_OFFSET = 12'h008;
  localparam logic [11:0] TESTS_OFFSET = 12'h010;
  localparam logic [11:0] SPLITS_OFFSET = 12'h024;

  logic         clk;
  logic         hclk;
  logic         rst_n;
  logic         ahb_hresetn;
  logic         ahb_hsel;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [11:0]  ahb_haddr;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  wire          ahb_hreadyout;
  wire          ahb_hresp;
  wire  [31:0]  ahb_hrdata;
  wire          rec_ready;
  wire          root_valid;
  wire  [63:0]  root_data;
  wire  [11:0]  scan_out;

  initial begin
    clk = 1'b0;
    forever #0.625 clk = ~clk;
  end

  // slightly slow, so the two clocks drift against each other
  initial begin
    hclk = 1'b0;
    #0.3;
    forever #1.253 hclk = ~hclk;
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

  int errors;
  int reads;

  task automatic expect_counter(input int index, input logic [31:0] expected, input string label);
    int          resp;
    int          waits;
    logic [31:0] data;
    ahb.read(TESTS_OFFSET + 12'(4 * index), resp, data, waits);
    reads++;
    if (resp != OKAY || data !== expected || waits < 1 || waits > 16) begin
      errors++;
      $display("counters: %s read 0x%08h (response %0d, %0d wait states), expected 0x%08h, bit 29 %b against %b",
               label, data, resp, waits, expected, data[29], expected[29]);
    end
  endtask

  // counters are written between their gated clock edges, which never come while no event is pending
  task automatic deposit(input int index, input logic [31:0] value);
    @(negedge clk);
    case (index)
      0: dut.u_rec_in.u_tests.count = value;
      1: dut.u_return.u_records.count = value;
      2: dut.u_return.u_roots.count = value;
      3: dut.u_return.u_clusters.count = value;
      4: dut.u_return.u_invalids.count = value;
      default: dut.u_split_count.u_splits.count = value;
    endcase
  endtask

  // splits from the tiles, one bit per tile and cycle
  task automatic split_burst(input logic [11:0] events [$]);
    foreach (events[i]) begin
      @(negedge clk);
      force dut.split_event = events[i];
    end
    @(negedge clk);
    release dut.split_event;
    repeat (20) @(posedge clk);
  endtask

  string names [6] = '{"TESTS", "RECORDS", "ROOTS", "CLUSTERS", "INVALIDS", "SPLITS"};

  initial begin
    logic [31:0] pattern;
    int          resp;
    int          waits;
    logic [31:0] status;
    errors = 0;
    reads = 0;

    // both resets, then wait for STATUS bit 16 to clear
    rst_n = 1'b0;
    ahb.reset(4);
    repeat (16) @(posedge clk);
    rst_n = 1'b1;
    do begin
      ahb.read(STATUS_OFFSET, resp, status, waits);
    end while (status[16] !== 1'b0);

    // every counter with each upper bit at both values
    for (int index = 0; index < 6; index++) begin
      pattern = 32'h6AC3_5A00 | 32'(index);
      deposit(index, pattern);
      expect_counter(index, pattern, names[index]);
      deposit(index, ~pattern);
      expect_counter(index, ~pattern, names[index]);
      deposit(index, 32'd0);
    end

    // SPLITS counts across bit 29, bit 30 and the wrap
    deposit(5, 32'h1FFF_FFFD);
    expect_counter(5, 32'h1FFF_FFFD, "SPLITS before 2^29");
    split_burst('{12'hFFF, 12'h001});
    expect_counter(5, 32'h2000_000A, "SPLITS across 2^29");
    deposit(5, 32'h3FFF_FFF7);
    split_burst('{12'h0F0, 12'h00F, 12'h800});
    expect_counter(5, 32'h4000_0000, "SPLITS across 2^30");
    deposit(5, 32'hFFFF_FFF8);
    split_burst('{12'hFFF});
    expect_counter(5, 32'h0000_0004, "SPLITS across 2^32");

    errors += ahb.errors;
    if (errors == 0) begin
      $display("counters: pass, %0d counter reads, bits 29 to 31 seen at 0 and 1 in all six counters, SPLITS across 2^29, 2^30 and 2^32", reads);
    end else begin
      $display("counters: FAIL, %0d errors in %0d counter reads", errors, reads);
      $error("counters: FAIL");
    end
    $finish;
  end

  initial begin
    #200us;
    $display("counters: FAIL, time limit reached");
    $error("counters: FAIL");
    $finish;
  end

endmodule
