`timescale 1ns/10ps
module scan_top_tb;

  logic        clk;
  logic [11:0] scan_in;
  wire  [11:0] scan_out;

  // both clocks run in phase at the shift rate; functional inputs stay unknown
  ciu_top dut (
    .clk           (clk),
    .rst_n         (1'bx),
    .rec_valid     (1'bx),
    .rec_data      ({832{1'bx}}),
    .rec_ready     (),
    .root_valid    (),
    .root_data     (),
    .root_ready    (1'bx),
    .hclk          (clk),
    .ahb_hresetn   (1'bx),
    .ahb_hsel      (1'bx),
    .ahb_htrans    (2'bxx),
    .ahb_hwrite    (1'bx),
    .ahb_hsize     (3'bxxx),
    .ahb_haddr     (12'hxxx),
    .ahb_hwdata    (32'hxxxx_xxxx),
    .ahb_hready    (1'bx),
    .ahb_hreadyout (),
    .ahb_hresp     (),
    .ahb_hrdata    (),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  scan_shift_check #(.CHAINS(12)) u_check (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
