module ciu_split_count #(
  parameter int TILES = 12
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [TILES-1:0] split_event,
  output logic [31:0]      splits
);

  localparam int HALF = TILES / 2;
  localparam int HALF_WIDTH = $clog2(HALF + 1);
  localparam int SUM_WIDTH = $clog2(TILES + 1);

  logic [HALF_WIDTH-1:0] south_count;
  logic [HALF_WIDTH-1:0] north_count;
  logic [HALF_WIDTH-1:0] south_sum;
  logic [HALF_WIDTH-1:0] north_sum;

  // population count in two halves; the counter adds them in its own input stage
  always_comb begin
    south_count = '0;
    north_count = '0;
    for (int t = 0; t < HALF; t++) begin
      south_count = south_count + HALF_WIDTH'(split_event[t]);
      north_count = north_count + HALF_WIDTH'(split_event[HALF + t]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      south_sum <= '0;
      north_sum <= '0;
    end else begin
      south_sum <= south_count;
      north_sum <= north_count;
    end
  end

  ciu_event_counter #(
    .WIDTH      (32),
    .STEP_WIDTH (SUM_WIDTH)
  ) u_splits (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .step    (SUM_WIDTH'(south_sum) + SUM_WIDTH'(north_sum)),
    .count   (splits)
  );

endmodule
