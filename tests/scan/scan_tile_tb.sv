`timescale 1ns/10ps
module scan_tile_tb;

  logic       clk;
  logic [7:0] scan_in;
  wire  [7:0] scan_out;

  // functional inputs stay unknown, since shifting must not depend on them
  ciu_tile dut (
    .clk         (clk),
    .rst_n       (1'bx),
    .enable      (1'bx),
    .beat_valid  (1'bx),
    .beat_index  (1'bx),
    .beat_data   ({416{1'bx}}),
    .beat_credit (),
    .root_done   (),
    .root_count  (),
    .root_pull   (1'bx),
    .root_valid  (),
    .root_data   (),
    .split_event (),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  scan_shift_check #(.CHAINS(8)) u_check (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
