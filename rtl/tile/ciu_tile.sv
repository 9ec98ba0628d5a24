module ciu_tile #(
  parameter int MAC_COUNT = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         enable,
  input  logic         beat_valid,
  input  logic         beat_index,
  input  logic [415:0] beat_data,
  output logic         beat_credit,
  output logic         root_done,
  output logic [2:0]   root_count,
  input  logic         root_pull,
  output logic         root_valid,
  output logic [63:0]  root_data,
  output logic         split_event,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  localparam int RESULT_DEPTH = 16;
  localparam int ORDER_DEPTH = 2 * RESULT_DEPTH + 4;
  localparam int FREE_WIDTH = $clog2(RESULT_DEPTH + 1);

  // pin registers on the free-running clock
  logic reset_n_q;
  logic enable_q;
  logic run_clk;

  always_ff @(posedge clk) begin
    reset_n_q <= rst_n;
    enable_q <= enable;
  end

  ciu_clock_gate u_root_gate (
    .clk         (clk),
    .enable      (enable_q || !reset_n_q),
    .test_enable (scan_en),
    .gated_clk   (run_clk)
  );

  // scan chains are stitched after synthesis
  assign scan_out = '0;

  // front chain
  logic         rec_valid;
  logic         rec_ready;
  logic [831:0] rec_data;
  logic         aligned_valid;
  logic         aligned_ready;
  logic [239:0] aligned_points;
  logic [79:0]  aligned_radii;
  logic [119:0] aligned_frame;
  logic [31:0]  aligned_tag;
  logic         aligned_invalid;
  logic         built_valid;
  logic         built_ready;
  logic [139:0] built_coef;
  logic [31:0]  built_tag;
  logic         built_invalid;
  logic         poly_valid;
  logic         poly_ready;
  logic [139:0] poly_coef;
  logic [31:0]  poly_tag;
  logic         poly_invalid;

  ciu_rec_buffer u_rec_buffer (
    .clk         (run_clk),
    .free_clk    (clk),
    .run         (enable_q),
    .rst_n       (reset_n_q),
    .scan_en     (scan_en),
    .beat_valid  (beat_valid),
    .beat_index  (beat_index),
    .beat_data   (beat_data),
    .beat_credit (beat_credit),
    .rec_valid   (rec_valid),
    .rec_ready   (rec_ready),
    .rec_data    (rec_data)
  );

  ciu_align u_align (
    .clk             (run_clk),
    .free_clk        (clk),
    .run             (enable_q),
    .rst_n           (reset_n_q),
    .scan_en         (scan_en),
    .rec_valid       (rec_valid),
    .rec_ready       (rec_ready),
    .rec_data        (rec_data),
    .aligned_valid   (aligned_valid),
    .aligned_ready   (aligned_ready),
    .aligned_points  (aligned_points),
    .aligned_radii   (aligned_radii),
    .aligned_frame   (aligned_frame),
    .aligned_tag     (aligned_tag),
    .aligned_invalid (aligned_invalid)
  );

  ciu_poly_build #(
    .MAC_COUNT (MAC_COUNT)
  ) u_poly_build (
    .clk             (run_clk),
    .free_clk        (clk),
    .run             (enable_q),
    .rst_n           (reset_n_q),
    .scan_en         (scan_en),
    .aligned_valid   (aligned_valid),
    .aligned_ready   (aligned_ready),
    .aligned_points  (aligned_points),
    .aligned_radii   (aligned_radii),
    .aligned_frame   (aligned_frame),
    .aligned_tag     (aligned_tag),
    .aligned_invalid (aligned_invalid),
    .poly_valid      (built_valid),
    .poly_ready      (built_ready),
    .poly_coef       (built_coef),
    .poly_tag        (built_tag),
    .poly_invalid    (built_invalid)
  );

  ciu_poly_queue u_poly_queue (
    .clk         (run_clk),
    .free_clk    (clk),
    .run         (enable_q),
    .rst_n       (reset_n_q),
    .scan_en     (scan_en),
    .in_valid    (built_valid),
    .in_ready    (built_ready),
    .in_coef     (built_coef),
    .in_tag      (built_tag),
    .in_invalid  (built_invalid),
    .out_valid   (poly_valid),
    .out_ready   (poly_ready),
    .out_coef    (poly_coef),
    .out_tag     (poly_tag),
    .out_invalid (poly_invalid)
  );

  // back half
  logic                       order_ready;
  logic                       accept_valid;
  logic                       accept_context;
  logic [1:0][FREE_WIDTH-1:0] result_free;
  logic [1:0]                 write_valid;
  logic [1:0][63:0]           write_record;
  logic [1:0]                 done_valid;
  logic [1:0][2:0]            done_count;
  logic [1:0]                 done_pop;
  logic [1:0]                 read_pop;
  logic [1:0][63:0]           read_record;

  ciu_split #(
    .RESULT_DEPTH (RESULT_DEPTH)
  ) u_split (
    .clk            (run_clk),
    .free_clk       (clk),
    .run            (enable_q),
    .rst_n          (reset_n_q),
    .scan_en        (scan_en),
    .poly_valid     (poly_valid),
    .poly_ready     (poly_ready),
    .poly_coef      (poly_coef),
    .poly_tag       (poly_tag),
    .poly_invalid   (poly_invalid),
    .order_ready    (order_ready),
    .accept_valid   (accept_valid),
    .accept_context (accept_context),
    .result_free    (result_free),
    .write_valid    (write_valid),
    .write_record   (write_record),
    .split_event    (split_event)
  );

  ciu_result #(
    .DEPTH (RESULT_DEPTH)
  ) u_result (
    .clk          (run_clk),
    .free_clk     (clk),
    .run          (enable_q),
    .rst_n        (reset_n_q),
    .scan_en      (scan_en),
    .write_valid  (write_valid),
    .write_record (write_record),
    .free         (result_free),
    .done_valid   (done_valid),
    .done_count   (done_count),
    .done_pop     (done_pop),
    .read_pop     (read_pop),
    .read_record  (read_record)
  );

  ciu_root_out #(
    .ORDER_DEPTH (ORDER_DEPTH)
  ) u_root_out (
    .clk            (run_clk),
    .free_clk       (clk),
    .run            (enable_q),
    .rst_n          (reset_n_q),
    .scan_en        (scan_en),
    .accept_valid   (accept_valid),
    .accept_context (accept_context),
    .order_ready    (order_ready),
    .done_valid     (done_valid),
    .done_count     (done_count),
    .done_pop       (done_pop),
    .read_record    (read_record),
    .read_pop       (read_pop),
    .root_pull      (root_pull),
    .root_valid     (root_valid),
    .root_data      (root_data),
    .root_done      (root_done),
    .root_count     (root_count)
  );

endmodule
