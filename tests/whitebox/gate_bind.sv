bind ciu_tile ciu_tile_gate_monitor u_gate_monitor (
  .clk        (clk),
  .rst_n      (rst_n),
  .enable     (enable),
  .scan_en    (scan_en),
  .beat_valid (beat_valid),
  .run_clk    (run_clk),
  .pin_clk    (u_rec_buffer.pin_clk)
);

bind ciu_mac ciu_mac_gate_monitor u_gate_monitor (
  .clk         (clk),
  .free_clk    (free_clk),
  .run         (run),
  .rst_n       (rst_n),
  .scan_en     (scan_en),
  .issue_valid (issue_valid),
  .stage_clk   (stage_clk)
);

bind ciu_clock_gate ciu_gate_probe u_gate_probe (
  .gated_clk (gated_clk)
);

bind ciu_flop_fifo ciu_fifo_gate_monitor #(.DEPTH (DEPTH)) u_gate_monitor (
  .clk     (clk),
  .rst_n   (rst_n),
  .scan_en (scan_en),
  .write   (write)
);

bind ciu_top ciu_spine_gate_monitor #(.STAGES (11)) u_spine_gate_monitor (
  .clk         (clk),
  .rst_n       (rst_n),
  .spine_rst_n (spine_rst_n),
  .scan_en     (scan_en),
  .valid_after ({return_valid, east_group_valid, west_group_valid, column_valid,
                 g_tile[3].g_east.mid_valid || g_tile[4].g_east.mid_valid || g_tile[5].g_east.mid_valid
                 || g_tile[9].g_east.mid_valid || g_tile[10].g_east.mid_valid || g_tile[11].g_east.mid_valid,
                 west_valid != '0}),
  .stage_clk   ({u_return_data.stage_clk, u_east_group.stage_clk, u_west_group.stage_clk,
                 g_column[5].u_data.stage_clk, g_column[4].u_data.stage_clk, g_column[3].u_data.stage_clk,
                 g_column[2].u_data.stage_clk, g_column[1].u_data.stage_clk, g_column[0].u_data.stage_clk,
                 u_mid_beat.stage_clk, u_west_beat.stage_clk})
);

bind ciu_return ciu_output_gate_monitor u_gate_monitor (
  .clk        (clk),
  .rst_n      (rst_n),
  .scan_en    (scan_en),
  .root_valid (root_valid),
  .root_ready (root_ready),
  .output_clk (output_clk)
);

bind ciu_event_counter ciu_counter_gate_monitor #(.STEP_WIDTH (STEP_WIDTH)) u_gate_monitor (
  .clk         (clk),
  .rst_n       (rst_n),
  .scan_en     (scan_en),
  .step        (step),
  .counter_clk (counter_clk)
);

bind ciu_regs ciu_regs_gate_monitor u_gate_monitor (
  .hclk          (hclk),
  .ahb_hresetn   (ahb_hresetn),
  .ahb_hsel      (ahb_hsel),
  .ahb_htrans    (ahb_htrans),
  .ahb_hwrite    (ahb_hwrite),
  .ahb_hsize     (ahb_hsize),
  .ahb_haddr     (ahb_haddr),
  .ahb_hready    (ahb_hready),
  .ahb_hreadyout (ahb_hreadyout),
  .clk           (clk),
  .rst_n         (rst_n),
  .scan_en       (scan_en),
  .request_seen  (request_seen),
  .enable_clk    (enable_clk),
  .read_data_clk (read_data_clk),
  .snapshot_clk  (snapshot_clk)
);

bind ciu_top ciu_gate_report u_gate_report ();
