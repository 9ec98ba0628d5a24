module ciu_return #(
  parameter int TILES = 12,
  parameter int TILE_BITS = $clog2(TILES),
  parameter int COUNT_DEPTH = 16,
  parameter int OUTPUT_DEPTH = 12
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  order_valid,
  input  logic [TILE_BITS-1:0]  order_tile,
  output logic                  order_read,
  input  logic [TILES-1:0]      root_done,
  input  logic [TILES-1:0][2:0] root_count,
  output logic [TILES-1:0]      root_pull,
  input  logic                  return_valid,
  input  logic [63:0]           return_data,
  output logic                  root_valid,
  input  logic                  root_ready,
  output logic [63:0]           root_data,
  output logic                  test_returned,
  output logic [TILE_BITS-1:0]  returned_tile,
  output logic [31:0]           records,
  output logic [31:0]           roots,
  output logic [31:0]           clusters,
  output logic [31:0]           invalids
);

  localparam int RESERVED_WIDTH = $clog2(OUTPUT_DEPTH + 1);
  localparam logic [RESERVED_WIDTH-1:0] OUTPUT_SLOTS = RESERVED_WIDTH'(OUTPUT_DEPTH);

  logic [TILES-1:0]      count_valid;
  logic [TILES-1:0]      count_read;
  logic [TILES-1:0][2:0] count_head;
  logic                  next_valid;
  logic [TILE_BITS-1:0]  next_tile;
  logic                  current_valid;
  logic [TILE_BITS-1:0]  current_tile;
  logic [2:0]            remaining;
  logic [RESERVED_WIDTH-1:0] reserved;
  logic                  pull;
  logic                  finishing;
  logic                  take_next;
  logic                  popped;
  logic                  popped_q;
  logic                  output_free;
  logic                  output_load;
  logic                  bypass;
  logic                  buffer_valid;
  logic                  buffer_read;
  logic [63:0]           buffer_head;
  logic                  output_clk;
  logic [1:0]            kind;

  // record counts of finished tests, one FIFO per tile
  for (genvar t = 0; t < TILES; t++) begin : g_count
    ciu_flop_fifo #(
      .WIDTH (3),
      .DEPTH (COUNT_DEPTH)
    ) u_counts (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .write      (root_done[t]),
      .write_data (root_count[t]),
      .read       (count_read[t]),
      .valid      (count_valid[t]),
      .full       (),
      .read_data  (count_head[t])
    );

    assign count_read[t] = take_next && next_tile == TILE_BITS'(t);
    assign root_pull[t] = pull && current_tile == TILE_BITS'(t);
  end

  // a pull is granted only with an output slot for every record in flight;
  // slots are freed one cycle after the record leaves, to keep root_ready off this path
  assign pull = current_valid && reserved != OUTPUT_SLOTS;
  assign finishing = pull && remaining == 3'd1;
  assign take_next = (!current_valid || finishing) && next_valid && count_valid[next_tile];
  assign order_read = order_valid && (!next_valid || take_next);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
      next_tile <= '0;
      current_valid <= 1'b0;
      current_tile <= '0;
      remaining <= '0;
      reserved <= '0;
    end else begin
      if (order_read) begin
        next_valid <= 1'b1;
        next_tile <= order_tile;
      end else if (take_next) begin
        next_valid <= 1'b0;
      end

      if (take_next) begin
        current_valid <= 1'b1;
        current_tile <= next_tile;
        remaining <= count_head[next_tile];
      end else if (finishing) begin
        current_valid <= 1'b0;
      end else if (pull) begin
        remaining <= remaining - 1'b1;
      end

      reserved <= reserved + RESERVED_WIDTH'(pull) - RESERVED_WIDTH'(popped_q);
    end
  end

  assign test_returned = finishing;
  assign returned_tile = current_tile;

  // output register, refilled from the FIFO behind it
  assign popped = root_valid && root_ready;
  assign output_free = !root_valid || popped;
  assign buffer_read = output_free && buffer_valid;
  assign bypass = output_free && !buffer_valid && return_valid;
  assign output_load = buffer_read || bypass;

  ciu_flop_fifo #(
    .WIDTH (64),
    .DEPTH (OUTPUT_DEPTH - 1)
  ) u_output (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .write      (return_valid && !bypass),
    .write_data (return_data),
    .read       (buffer_read),
    .valid      (buffer_valid),
    .full       (),
    .read_data  (buffer_head)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      root_valid <= 1'b0;
      popped_q <= 1'b0;
    end else begin
      root_valid <= output_load || !output_free;
      popped_q <= popped;
    end
  end

  ciu_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_load || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    root_data <= buffer_valid ? buffer_head : return_data;
  end

  assign kind = root_data[42:41];

  // returned records by kind
  ciu_event_counter #(
    .WIDTH      (32),
    .STEP_WIDTH (1)
  ) u_records (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .step    (popped),
    .count   (records)
  );

  ciu_event_counter #(
    .WIDTH      (32),
    .STEP_WIDTH (1)
  ) u_roots (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .step    (popped && kind == 2'd0),
    .count   (roots)
  );

  ciu_event_counter #(
    .WIDTH      (32),
    .STEP_WIDTH (1)
  ) u_clusters (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .step    (popped && kind == 2'd1),
    .count   (clusters)
  );

  ciu_event_counter #(
    .WIDTH      (32),
    .STEP_WIDTH (1)
  ) u_invalids (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .step    (popped && kind == 2'd3),
    .count   (invalids)
  );

endmodule
