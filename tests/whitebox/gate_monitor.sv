package ciu_gate_tally;
  int tiles;
  int macs;
  int tile_cycles;
  int tile_closed;
  int stage_cycles;
  int stage_closed;
  int violations;
  int reported [2];

  typedef enum int {
    BEAT, TILE_DATA, FIFO_ENTRY, SPINE_DATA, OUTPUT_RECORD, COUNTER, ENABLE_REGISTER, READ_DATA, SNAPSHOT
  } row_t;

  localparam int ROWS = 9;
  string row_names [ROWS] = '{"beat data", "other tile data", "top FIFO entry", "spine data stage",
                              "output record", "event counter", "TILE_ENABLE", "read data", "snapshot"};
  int row_gates [ROWS];
  int row_cycles [ROWS];
  int row_closed [ROWS];
  int row_pulses [ROWS];

  // gated clock pulses inside each tile and in each top FIFO, left by the gate probes
  string gate_names [$];
  int    top_gates;
  int    tile_pulses [12];
  int    tile_last_gate [12];
  int    fifo_ids [string];
  int    fifo_pulses [$];
  int    fifo_entry [$];

  function automatic int tile_of(input string path);
    int number;
    for (int i = 0; i + 7 < path.len(); i++) begin
      if (path.substr(i, i + 6) == ".u_tile" && path[i + 7] >= "0" && path[i + 7] <= "9") begin
        number = 0;
        for (int j = i + 7; j < path.len() && path[j] >= "0" && path[j] <= "9"; j++) begin
          number = 10 * number + (path[j] - "0");
        end
        return number;
      end
    end
    return -1;
  endfunction

  // one cycle of one gate, or of a group of gates when several is set: a pulse is allowed only in the
  // cycles the row gives
  function automatic bit judge(input row_t row, input bit allowed, input int pulses, input bit several = 1'b0);
    row_cycles[row]++;
    row_pulses[row] += pulses;
    if (!allowed) begin
      row_closed[row]++;
    end
    return (pulses > 1 && !several) || (pulses > 0 && !allowed);
  endfunction

  // the first ten in reset and out of it are reported
  function automatic void violation(input logic in_reset, input string message);
    violations++;
    reported[in_reset]++;
    if (reported[in_reset] <= 10) begin
      $error("gating: %s", message);
    end
  endfunction
endpackage

// the tile control clock pulses only while the tile is enabled or in reset, the beat data clock only
// with a beat at the pin of an enabled tile or in reset, and no other gate of a disabled tile out of reset
module ciu_tile_gate_monitor (
  input logic clk,
  input logic rst_n,
  input logic enable,
  input logic scan_en,
  input logic beat_valid,
  input logic run_clk,
  input logic pin_clk
);

  logic reset_n_seen;
  logic enable_seen;
  logic reset_n_sampled;
  logic enable_sampled;
  logic beat_sampled;
  logic expected;
  logic beat_expected;
  logic checking;
  int   tile;
  int   pulses;
  int   beat_pulses;

  initial begin
    ciu_gate_tally::tiles++;
    ciu_gate_tally::row_gates[ciu_gate_tally::BEAT]++;
    tile = ciu_gate_tally::tile_of($sformatf("%m"));
    checking = 1'b0;
    pulses = 0;
    beat_pulses = 0;
  end

  always_ff @(posedge clk) begin
    reset_n_seen <= rst_n;
    enable_seen <= enable;
  end

  always @(posedge run_clk) begin
    pulses++;
  end

  always @(posedge pin_clk) begin
    beat_pulses++;
  end

  // the gate's latch holds the enable of the low phase before the edge, so the pulse count is judged
  // at the falling edge against the registered pins as they stood before the rising edge
  always @(posedge clk) begin
    reset_n_sampled = reset_n_seen;
    enable_sampled = enable_seen;
    beat_sampled = beat_valid;
    checking = scan_en === 1'b0 && !$isunknown({reset_n_seen, enable_seen});
    expected = enable_seen || !reset_n_seen;
    beat_expected = beat_valid === 1'b1 && enable_seen || !reset_n_seen;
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
      if (ciu_gate_tally::judge(ciu_gate_tally::BEAT, beat_expected, beat_pulses)) begin
        ciu_gate_tally::violation(!reset_n_sampled,
          $sformatf("%m: beat data clock pulsed %0d times at %0t with beat_valid %b at the pin, enable %b and rst_n %b registered",
                    beat_pulses, $realtime, beat_sampled, enable_sampled, reset_n_sampled));
      end
      if (ciu_gate_tally::judge(ciu_gate_tally::TILE_DATA, expected, ciu_gate_tally::tile_pulses[tile], 1'b1)) begin
        ciu_gate_tally::violation(!reset_n_sampled,
          $sformatf("%m: %0d gated clock pulses at %0t with enable %b and rst_n %b registered, one from %s",
                    ciu_gate_tally::tile_pulses[tile], $realtime, enable_sampled, reset_n_sampled,
                    ciu_gate_tally::gate_names[ciu_gate_tally::tile_last_gate[tile]]));
      end
    end
    pulses = 0;
    beat_pulses = 0;
    ciu_gate_tally::tile_pulses[tile] = 0;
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

// every gate inside a tile leaves its pulses to the tile's monitor, every FIFO entry gate to its FIFO's
module ciu_gate_probe (
  input logic gated_clk
);

  string path;
  int    gate;
  int    tile;
  int    entry;
  int    fifo;

  initial begin
    path = $sformatf("%m");
    gate = ciu_gate_tally::gate_names.size();
    ciu_gate_tally::gate_names.push_back(path.substr(0, path.len() - 14));
    tile = ciu_gate_tally::tile_of(path);
    if (tile >= 0) begin
      ciu_gate_tally::row_gates[ciu_gate_tally::TILE_DATA]++;
    end else begin
      ciu_gate_tally::top_gates++;
    end
    entry = -1;
    fifo = -1;
    for (int i = path.len() - 1; i > 8; i--) begin
      if (tile < 0 && path.substr(i - 8, i) == ".g_entry[") begin
        entry = path.substr(i + 1, path.len() - 1).atoi();
        path = path.substr(0, i - 9);
        break;
      end
    end
  end

  always @(posedge gated_clk) begin
    if (tile >= 0) begin
      ciu_gate_tally::tile_pulses[tile]++;
      ciu_gate_tally::tile_last_gate[tile] = gate;
    end else if (entry >= 0) begin
      if (fifo < 0) begin
        if (!ciu_gate_tally::fifo_ids.exists(path)) begin
          $fatal(1, "gating: %m is in no monitored FIFO");
        end
        fifo = ciu_gate_tally::fifo_ids[path];
      end
      ciu_gate_tally::fifo_pulses[fifo]++;
      ciu_gate_tally::fifo_entry[fifo] = entry;
    end
  end

endmodule

// a top FIFO entry takes a pulse only when the FIFO is written and the entry is next in turn, or in reset
module ciu_fifo_gate_monitor #(
  parameter int DEPTH = 4
) (
  input logic clk,
  input logic rst_n,
  input logic scan_en,
  input logic write
);

  string path;
  int    fifo;
  int    next;
  int    allowed_entry;
  logic  reset_n_sampled;
  logic  write_sampled;
  logic  checking;

  initial begin
    path = $sformatf("%m");
    path = path.substr(0, path.len() - 16);
    fifo = ciu_gate_tally::fifo_pulses.size();
    ciu_gate_tally::fifo_ids[path] = fifo;
    ciu_gate_tally::fifo_pulses.push_back(0);
    ciu_gate_tally::fifo_entry.push_back(-1);
    ciu_gate_tally::row_gates[ciu_gate_tally::FIFO_ENTRY] += DEPTH;
    checking = 1'b0;
    next = 0;
  end

  always @(posedge clk) begin
    reset_n_sampled = rst_n;
    write_sampled = write;
    allowed_entry = next;
    checking = scan_en === 1'b0 && !$isunknown(rst_n) && (!rst_n || !$isunknown(write));
    if (rst_n === 1'b0) begin
      next = 0;
    end else if (write === 1'b1) begin
      next = (next + 1) % DEPTH;
    end
  end

  always @(negedge clk) begin
    int pulses;
    pulses = ciu_gate_tally::fifo_pulses[fifo];
    if (checking) begin
      ciu_gate_tally::row_cycles[ciu_gate_tally::FIFO_ENTRY] += DEPTH;
      ciu_gate_tally::row_pulses[ciu_gate_tally::FIFO_ENTRY] += pulses;
      if (reset_n_sampled) begin
        ciu_gate_tally::row_closed[ciu_gate_tally::FIFO_ENTRY] += write_sampled ? DEPTH - 1 : DEPTH;
        if (pulses > int'(write_sampled) || (pulses == 1 && ciu_gate_tally::fifo_entry[fifo] != allowed_entry)) begin
          ciu_gate_tally::violation(1'b0,
            $sformatf("%s: %0d entry clock pulses at %0t, the last in entry %0d, with write %b and entry %0d next",
                      path, pulses, $realtime, ciu_gate_tally::fifo_entry[fifo], write_sampled, allowed_entry));
        end
      end
    end
    ciu_gate_tally::fifo_pulses[fifo] = 0;
  end

endmodule

// a spine data stage takes a pulse only when a valid beat or record enters its valid stage, or while the
// spine's registered reset is low
module ciu_spine_gate_monitor #(
  parameter int STAGES = 11
) (
  input logic              clk,
  input logic              rst_n,
  input logic              spine_rst_n,
  input logic              scan_en,
  input logic [STAGES-1:0] valid_after,
  input logic [STAGES-1:0] stage_clk
);

  logic reset_n_sampled;
  logic spine_reset_n_sampled;
  logic checking;
  int   pulses [STAGES];
  int   late_reset;

  // in the order of the bind
  string names [STAGES] = '{"u_west_beat", "u_mid_beat", "g_column[0].u_data", "g_column[1].u_data",
                            "g_column[2].u_data", "g_column[3].u_data", "g_column[4].u_data", "g_column[5].u_data",
                            "u_west_group", "u_east_group", "u_return_data"};

  initial begin
    ciu_gate_tally::row_gates[ciu_gate_tally::SPINE_DATA] += STAGES;
    checking = 1'b0;
    pulses = '{default: 0};
    late_reset = 0;
  end

  for (genvar s = 0; s < STAGES; s++) begin : g_stage
    always @(posedge stage_clk[s]) begin
      pulses[s]++;
    end
  end

  always @(posedge clk) begin
    reset_n_sampled = rst_n;
    spine_reset_n_sampled = spine_rst_n;
    checking = scan_en === 1'b0 && !$isunknown(spine_rst_n);
  end

  // the valid stages are read after the edge, when they hold what the edge loaded
  always @(negedge clk) begin
    if (checking) begin
      for (int s = 0; s < STAGES; s++) begin
        if (ciu_gate_tally::judge(ciu_gate_tally::SPINE_DATA, valid_after[s] === 1'b1 || !spine_reset_n_sampled, pulses[s])) begin
          ciu_gate_tally::violation(!spine_reset_n_sampled,
            $sformatf("%m: %s clock pulsed %0d times at %0t with valid %b after the edge and the spine reset %b",
                      names[s], pulses[s], $realtime, valid_after[s], spine_reset_n_sampled));
        end
        if (pulses[s] != 0 && valid_after[s] !== 1'b1 && reset_n_sampled === 1'b1) begin
          late_reset++;
        end
      end
    end
    pulses = '{default: 0};
  end

  final begin
    $display("gating: %0d spine data stage pulses without a load while rst_n was high and the spine reset low", late_reset);
  end

endmodule

// the output record register takes a pulse only when root_data is free and holds a record after the edge
module ciu_output_gate_monitor (
  input logic clk,
  input logic rst_n,
  input logic scan_en,
  input logic root_valid,
  input logic root_ready,
  input logic output_clk
);

  logic reset_n_sampled;
  logic free_sampled;
  logic checking;
  int   pulses;

  initial begin
    ciu_gate_tally::row_gates[ciu_gate_tally::OUTPUT_RECORD]++;
    checking = 1'b0;
    pulses = 0;
  end

  always @(posedge output_clk) begin
    pulses++;
  end

  always @(posedge clk) begin
    reset_n_sampled = rst_n;
    free_sampled = root_valid !== 1'b1 || root_ready === 1'b1;
    checking = scan_en === 1'b0 && !$isunknown(rst_n);
  end

  always @(negedge clk) begin
    if (checking) begin
      if (ciu_gate_tally::judge(ciu_gate_tally::OUTPUT_RECORD, free_sampled && root_valid === 1'b1 || !reset_n_sampled, pulses)) begin
        ciu_gate_tally::violation(!reset_n_sampled,
          $sformatf("%m: output record clock pulsed %0d times at %0t with the register free %b, root_valid %b after the edge, rst_n %b",
                    pulses, $realtime, free_sampled, root_valid, reset_n_sampled));
      end
    end
    pulses = 0;
  end

endmodule

// an event counter takes a pulse only in the cycle after a step that is not zero, or in reset
module ciu_counter_gate_monitor #(
  parameter int STEP_WIDTH = 1
) (
  input logic                  clk,
  input logic                  rst_n,
  input logic                  scan_en,
  input logic [STEP_WIDTH-1:0] step,
  input logic                  counter_clk
);

  logic [STEP_WIDTH-1:0] step_seen;
  logic                  reset_n_sampled;
  logic                  stepped;
  logic                  checking;
  int                    pulses;

  initial begin
    ciu_gate_tally::row_gates[ciu_gate_tally::COUNTER]++;
    checking = 1'b0;
    pulses = 0;
  end

  always_ff @(posedge clk) begin
    step_seen <= rst_n ? step : '0;
  end

  always @(posedge counter_clk) begin
    pulses++;
  end

  always @(posedge clk) begin
    reset_n_sampled = rst_n;
    stepped = step_seen != '0;
    checking = scan_en === 1'b0 && !$isunknown(rst_n) && (!rst_n || !$isunknown(step_seen));
  end

  always @(negedge clk) begin
    if (checking) begin
      if (ciu_gate_tally::judge(ciu_gate_tally::COUNTER, stepped || !reset_n_sampled, pulses)) begin
        ciu_gate_tally::violation(!reset_n_sampled,
          $sformatf("%m: counter clock pulsed %0d times at %0t with step %b the cycle before, rst_n %b",
                    pulses, $realtime, stepped, reset_n_sampled));
      end
    end
    pulses = 0;
  end

endmodule

// TILE_ENABLE loads at the end of the data phase of a write to it, read data once in the wait states
// of a counter read, and the snapshot when the compute side first sees a counter request
module ciu_regs_gate_monitor (
  input logic        hclk,
  input logic        ahb_hresetn,
  input logic        ahb_hsel,
  input logic [1:0]  ahb_htrans,
  input logic        ahb_hwrite,
  input logic [2:0]  ahb_hsize,
  input logic [11:0] ahb_haddr,
  input logic        ahb_hready,
  input logic        ahb_hreadyout,
  input logic        clk,
  input logic        rst_n,
  input logic        scan_en,
  input logic        request_seen,
  input logic        enable_clk,
  input logic        read_data_clk,
  input logic        snapshot_clk
);

  logic address_phase;
  logic enable_write;
  logic counter_read;
  logic captured;
  logic hreset_n_sampled;
  logic write_sampled;
  logic read_allowed;
  logic hchecking;
  logic request_before;
  logic reset_n_sampled;
  logic snapshot_allowed;
  logic checking;
  int   enable_pulses;
  int   read_pulses;
  int   snapshot_pulses;

  initial begin
    ciu_gate_tally::row_gates[ciu_gate_tally::ENABLE_REGISTER]++;
    ciu_gate_tally::row_gates[ciu_gate_tally::READ_DATA]++;
    ciu_gate_tally::row_gates[ciu_gate_tally::SNAPSHOT]++;
    enable_write = 1'b0;
    counter_read = 1'b0;
    captured = 1'b0;
    hchecking = 1'b0;
    checking = 1'b0;
    request_before = 1'b0;
    enable_pulses = 0;
    read_pulses = 0;
    snapshot_pulses = 0;
  end

  always @(posedge enable_clk) begin
    enable_pulses++;
  end

  always @(posedge read_data_clk) begin
    read_pulses++;
  end

  always @(posedge snapshot_clk) begin
    snapshot_pulses++;
  end

  // bus side, from the transfers at the pins
  always @(posedge hclk) begin
    hreset_n_sampled = ahb_hresetn;
    hchecking = scan_en === 1'b0 && !$isunknown(ahb_hresetn);
    write_sampled = enable_write;
    read_allowed = counter_read && ahb_hreadyout === 1'b0 && !captured;
    if (counter_read && ahb_hreadyout === 1'b1) begin
      counter_read = 1'b0;
    end
    address_phase = ahb_hsel === 1'b1 && ahb_htrans[1] === 1'b1 && ahb_hready === 1'b1 && ahb_hsize === 3'd2;
    enable_write = ahb_hresetn === 1'b1 && address_phase && ahb_hwrite === 1'b1 && ahb_haddr === 12'h004;
    if (ahb_hresetn !== 1'b1) begin
      counter_read = 1'b0;
    end else if (address_phase && ahb_hwrite === 1'b0 && ahb_haddr >= 12'h010 && ahb_haddr <= 12'h024
                 && ahb_haddr[1:0] == 2'b00) begin
      counter_read = 1'b1;
      captured = 1'b0;
    end
  end

  always @(negedge hclk) begin
    if (hchecking) begin
      if (ciu_gate_tally::judge(ciu_gate_tally::ENABLE_REGISTER, write_sampled || !hreset_n_sampled, enable_pulses)) begin
        ciu_gate_tally::violation(!hreset_n_sampled,
          $sformatf("%m: TILE_ENABLE clock pulsed %0d times at %0t with a write data phase %b, ahb_hresetn %b",
                    enable_pulses, $realtime, write_sampled, hreset_n_sampled));
      end
      if (ciu_gate_tally::judge(ciu_gate_tally::READ_DATA, read_allowed || !hreset_n_sampled, read_pulses)) begin
        ciu_gate_tally::violation(!hreset_n_sampled,
          $sformatf("%m: read data clock pulsed %0d times at %0t with a counter read waiting %b, ahb_hresetn %b",
                    read_pulses, $realtime, read_allowed, hreset_n_sampled));
      end
      if (read_pulses != 0) begin
        captured = 1'b1;
      end
    end
    enable_pulses = 0;
    read_pulses = 0;
  end

  // compute side
  always @(posedge clk) begin
    reset_n_sampled = rst_n;
    checking = scan_en === 1'b0 && !$isunknown({rst_n, request_seen});
    snapshot_allowed = request_seen === 1'b1 && !request_before && rst_n === 1'b1;
    request_before = request_seen === 1'b1;
  end

  always @(negedge clk) begin
    if (checking) begin
      if (ciu_gate_tally::judge(ciu_gate_tally::SNAPSHOT, snapshot_allowed, snapshot_pulses)) begin
        ciu_gate_tally::violation(!reset_n_sampled,
          $sformatf("%m: snapshot clock pulsed %0d times at %0t with a first request %b, rst_n %b",
                    snapshot_pulses, $realtime, snapshot_allowed, reset_n_sampled));
      end
    end
    snapshot_pulses = 0;
  end

endmodule

// one line a row, then one summary line for the whole run
module ciu_gate_report;

  final begin
    int need_closed;
    int rows_open;
    int top_judged;
    need_closed = $test$plusargs("gating_disabled_tile");
    rows_open = 0;
    top_judged = 0;
    for (int row = 0; row < ciu_gate_tally::ROWS; row++) begin
      $display("gating: %s, %0d gates over %0d cycles (%0d closed), %0d pulses", ciu_gate_tally::row_names[row],
               ciu_gate_tally::row_gates[row], ciu_gate_tally::row_cycles[row], ciu_gate_tally::row_closed[row],
               ciu_gate_tally::row_pulses[row]);
      if (ciu_gate_tally::row_gates[row] == 0
          || ciu_gate_tally::row_closed[row] == 0 && (row != ciu_gate_tally::TILE_DATA || need_closed != 0)) begin
        rows_open++;
      end
      if (row >= ciu_gate_tally::FIFO_ENTRY) begin
        top_judged += ciu_gate_tally::row_gates[row];
      end
    end
    if (top_judged != ciu_gate_tally::top_gates) begin
      $display("gating: %0d gates outside the tiles, %0d of them judged", ciu_gate_tally::top_gates, top_judged);
      rows_open++;
    end
    if (ciu_gate_tally::violations == 0 && rows_open == 0 && ciu_gate_tally::stage_closed > 0
        && (need_closed == 0 || ciu_gate_tally::tile_closed > 0)) begin
      $display("gating: pass, %0d tiles over %0d cycles (%0d with the control gate closed), %0d MACs over %0d stage cycles (%0d closed), %0d gates in all",
               ciu_gate_tally::tiles, ciu_gate_tally::tile_cycles, ciu_gate_tally::tile_closed, ciu_gate_tally::macs,
               ciu_gate_tally::stage_cycles, ciu_gate_tally::stage_closed, ciu_gate_tally::gate_names.size());
    end else begin
      $display("gating: FAIL, %0d violations, %0d tile cycles with the control gate closed, %0d stage cycles closed, %0d rows without a closed cycle or with a gate not judged",
               ciu_gate_tally::violations, ciu_gate_tally::tile_closed, ciu_gate_tally::stage_closed, rows_open);
      $error("gating: FAIL");
    end
  end

endmodule
