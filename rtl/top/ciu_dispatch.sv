module ciu_dispatch #(
  parameter int TILES = 12,
  parameter int TILE_BITS = $clog2(TILES),
  parameter int ORDER_DEPTH = 64
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 record_valid,
  output logic                 beat_send,
  output logic                 beat_index,
  output logic                 record_pop,
  output logic [TILES-1:0]     beat_target,
  input  logic [TILES-1:0]     tile_enable,
  input  logic [TILES-1:0]     credit_return,
  output logic [TILES-1:0]     enable_pin,
  output logic                 order_valid,
  output logic [TILE_BITS-1:0] order_tile,
  input  logic                 order_read,
  input  logic                 test_returned,
  input  logic [TILE_BITS-1:0] returned_tile
);

  localparam int DRAIN_CYCLES = 16;
  localparam int WAKE_CYCLES = 8;
  localparam int OUTSTANDING_WIDTH = $clog2(ORDER_DEPTH + 3);
  localparam logic [TILE_BITS-1:0] LAST_TILE = TILE_BITS'(TILES - 1);

  logic [TILES-1:0]     eligible;
  logic [TILES-1:0]     beyond_last;
  logic [TILES-1:0]     candidates;
  logic [TILE_BITS-1:0] choice;
  logic [TILE_BITS-1:0] last_tile;
  logic [TILE_BITS-1:0] target_tile;
  logic                 second_beat;
  logic                 order_full;
  logic                 start;
  logic                 returned_q;
  logic [TILE_BITS-1:0] returned_tile_q;

  // round robin from the tile after the last one chosen
  always_comb begin
    for (int t = 0; t < TILES; t++) begin
      beyond_last[t] = eligible[t] && (TILE_BITS'(t) > last_tile);
    end
  end

  assign candidates = (beyond_last != '0) ? beyond_last : eligible;

  always_comb begin
    choice = '0;
    for (int t = TILES - 1; t >= 0; t--) begin
      if (candidates[t]) begin
        choice = TILE_BITS'(t);
      end
    end
  end

  // the order FIFO write of a record falls in its second beat, before the next start can test full
  assign start = record_valid && !second_beat && (eligible != '0) && !order_full;

  // tests returned, registered to keep the return unit's pull decision off the counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      returned_q <= 1'b0;
      returned_tile_q <= '0;
    end else begin
      returned_q <= test_returned;
      returned_tile_q <= returned_tile;
    end
  end

  // beat 1 follows beat 0 in the next cycle, to the same tile
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second_beat <= 1'b0;
      target_tile <= '0;
      last_tile <= LAST_TILE;
    end else begin
      second_beat <= start;
      if (start) begin
        target_tile <= choice;
        last_tile <= choice;
      end
    end
  end

  assign beat_send = start || second_beat;
  assign beat_index = second_beat;
  assign record_pop = second_beat;

  always_comb begin
    beat_target = '0;
    if (start) begin
      beat_target[choice] = 1'b1;
    end
    if (second_beat) begin
      beat_target[target_tile] = 1'b1;
    end
  end

  // tile order for the return unit, written with the second beat from registers
  ciu_flop_fifo #(
    .WIDTH (TILE_BITS),
    .DEPTH (ORDER_DEPTH)
  ) u_order (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .write      (second_beat),
    .write_data (target_tile),
    .read       (order_read),
    .valid      (order_valid),
    .full       (order_full),
    .read_data  (order_tile)
  );

  // credits, outstanding tests, enable and drain
  for (genvar t = 0; t < TILES; t++) begin : g_tile
    logic [1:0]                   credit;
    logic [OUTSTANDING_WIDTH-1:0] outstanding;
    logic [4:0]                   drain_count;
    logic [3:0]                   wake_count;
    logic                         pin;
    logic                         taken;
    logic                         sent;
    logic                         returned;
    logic                         drained;

    assign taken = start && choice == TILE_BITS'(t);
    assign sent = second_beat && target_tile == TILE_BITS'(t);
    assign returned = returned_q && returned_tile_q == TILE_BITS'(t);

    // a test counts as outstanding from its second beat; until then the missing credit keeps the tile
    // from draining, and a full credit count also means that no beat is on its way to it
    assign drained = credit == 2'd2 && outstanding == '0;
    assign eligible[t] = tile_enable[t] && pin && wake_count == 4'(WAKE_CYCLES) && credit != 2'd0;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit <= 2'd2;
        outstanding <= '0;
      end else begin
        credit <= credit + {1'b0, credit_return[t]} - {1'b0, taken};
        if (sent && !returned) begin
          outstanding <= outstanding + 1'b1;
        end else if (returned && !sent) begin
          outstanding <= outstanding - 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pin <= 1'b1;
        drain_count <= '0;
        wake_count <= 4'(WAKE_CYCLES);
      end else begin
        if (tile_enable[t]) begin
          drain_count <= '0;
        end else if (pin && drained) begin
          drain_count <= drain_count + 1'b1;
        end else begin
          drain_count <= '0;
        end

        if (tile_enable[t] && !pin) begin
          pin <= 1'b1;
        end else if (!tile_enable[t] && pin && drained && drain_count == 5'(DRAIN_CYCLES - 1)) begin
          pin <= 1'b0;
        end

        if (tile_enable[t] && !pin) begin
          wake_count <= '0;
        end else if (wake_count != 4'(WAKE_CYCLES)) begin
          wake_count <= wake_count + 1'b1;
        end
      end
    end

    assign enable_pin[t] = pin;
  end

endmodule
