module ciu_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rec_valid,
  output logic         rec_ready,
  input  logic [831:0] rec_data,
  output logic         root_valid,
  input  logic         root_ready,
  output logic [63:0]  root_data,
  input  logic         hclk,
  input  logic         ahb_hresetn,
  input  logic         ahb_hsel,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [11:0]  ahb_haddr,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,
  input  logic         scan_en,
  input  logic [11:0]  scan_in,
  output logic [11:0]  scan_out
);

  localparam int TILES = 12;
  localparam int COLUMNS = 6;
  localparam int TILE_BITS = 4;

  // tiles 0-5 form the south row and 6-11 the north row, west to east;
  // columns 3-5 take the beat bus from the midpoint register
  localparam logic [TILES-1:0] EAST = 12'b111000_111000;

  // record input and dispatch
  logic                  record_valid;
  logic                  beat_send;
  logic                  beat_index;
  logic                  record_pop;
  logic [415:0]          beat_data;
  logic [TILES-1:0]      beat_target;
  logic [TILES-1:0]      tile_enable;
  logic [TILES-1:0]      enable_pin;
  logic                  order_valid;
  logic [TILE_BITS-1:0]  order_tile;
  logic                  order_read;
  logic                  test_returned;
  logic [TILE_BITS-1:0]  returned_tile;

  // spine, towards the tiles
  logic [416:0]          west_beat;
  logic [416:0]          mid_beat;
  logic [TILES-1:0]      west_valid;
  logic [TILES-1:0]      west_enable;
  logic [TILES-1:0]      pull;
  logic [TILES-1:0]      west_pull;
  logic [TILES-1:0]      mid_pull;
  logic                  spine_rst_n;
  logic [1:0]            tile_reset_n;

  // tile pins
  logic [TILES-1:0]      tile_rst_n;
  logic [TILES-1:0]      tile_enable_pin;
  logic [TILES-1:0]      tile_beat_valid;
  logic [TILES-1:0]      tile_beat_index;
  logic [TILES-1:0][415:0] tile_beat_data;
  logic [TILES-1:0]      tile_beat_credit;
  logic [TILES-1:0]      tile_root_done;
  logic [TILES-1:0][2:0] tile_root_count;
  logic [TILES-1:0]      tile_root_pull;
  logic [TILES-1:0]      tile_root_valid;
  logic [TILES-1:0][63:0] tile_root_data;
  logic [TILES-1:0]      tile_split_event;
  logic [TILES-1:0][7:0] chain_in;
  logic [TILES-1:0][7:0] chain_out;

  // spine, towards the west block
  logic [TILES-1:0][5:0] tile_status;
  logic [TILES-1:0][5:0] column_status;
  logic [TILES-1:0][5:0] mid_status;
  logic [TILES-1:0][5:0] west_status;
  logic [TILES-1:0]      credit_return;
  logic [TILES-1:0]      root_done;
  logic [TILES-1:0][2:0] root_count;
  logic [TILES-1:0]      split_event;
  logic [COLUMNS-1:0]    column_valid;
  logic [COLUMNS-1:0][63:0] column_data;
  logic                  west_group_valid;
  logic                  east_group_valid;
  logic [63:0]           west_group_data;
  logic [63:0]           east_group_data;
  logic                  return_valid;
  logic [63:0]           return_data;

  // counters
  logic [31:0]           tests;
  logic [31:0]           records;
  logic [31:0]           roots;
  logic [31:0]           clusters;
  logic [31:0]           invalids;
  logic [31:0]           splits;

  ciu_rec_in u_rec_in (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .rec_valid    (rec_valid),
    .rec_ready    (rec_ready),
    .rec_data     (rec_data),
    .record_valid (record_valid),
    .beat_index   (beat_index),
    .record_pop   (record_pop),
    .beat_data    (beat_data),
    .tests        (tests)
  );

  ciu_dispatch #(
    .TILES       (TILES),
    .TILE_BITS   (TILE_BITS),
    .ORDER_DEPTH (128)
  ) u_dispatch (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .record_valid  (record_valid),
    .beat_send     (beat_send),
    .beat_index    (beat_index),
    .record_pop    (record_pop),
    .beat_target   (beat_target),
    .tile_enable   (tile_enable),
    .credit_return (credit_return),
    .enable_pin    (enable_pin),
    .order_valid   (order_valid),
    .order_tile    (order_tile),
    .order_read    (order_read),
    .test_returned (test_returned),
    .returned_tile (returned_tile)
  );

  // beat bus: west end register for columns 0-2, midpoint register for columns 3-5
  ciu_spine_data_stage #(
    .WIDTH (417)
  ) u_west_beat (
    .clk     (clk),
    .rst_n   (spine_rst_n),
    .scan_en (scan_en),
    .load    (beat_send),
    .d       ({beat_index, beat_data}),
    .q       (west_beat)
  );

  ciu_spine_data_stage #(
    .WIDTH (417)
  ) u_mid_beat (
    .clk     (clk),
    .rst_n   (spine_rst_n),
    .scan_en (scan_en),
    .load    ((west_valid & EAST) != '0),
    .d       (west_beat),
    .q       (mid_beat)
  );

  ciu_spine_stage #(
    .WIDTH (TILES)
  ) u_west_valid (
    .clk   (clk),
    .rst_n (spine_rst_n),
    .d     (beat_target),
    .q     (west_valid)
  );

  // enables take the same path as the beats, so the wake-up wait holds at every tile
  ciu_spine_stage #(
    .WIDTH       (TILES),
    .RESET_VALUE ('1)
  ) u_west_enable (
    .clk   (clk),
    .rst_n (spine_rst_n),
    .d     (enable_pin),
    .q     (west_enable)
  );

  // pulls take two stages to every tile, so that every record returns after the same time
  ciu_spine_stage #(
    .WIDTH (TILES)
  ) u_west_pull (
    .clk   (clk),
    .rst_n (spine_rst_n),
    .d     (pull),
    .q     (west_pull)
  );

  ciu_spine_stage #(
    .WIDTH (TILES)
  ) u_mid_pull (
    .clk   (clk),
    .rst_n (spine_rst_n),
    .d     (west_pull),
    .q     (mid_pull)
  );

  // the spine and the tiles take the reset through a register at the west end;
  // the tiles get a second one in each half of the spine, so every tile leaves reset in the same cycle
  ciu_spine_stage #(
    .WIDTH (1)
  ) u_spine_reset (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (1'b1),
    .q     (spine_rst_n)
  );

  ciu_spine_stage #(
    .WIDTH (2)
  ) u_tile_reset (
    .clk   (clk),
    .rst_n (spine_rst_n),
    .d     (2'b11),
    .q     (tile_reset_n)
  );

  // tiles
  for (genvar t = 0; t < TILES; t++) begin : g_tile
    if (EAST[t]) begin : g_east
      logic mid_valid;
      logic mid_enable;

      ciu_spine_stage #(
        .WIDTH       (2),
        .RESET_VALUE (2'b01)
      ) u_mid_control (
        .clk   (clk),
        .rst_n (spine_rst_n),
        .d     ({west_valid[t], west_enable[t]}),
        .q     ({mid_valid, mid_enable})
      );

      assign tile_rst_n[t] = tile_reset_n[1];
      assign tile_enable_pin[t] = mid_enable;
      assign tile_beat_valid[t] = mid_valid;
      assign tile_beat_index[t] = mid_beat[416];
      assign tile_beat_data[t] = mid_beat[415:0];
    end else begin : g_west
      assign tile_rst_n[t] = tile_reset_n[0];
      assign tile_enable_pin[t] = west_enable[t];
      assign tile_beat_valid[t] = west_valid[t];
      assign tile_beat_index[t] = west_beat[416];
      assign tile_beat_data[t] = west_beat[415:0];
    end

    assign tile_root_pull[t] = mid_pull[t];
  end

  ciu_tile u_tile0 (
    .clk         (clk),
    .rst_n       (tile_rst_n[0]),
    .enable      (tile_enable_pin[0]),
    .beat_valid  (tile_beat_valid[0]),
    .beat_index  (tile_beat_index[0]),
    .beat_data   (tile_beat_data[0]),
    .beat_credit (tile_beat_credit[0]),
    .root_done   (tile_root_done[0]),
    .root_count  (tile_root_count[0]),
    .root_pull   (tile_root_pull[0]),
    .root_valid  (tile_root_valid[0]),
    .root_data   (tile_root_data[0]),
    .split_event (tile_split_event[0]),
    .scan_en     (scan_en),
    .scan_in     (chain_in[0]),
    .scan_out    (chain_out[0])
  );

  ciu_tile u_tile1 (
    .clk         (clk),
    .rst_n       (tile_rst_n[1]),
    .enable      (tile_enable_pin[1]),
    .beat_valid  (tile_beat_valid[1]),
    .beat_index  (tile_beat_index[1]),
    .beat_data   (tile_beat_data[1]),
    .beat_credit (tile_beat_credit[1]),
    .root_done   (tile_root_done[1]),
    .root_count  (tile_root_count[1]),
    .root_pull   (tile_root_pull[1]),
    .root_valid  (tile_root_valid[1]),
    .root_data   (tile_root_data[1]),
    .split_event (tile_split_event[1]),
    .scan_en     (scan_en),
    .scan_in     (chain_in[1]),
    .scan_out    (chain_out[1])
  );

  ciu_tile u_tile2 (
    .clk         (clk),
    .rst_n       (tile_rst_n[2]),
    .enable      (tile_enable_pin[2]),
    .beat_valid  (tile_beat_valid[2]),
    .beat_index  (tile_beat_index[2]),
    .beat_data   (tile_beat_data[2]),
    .beat_credit (tile_beat_credit[2]),
    .root_done   (tile_root_done[2]),
    .root_count  (tile_root_count[2]),
    .root_pull   (tile_root_pull[2]),
    .root_valid  (tile_root_valid[2]),
    .root_data   (tile_root_data[2]),
    .split_event (tile_split_event[2]),
    .scan_en     (scan_en),
    .scan_in     (chain_in[2]),
    .scan_out    (chain_out[2])
  );

  ciu_tile u_tile3 (
    .clk         (clk),
    .rst_n       (tile_rst_n[3]),
    .enable      (tile_enable_pin[3]),
    .beat_valid  (tile_beat_valid[3]),
    .beat_index  (tile_beat_index[3]),
    .beat_data   (tile_beat_data[3]),
    .beat_credit (tile_beat_credit[3]),
    .root_done   (tile_root_done[3]),
    .root_count  (tile_root_count[3]),
    .root_pull   (tile_root_pull[3]),
    .root_valid  (tile_root_valid[3]),
    .root_data   (tile_root_data[3]),
    .split_event (tile_split_event[3]),
    .scan_en     (scan_en),
    .scan_in     (chain_in[3]),
    .scan_out    (chain_out[3])
  );

  ciu_tile u_tile4 (
    .clk         (clk),
    .rst_n       (tile_rst_n[4]),
    .enable      (tile_enable_pin[4]),
    .beat_valid  (tile_beat_valid[4]),
    .beat_index  (tile_beat_index[4]),
    .beat_data   (tile_beat_data[4]),
    .beat_credit (tile_beat_credit[4]),
    .root_done   (tile_root_done[4]),
    .root_count  (tile_root_count[4]),
    .root_pull   (tile_root_pull[4]),
    .root_valid  (tile_root_valid[4]),
    .root_data   (tile_root_data[4]),
    .split_event (tile_split_event[4]),
    .scan_en     (scan_en),
    .scan_in     (chain_in[4]),
    .scan_out    (chain_out[4])
  );

  ciu_tile u_tile5 (
    .clk         (clk),
    .rst_n       (tile_rst_n[5]),
    .enable      (tile_enable_pin[5]),
    .beat_valid  (tile_beat_valid[5]),
    .beat_index  (tile_beat_index[5]),
    .beat_data   (tile_beat_data[5]),
    .beat_credit (tile_beat_credit[5]),
    .root_done   (tile_root_done[5]),
    .root_count  (tile_root_count[5]),
    .root_pull   (tile_root_pull[5]),
    .root_valid  (tile_root_valid[5]),
    .root_data   (tile_root_data[5]),
    .split_event (tile_split_event[5]),
    .scan_en     (scan_en),
    .scan_in     (chain_in[5]),
    .scan_out    (chain_out[5])
  );

  ciu_tile u_tile6 (
    .clk         (clk),
    .rst_n       (tile_rst_n[6]),
    .enable      (tile_enable_pin[6]),
    .beat_valid  (tile_beat_valid[6]),
    .beat_index  (tile_beat_index[6]),
    .beat_data   (tile_beat_data[6]),
    .beat_credit (tile_beat_credit[6]),
    .root_done   (tile_root_done[6]),
    .root_count  (tile_root_count[6]),
    .root_pull   (tile_root_pull[6]),
    .root_valid  (tile_root_valid[6]),
    .root_data   (tile_root_data[6]),
    .split_event (tile_split_event[6]),
    .scan_en     (scan_en),
    .scan_in     (chain_in[6]),
    .scan_out    (chain_out[6])
  );

  ciu_tile u_tile7 (
    .clk         (clk),
    .rst_n       (tile_rst_n[7]),
    .enable      (tile_enable_pin[7]),
    .beat_valid  (tile_beat_valid[7]),
    .beat_index  (tile_beat_index[7]),
    .beat_data   (tile_beat_data[7]),
    .beat_credit (tile_beat_credit[7]),
    .root_done   (tile_root_done[7]),
    .root_count  (tile_root_count[7]),
    .root_pull   (tile_root_pull[7]),
    .root_valid  (tile_root_valid[7]),
    .root_data   (tile_root_data[7]),
    .split_event (tile_split_event[7]),
    .scan_en     (scan_en),
    .scan_in     (chain_in[7]),
    .scan_out    (chain_out[7])
  );

  ciu_tile u_tile8 (
    .clk         (clk),
    .rst_n       (tile_rst_n[8]),
    .enable      (tile_enable_pin[8]),
    .beat_valid  (tile_beat_valid[8]),
    .beat_index  (tile_beat_index[8]),
    .beat_data   (tile_beat_data[8]),
    .beat_credit (tile_beat_credit[8]),
    .root_done   (tile_root_done[8]),
    .root_count  (tile_root_count[8]),
    .root_pull   (tile_root_pull[8]),
    .root_valid  (tile_root_valid[8]),
    .root_data   (tile_root_data[8]),
    .split_event (tile_split_event[8]),
    .scan_en     (scan_en),
    .scan_in     (chain_in[8]),
    .scan_out    (chain_out[8])
  );

  ciu_tile u_tile9 (
    .clk         (clk),
    .rst_n       (tile_rst_n[9]),
    .enable      (tile_enable_pin[9]),
    .beat_valid  (tile_beat_valid[9]),
    .beat_index  (tile_beat_index[9]),
    .beat_data   (tile_beat_data[9]),
    .beat_credit (tile_beat_credit[9]),
    .root_done   (tile_root_done[9]),
    .root_count  (tile_root_count[9]),
    .root_pull   (tile_root_pull[9]),
    .root_valid  (tile_root_valid[9]),
    .root_data   (tile_root_data[9]),
    .split_event (tile_split_event[9]),
    .scan_en     (scan_en),
    .scan_in     (chain_in[9]),
    .scan_out    (chain_out[9])
  );

  ciu_tile u_tile10 (
    .clk         (clk),
    .rst_n       (tile_rst_n[10]),
    .enable      (tile_enable_pin[10]),
    .beat_valid  (tile_beat_valid[10]),
    .beat_index  (tile_beat_index[10]),
    .beat_data   (tile_beat_data[10]),
    .beat_credit (tile_beat_credit[10]),
    .root_done   (tile_root_done[10]),
    .root_count  (tile_root_count[10]),
    .root_pull   (tile_root_pull[10]),
    .root_valid  (tile_root_valid[10]),
    .root_data   (tile_root_data[10]),
    .split_event (tile_split_event[10]),
    .scan_en     (scan_en),
    .scan_in     (chain_in[10]),
    .scan_out    (chain_out[10])
  );

  ciu_tile u_tile11 (
    .clk         (clk),
    .rst_n       (tile_rst_n[11]),
    .enable      (tile_enable_pin[11]),
    .beat_valid  (tile_beat_valid[11]),
    .beat_index  (tile_beat_index[11]),
    .beat_data   (tile_beat_data[11]),
    .beat_credit (tile_beat_credit[11]),
    .root_done   (tile_root_done[11]),
    .root_count  (tile_root_count[11]),
    .root_pull   (tile_root_pull[11]),
    .root_valid  (tile_root_valid[11]),
    .root_data   (tile_root_data[11]),
    .split_event (tile_split_event[11]),
    .scan_en     (scan_en),
    .scan_in     (chain_in[11]),
    .scan_out    (chain_out[11])
  );

  // scan chains 0-7: south row west to east, then north row east to west
  assign chain_in[0] = scan_in[7:0];
  assign chain_in[1] = chain_out[0];
  assign chain_in[2] = chain_out[1];
  assign chain_in[3] = chain_out[2];
  assign chain_in[4] = chain_out[3];
  assign chain_in[5] = chain_out[4];
  assign chain_in[11] = chain_out[5];
  assign chain_in[10] = chain_out[11];
  assign chain_in[9] = chain_out[10];
  assign chain_in[8] = chain_out[9];
  assign chain_in[7] = chain_out[8];
  assign chain_in[6] = chain_out[7];
  assign scan_out[7:0] = chain_out[6];

  // chains 8-11 of the top's own registers are stitched after synthesis
  assign scan_out[11:8] = 4'd0;

  // tile status back to the west block: column stage, midpoint stage for columns 3-5, west stage
  for (genvar t = 0; t < TILES; t++) begin : g_status
    assign tile_status[t] = {tile_beat_credit[t], tile_root_done[t], tile_root_count[t], tile_split_event[t]};

    ciu_spine_stage #(
      .WIDTH (6)
    ) u_column (
      .clk   (clk),
      .rst_n (spine_rst_n),
      .d     (tile_status[t]),
      .q     (column_status[t])
    );

    if (EAST[t]) begin : g_mid
      ciu_spine_stage #(
        .WIDTH (6)
      ) u_mid (
        .clk   (clk),
        .rst_n (spine_rst_n),
        .d     (column_status[t]),
        .q     (mid_status[t])
      );
    end else begin : g_direct
      assign mid_status[t] = column_status[t];
    end

    ciu_spine_stage #(
      .WIDTH (6)
    ) u_west (
      .clk   (clk),
      .rst_n (spine_rst_n),
      .d     (mid_status[t]),
      .q     (west_status[t])
    );

    assign credit_return[t] = west_status[t][5];
    assign root_done[t] = west_status[t][4];
    assign root_count[t] = west_status[t][3:1];
    assign split_event[t] = west_status[t][0];
  end

  // return bus: a column stage joins each facing pair, a group stage each half, a west stage both halves
  for (genvar c = 0; c < COLUMNS; c++) begin : g_column
    logic       south_valid;
    logic       north_valid;
    logic       pair_valid;
    logic [63:0] pair_data;

    assign south_valid = tile_root_valid[c];
    assign north_valid = tile_root_valid[c + COLUMNS];
    assign pair_valid = south_valid || north_valid;
    assign pair_data = ({64{south_valid}} & tile_root_data[c]) | ({64{north_valid}} & tile_root_data[c + COLUMNS]);

    ciu_spine_stage #(
      .WIDTH (1)
    ) u_valid (
      .clk   (clk),
      .rst_n (spine_rst_n),
      .d     (pair_valid),
      .q     (column_valid[c])
    );

    ciu_spine_data_stage #(
      .WIDTH (64)
    ) u_data (
      .clk     (clk),
      .rst_n   (spine_rst_n),
      .scan_en (scan_en),
      .load    (pair_valid),
      .d       (pair_data),
      .q       (column_data[c])
    );
  end

  logic        west_join_valid;
  logic        east_join_valid;
  logic [63:0] west_join_data;
  logic [63:0] east_join_data;
  logic [63:0] final_join_data;

  always_comb begin
    west_join_data = '0;
    east_join_data = '0;
    for (int c = 0; c < COLUMNS / 2; c++) begin
      west_join_data = west_join_data | ({64{column_valid[c]}} & column_data[c]);
      east_join_data = east_join_data | ({64{column_valid[c + COLUMNS / 2]}} & column_data[c + COLUMNS / 2]);
    end
  end

  assign west_join_valid = column_valid[2:0] != '0;
  assign east_join_valid = column_valid[5:3] != '0;

  ciu_spine_stage #(
    .WIDTH (2)
  ) u_group_valid (
    .clk   (clk),
    .rst_n (spine_rst_n),
    .d     ({east_join_valid, west_join_valid}),
    .q     ({east_group_valid, west_group_valid})
  );

  ciu_spine_data_stage #(
    .WIDTH (64)
  ) u_west_group (
    .clk     (clk),
    .rst_n   (spine_rst_n),
    .scan_en (scan_en),
    .load    (west_join_valid),
    .d       (west_join_data),
    .q       (west_group_data)
  );

  ciu_spine_data_stage #(
    .WIDTH (64)
  ) u_east_group (
    .clk     (clk),
    .rst_n   (spine_rst_n),
    .scan_en (scan_en),
    .load    (east_join_valid),
    .d       (east_join_data),
    .q       (east_group_data)
  );

  assign final_join_data = ({64{west_group_valid}} & west_group_data) | ({64{east_group_valid}} & east_group_data);

  ciu_spine_stage #(
    .WIDTH (1)
  ) u_return_valid (
    .clk   (clk),
    .rst_n (spine_rst_n),
    .d     (west_group_valid || east_group_valid),
    .q     (return_valid)
  );

  ciu_spine_data_stage #(
    .WIDTH (64)
  ) u_return_data (
    .clk     (clk),
    .rst_n   (spine_rst_n),
    .scan_en (scan_en),
    .load    (west_group_valid || east_group_valid),
    .d       (final_join_data),
    .q       (return_data)
  );

  ciu_return #(
    .TILES        (TILES),
    .TILE_BITS    (TILE_BITS),
    .COUNT_DEPTH  (32),
    .OUTPUT_DEPTH (12)
  ) u_return (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .order_valid   (order_valid),
    .order_tile    (order_tile),
    .order_read    (order_read),
    .root_done     (root_done),
    .root_count    (root_count),
    .root_pull     (pull),
    .return_valid  (return_valid),
    .return_data   (return_data),
    .root_valid    (root_valid),
    .root_ready    (root_ready),
    .root_data     (root_data),
    .test_returned (test_returned),
    .returned_tile (returned_tile),
    .records       (records),
    .roots         (roots),
    .clusters      (clusters),
    .invalids      (invalids)
  );

  ciu_split_count #(
    .TILES (TILES)
  ) u_split_count (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .split_event (split_event),
    .splits      (splits)
  );

  ciu_regs #(
    .TILES (TILES)
  ) u_regs (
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
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .tile_enable   (tile_enable),
    .enable_pin    (enable_pin),
    .tests         (tests),
    .records       (records),
    .roots         (roots),
    .clusters      (clusters),
    .invalids      (invalids),
    .splits        (splits)
  );

endmodule
