`timescale 1ns/1ps
module xprop_tb;

  localparam int TILES = 12;
  localparam int TESTS = 4;
  localparam int RESET_CYCLES = 16;
  localparam int FABRIC_RESET_CYCLES = 4;
  localparam int RETURN_LIMIT = 3000;

  logic         clk;
  logic         hclk;
  logic         rst_n;
  logic         rec_valid;
  logic [831:0] rec_data;
  wire          rec_ready;
  wire          root_valid;
  wire  [63:0]  root_data;
  logic         ahb_hresetn;
  logic         ahb_hsel;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [11:0]  ahb_haddr;
  logic [31:0]  ahb_hwdata;
  wire          ahb_hreadyout;
  wire          ahb_hresp;
  wire  [31:0]  ahb_hrdata;
  wire  [11:0]  scan_out;

  // a single slave, so the bus is ready whenever it is
  ciu_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .rec_valid     (rec_valid),
    .rec_ready     (rec_ready),
    .rec_data      (rec_data),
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
    .ahb_hready    (ahb_hreadyout),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .scan_en       (1'b0),
    .scan_in       (12'hxxx),
    .scan_out      (scan_out)
  );

  // tile control outputs
  wire [TILES-1:0] beat_credit = {dut.u_tile11.beat_credit, dut.u_tile10.beat_credit, dut.u_tile9.beat_credit,
    dut.u_tile8.beat_credit, dut.u_tile7.beat_credit, dut.u_tile6.beat_credit, dut.u_tile5.beat_credit,
    dut.u_tile4.beat_credit, dut.u_tile3.beat_credit, dut.u_tile2.beat_credit, dut.u_tile1.beat_credit,
    dut.u_tile0.beat_credit};
  wire [TILES-1:0] root_done = {dut.u_tile11.root_done, dut.u_tile10.root_done, dut.u_tile9.root_done,
    dut.u_tile8.root_done, dut.u_tile7.root_done, dut.u_tile6.root_done, dut.u_tile5.root_done,
    dut.u_tile4.root_done, dut.u_tile3.root_done, dut.u_tile2.root_done, dut.u_tile1.root_done,
    dut.u_tile0.root_done};
  wire [3*TILES-1:0] root_count = {dut.u_tile11.root_count, dut.u_tile10.root_count, dut.u_tile9.root_count,
    dut.u_tile8.root_count, dut.u_tile7.root_count, dut.u_tile6.root_count, dut.u_tile5.root_count,
    dut.u_tile4.root_count, dut.u_tile3.root_count, dut.u_tile2.root_count, dut.u_tile1.root_count,
    dut.u_tile0.root_count};
  wire [TILES-1:0] tile_root_valid = {dut.u_tile11.root_valid, dut.u_tile10.root_valid, dut.u_tile9.root_valid,
    dut.u_tile8.root_valid, dut.u_tile7.root_valid, dut.u_tile6.root_valid, dut.u_tile5.root_valid,
    dut.u_tile4.root_valid, dut.u_tile3.root_valid, dut.u_tile2.root_valid, dut.u_tile1.root_valid,
    dut.u_tile0.root_valid};
  wire [TILES-1:0] split_event = {dut.u_tile11.split_event, dut.u_tile10.split_event, dut.u_tile9.split_event,
    dut.u_tile8.split_event, dut.u_tile7.split_event, dut.u_tile6.split_event, dut.u_tile5.split_event,
    dut.u_tile4.split_event, dut.u_tile3.split_event, dut.u_tile2.split_event, dut.u_tile1.split_event,
    dut.u_tile0.split_event};

  // clocks
  // hclk starts off the compute clock's grid, as the two are asynchronous
  initial begin
    clk = 1'b0;
    forever #0.625 clk = ~clk;
  end
  initial begin
    hclk = 1'b0;
    #0.37;
    forever #1.25 hclk = ~hclk;
  end

  // resets at their minimum lengths
  bit compute_running;
  bit fabric_running;
  initial begin
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    compute_running = 1'b1;
  end
  initial begin
    ahb_hresetn = 1'b0;
    repeat (FABRIC_RESET_CYCLES) @(posedge hclk);
    @(negedge hclk);
    ahb_hresetn = 1'b1;
    @(negedge hclk);
    fabric_running = 1'b1;
  end

  // control outputs known in every cycle after reset
  int unknown;
  int compute_checks;
  int fabric_checks;
  always @(negedge clk) begin
    if (compute_running) begin
      compute_checks++;
      if ($isunknown({rec_ready, root_valid, beat_credit, root_done, root_count, tile_root_valid, split_event})) begin
        unknown++;
        if (unknown <= 10) begin
          $display("reset: %t unknown compute output: rec_ready %b root_valid %b beat_credit %b root_done %b root_count %b tile root_valid %b split_event %b",
                   $realtime, rec_ready, root_valid, beat_credit, root_done, root_count, tile_root_valid, split_event);
        end
      end
    end
  end
  always @(negedge hclk) begin
    if (fabric_running) begin
      fabric_checks++;
      if ($isunknown({ahb_hreadyout, ahb_hresp})) begin
        unknown++;
        if (unknown <= 10) begin
          $display("reset: %t unknown fabric output: hreadyout %b hresp %b", $realtime, ahb_hreadyout, ahb_hresp);
        end
      end
    end
  end

  // returned records
  int returned;
  int finished;
  always @(negedge clk) begin
    if (compute_running && root_valid === 1'b1) begin
      returned++;
      if (root_data[43] === 1'b1) begin
        finished++;
      end
    end
  end

  // one AHB-Lite transfer, sampled at falling edges so that the rising edge between sees stable values
  int misses;
  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] data,
                        output logic [31:0] read_data, output logic response);
    int waits;
    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_hsize = 3'd2;
    ahb_haddr = address;
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'bx;
    ahb_hsize = 3'bxxx;
    ahb_haddr = 12'hxxx;
    ahb_hwdata = write ? data : 32'hxxxx_xxxx;
    waits = 0;
    while (ahb_hreadyout !== 1'b1 && waits < 100) begin
      waits++;
      @(negedge hclk);
    end
    if (waits >= 100) begin
      $display("reset: transfer at 0x%03h never completes", address);
      misses++;
    end
    read_data = ahb_hrdata;
    response = ahb_hresp;
    @(negedge hclk);
    ahb_hwdata = 32'hxxxx_xxxx;
    $display("reset: %s 0x%03h: data 0x%08h, response %b, %0d wait states", write ? "write" : "read ",
             address, write ? data : read_data, response, waits);
  endtask

  task automatic send(input logic [831:0] record);
    int waits;
    @(negedge clk);
    rec_valid = 1'b1;
    rec_data = record;
    waits = 0;
    while (rec_ready !== 1'b1 && waits < 200) begin
      waits++;
      @(negedge clk);
    end
    if (waits >= 200) begin
      $display("reset: a test record is never taken");
      misses++;
    end
    @(negedge clk);
    rec_valid = 1'b0;
    rec_data = {832{1'bx}};
  endtask

  // stimulus
  logic [831:0] records [1024];
  logic [31:0] read_data;
  logic response;
  initial begin
    // data inputs stay unknown whenever no transfer carries them
    rec_valid = 1'b0;
    rec_data = {832{1'bx}};
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'bx;
    ahb_hsize = 3'bxxx;
    ahb_haddr = 12'hxxx;
    ahb_hwdata = 32'hxxxx_xxxx;
    $readmemh("tests/cases/directed.rec", records);

    wait (compute_running && fabric_running);
    repeat (32) @(negedge clk);

    access(1'b0, 12'h000, 32'h0, read_data, response);
    if (read_data !== 32'h4349_5501 || response !== 1'b0) begin
      $display("reset: ID reads 0x%08h, response %b", read_data, response);
      misses++;
    end
    access(1'b0, 12'h008, 32'h0, read_data, response);
    access(1'b1, 12'h004, 32'h0000_0fff, read_data, response);

    for (int test = 0; test < TESTS; test++) begin
      send(records[test]);
    end
    access(1'b0, 12'h010, 32'h0, read_data, response);

    for (int cycle = 0; cycle < RETURN_LIMIT && finished < TESTS; cycle++) begin
      @(negedge clk);
    end
    access(1'b0, 12'h014, 32'h0, read_data, response);
    repeat (32) @(negedge clk);

    // results
    $display("reset: %0d compute and %0d fabric cycles checked after reset, %0d with an unknown control output",
             compute_checks, fabric_checks, unknown);
    $display("reset: %0d of %0d tests returned, %0d records", finished, TESTS, returned);
    if (finished != TESTS) begin
      misses++;
    end
    if (unknown != 0 || misses != 0 || compute_checks == 0 || fabric_checks == 0) begin
      $error("reset: FAIL");
    end else begin
      $display("reset: pass");
    end
    $finish;
  end

endmodule
