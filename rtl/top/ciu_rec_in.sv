module ciu_rec_in #(
  parameter int RELEASE_CYCLES = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         rec_valid,
  output logic         rec_ready,
  input  logic [831:0] rec_data,
  output logic         record_valid,
  input  logic         beat_index,
  input  logic         record_pop,
  output logic [415:0] beat_data,
  output logic [31:0]  tests
);

  localparam int RELEASE_WIDTH = $clog2(RELEASE_CYCLES);
  localparam logic [RELEASE_WIDTH-1:0] RELEASE_LAST = RELEASE_WIDTH'(RELEASE_CYCLES - 1);

  logic [RELEASE_WIDTH-1:0] release_count;
  logic                     released;
  logic                     full;
  logic                     accepted;
  logic [831:0]             head;

  // hold off the first record until the tiles have left reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_count <= '0;
      released <= 1'b0;
    end else if (!released) begin
      release_count <= release_count + 1'b1;
      released <= release_count == RELEASE_LAST;
    end
  end

  assign rec_ready = released && !full;
  assign accepted = rec_valid && rec_ready;

  ciu_flop_fifo #(
    .WIDTH (832),
    .DEPTH (2)
  ) u_fifo (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .write      (accepted),
    .write_data (rec_data),
    .read       (record_pop),
    .valid      (record_valid),
    .full       (full),
    .read_data  (head)
  );

  // beat 0 carries bits 415:0, beat 1 bits 831:416
  assign beat_data = beat_index ? head[831:416] : head[415:0];

  ciu_event_counter #(
    .WIDTH      (32),
    .STEP_WIDTH (1)
  ) u_tests (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .step    (accepted),
    .count   (tests)
  );

endmodule
