package ciu_gate_tally;
  int tiles;
  int macs;
  int tile_cycles;
  int tile_closed;
  int stage_cycles;
  int stage_closed;
  int violations;
  int reported [2];

  // the first ten in reset and out of it are reported
  function automatic void violation(input logic in_reset, input string message);
    violations++;
    reported[in_reset]++;
    if (reported[in_reset] <= 10) begin
      $error("gating: %s", message);
    end
  endfunction
endpackage

// the tile control clock pulses only while the tile is enabled or in reset
module ciu_tile_gate_monitor (
  input logic clk,
  input logic rst_n,
  input logic enable,
  input logic scan_en,
  input logic run_clk
);

  logic reset_n_seen;
  logic enable_seen;
  logic reset_n_sampled;
  logic enable_sampled;
  logic expected;
  logic checking;
  int   pulses;

  initial begin
    ciu_gate_tally::tiles++;
    checking = 1'b0;
    pulses = 0;
  end

  always_ff @(posedge clk) begin
    reset_n_seen <= rst_n;
    enable_seen <= enable;
  end

  always @(posedge run_clk) begin
    pulses++;
  end

  // the gate's latch holds the enable of the low phase before the edge, so the pulse count is judged
  // at the falling edge against the registered pins as they stood before the rising edge
  always @(posedge clk) begin
    reset_n_sampled = reset_n_seen;
    enable_sampled = enable_seen;
    checking = scan_en === 1'b0 && !$isunknown({reset_n_seen, enable_seen});
    expected = enable_seen || !reset_n_seen;
  end

  always @(negedge clk) begin
    if (checking) begin
      ciu_gate_tally::tile_cycles++;
      if (!expected) begin
        ciu_gate_tally::tile_closed++;
      end
      if (pulses != int'(expected)) begin
        ciu_gate_tally::violation(!reset_n_sampled,
          $sformatf("%m: tile control clock pulsed %0d times at %0t with enable %b and rst_n %b registered",
                    pulses, $realtime, enable_sampled, reset_n_sampled));
      end
    end
    pulses = 0;
  end

endmodule

// a MAC stage clock pulses only when an operation enters the stage in an enabled tile, or in reset
module ciu_mac_gate_monitor (
  input logic       clk,
  input logic       free_clk,
  input logic       run,
  input logic       rst_n,
  input logic       scan_en,
  input logic       issue_valid,
  input logic [3:0] stage_clk
);

  logic [3:0] occupied;
  logic [3:0] entering;
  logic [3:0] expected;
  logic       run_sampled;
  logic       reset_n_sampled;
  logic       checking;
  int         pulses [4];

  initial begin
    ciu_gate_tally::macs++;
    checking = 1'b0;
    pulses = '{default: 0};
  end

  // operations move one stage on every control clock
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupied <= '0;
    end else begin
      occupied <= {occupied[2:0], issue_valid};
    end
  end

  for (genvar s = 0; s < 4; s++) begin : g_stage
    always @(posedge stage_clk[s]) begin
      pulses[s]++;
    end
  end

  always @(posedge free_clk) begin
    entering = {occupied[2:0], issue_valid};
    run_sampled = run;
    reset_n_sampled = rst_n;
    checking = scan_en === 1'b0 && !$isunknown(rst_n) && (!rst_n || !$isunknown({run, entering}));
    expected = {4{!rst_n}} | (entering & {4{run}});
  end

  always @(negedge free_clk) begin
    if (checking) begin
      for (int s = 0; s < 4; s++) begin
        ciu_gate_tally::stage_cycles++;
        if (!expected[s]) begin
          ciu_gate_tally::stage_closed++;
        end
        if (pulses[s] != int'(expected[s])) begin
          ciu_gate_tally::violation(!reset_n_sampled,
            $sformatf("%m: stage %0d clock pulsed %0d times at %0t with operation %b, run %b, rst_n %b",
                      s, pulses[s], $realtime, entering[s], run_sampled, reset_n_sampled));
        end
      end
    end
    pulses = '{default: 0};
  end

endmodule

// one summary line for the whole run
module ciu_gate_report;

  final begin
    int need_closed;
    need_closed = $test$plusargs("gating_disabled_tile");
    if (ciu_gate_tally::violations == 0 && ciu_gate_tally::stage_closed > 0
        && (need_closed == 0 || ciu_gate_tally::tile_closed > 0)) begin
      $display("gating: pass, %0d tiles over %0d cycles (%0d with the control gate closed), %0d MACs over %0d stage cycles (%0d closed)",
               ciu_gate_tally::tiles, ciu_gate_tally::tile_cycles, ciu_gate_tally::tile_closed, ciu_gate_tally::macs,
               ciu_gate_tally::stage_cycles, ciu_gate_tally::stage_closed);
    end else begin
      $display("gating: FAIL, %0d violations, %0d tile cycles with the control gate closed, %0d stage cycles closed",
               ciu_gate_tally::violations, ciu_gate_tally::tile_closed, ciu_gate_tally::stage_closed);
      $error("gating: FAIL");
    end
  end

endmodule
