bind ciu_tile ciu_tile_gate_monitor u_gate_monitor (
  .clk     (clk),
  .rst_n   (rst_n),
  .enable  (enable),
  .scan_en (scan_en),
  .run_clk (run_clk)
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

bind ciu_top ciu_gate_report u_gate_report ();
