module ciu_poly_build #(
  parameter int MAC_COUNT = 3
) (
  input  logic         clk,
  input  logic         free_clk,
  input  logic         run,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         aligned_valid,
  output logic         aligned_ready,
  input  logic [239:0] aligned_points,
  input  logic [79:0]  aligned_radii,
  input  logic [119:0] aligned_frame,
  input  logic [31:0]  aligned_tag,
  input  logic         aligned_invalid,
  output logic         poly_valid,
  input  logic         poly_ready,
  output logic [139:0] poly_coef,
  output logic [31:0]  poly_tag,
  output logic         poly_invalid
);

  // A period of PERIOD slots projects the record on the aligned inputs into the next bank and
  // forms the products of the record in the live bank, which was projected in the period before.
  localparam int PERIOD = (54 + MAC_COUNT - 1) / MAC_COUNT;
  localparam int SLOT_WIDTH = $clog2(PERIOD);
  localparam int SLOTS = 2 ** SLOT_WIDTH;

  // targets: 0 to 7 are u0, v0, u1, v1, u2, v2, u3, v3; 8 to 14 are the coefficients c0 to c6
  localparam int TARGETS = 15;
  localparam int FIRST_COEFFICIENT = 8;

  // operand sources: x from g[k][c] (0 to 5) or the live u, v, q (6 to 17),
  // y from p[i][c] (0 to 11) or the live u, v, q (12 to 23)
  localparam int X_SOURCES = 18;
  localparam int Y_SOURCES = 24;

  typedef struct packed {
    logic [3:0] target;
    logic       last;
    logic       add;
    logic       first;
    logic [2:0] weight;
    logic       negate;
    logic [4:0] y_source;
    logic [4:0] x_source;
    logic       valid;
  } operation_t;

  // a run is a row of operations of one target on one unit; add means that the run adds to the
  // target instead of loading it
  typedef struct packed {
    logic [3:0] target;
    logic [2:0] first_op;
    logic [2:0] count;
    logic       add;
  } run_t;

  localparam int RUNS = 8;

  typedef run_t [RUNS-1:0] run_list_t;
  typedef operation_t [MAC_COUNT-1:0][SLOTS-1:0] schedule_t;

  localparam run_t NO_RUN = '0;

  function automatic run_t projection(logic [3:0] target);
    return '{target: target, first_op: 3'd0, count: 3'd3, add: 1'b0};
  endfunction

  function automatic run_t sum_run(logic [2:0] k);
    return '{target: {1'b1, k}, first_op: 3'd0, count: (k >= 3'd2 && k <= 3'd4) ? 3'd6 : 3'd3, add: 1'b0};
  endfunction

  function automatic run_t part_run(logic [2:0] k, logic [2:0] first_op, logic [2:0] count, logic add);
    return '{target: {1'b1, k}, first_op: first_op, count: count, add: add};
  endfunction

  // runs of each unit within a period, in order from the top entry
  function automatic run_list_t unit_runs(int units, int unit);
    run_list_t runs;
    runs = '0;
    case (units)
      2: begin
        case (unit)
          0: runs = {projection(4'd0), projection(4'd1), projection(4'd2), projection(4'd3),
                     sum_run(3'd2), sum_run(3'd3), sum_run(3'd0), NO_RUN};
          default: runs = {projection(4'd4), projection(4'd5), projection(4'd6), projection(4'd7),
                           sum_run(3'd4), sum_run(3'd1), sum_run(3'd5), sum_run(3'd6)};
        endcase
      end
      3: begin
        case (unit)
          0: runs = {projection(4'd0), projection(4'd1), projection(4'd2), sum_run(3'd2), sum_run(3'd0),
                     NO_RUN, NO_RUN, NO_RUN};
          1: runs = {projection(4'd3), projection(4'd4), projection(4'd5), sum_run(3'd3), sum_run(3'd1),
                     NO_RUN, NO_RUN, NO_RUN};
          default: runs = {projection(4'd6), projection(4'd7), sum_run(3'd4), sum_run(3'd5), sum_run(3'd6),
                           NO_RUN, NO_RUN, NO_RUN};
        endcase
      end
      default: begin
        // c0 and c1 are split over two units; the part that finishes later adds to the target
        case (unit)
          0: runs = {projection(4'd0), projection(4'd1), sum_run(3'd2), part_run(3'd0, 3'd1, 3'd2, 1'b1),
                     NO_RUN, NO_RUN, NO_RUN, NO_RUN};
          1: runs = {projection(4'd2), projection(4'd3), sum_run(3'd3), part_run(3'd1, 3'd1, 3'd2, 1'b1),
                     NO_RUN, NO_RUN, NO_RUN, NO_RUN};
          2: runs = {projection(4'd4), projection(4'd5), sum_run(3'd4), part_run(3'd0, 3'd0, 3'd1, 1'b0),
                     NO_RUN, NO_RUN, NO_RUN, NO_RUN};
          default: runs = {projection(4'd6), projection(4'd7), sum_run(3'd5), sum_run(3'd6),
                           part_run(3'd1, 3'd0, 3'd1, 1'b0), NO_RUN, NO_RUN, NO_RUN};
        endcase
      end
    endcase
    return runs;
  endfunction

  // operands, weight and sign of operation op_index of a target
  function automatic operation_t operation(logic [3:0] target, logic [2:0] op_index);
    operation_t op;
    logic [1:0] family;
    logic [1:0] i;
    logic [1:0] j;
    op        = '0;
    op.valid  = 1'b1;
    op.target = target;
    if (!target[3]) begin
      op.x_source = 5'(3 * target[0] + op_index);
      op.y_source = 5'(3 * target[2:1] + op_index);
    end else begin
      family = (target[2:0] >= 3'd2 && target[2:0] <= 3'd4) ? op_index[2:1] : op_index[1:0];
      // pairs (i, j) and weight codes: 1 is x20, 2 x8, 3 x12, 4 x2, 5 x18
      case (target[2:0])
        3'd0: begin i = 2'd0; j = 2'd0; op.weight = 3'd1; end
        3'd1: begin i = 2'd0; j = 2'd1; op.weight = 3'd1; end
        3'd2: if (!op_index[0]) begin i = 2'd0; j = 2'd2; op.weight = 3'd2; end
              else begin i = 2'd1; j = 2'd1; op.weight = 3'd3; end
        3'd3: if (!op_index[0]) begin i = 2'd0; j = 2'd3; op.weight = 3'd4; end
              else begin i = 2'd1; j = 2'd2; op.weight = 3'd5; end
        3'd4: if (!op_index[0]) begin i = 2'd1; j = 2'd3; op.weight = 3'd2; end
              else begin i = 2'd2; j = 2'd2; op.weight = 3'd3; end
        3'd5: begin i = 2'd2; j = 2'd3; op.weight = 3'd1; end
        default: begin i = 2'd3; j = 2'd3; op.weight = 3'd1; end
      endcase
      op.x_source = 5'(6 + 4 * family + i);
      op.y_source = 5'(12 + 4 * family + j);
      op.negate   = family == 2'd2;
    end
    return op;
  endfunction

  function automatic schedule_t build_schedule();
    schedule_t  schedule;
    run_list_t  runs;
    operation_t op;
    int         slot;
    schedule = '0;
    for (int unit = 0; unit < MAC_COUNT; unit++) begin
      runs = unit_runs(MAC_COUNT, unit);
      slot = 0;
      for (int n = RUNS - 1; n >= 0; n--) begin
        for (int e = 0; e < int'(runs[n].count); e++) begin
          op       = operation(runs[n].target, runs[n].first_op + 3'(e));
          op.first = e == 0;
          op.last  = e == int'(runs[n].count) - 1;
          op.add   = runs[n].add;
          schedule[unit][slot] = op;
          slot++;
        end
      end
    end
    return schedule;
  endfunction

  localparam schedule_t SCHEDULE = build_schedule();

  // sources that a unit reads and targets that it writes, so that unused paths are never built
  function automatic logic [X_SOURCES-1:0] x_used(int unit);
    logic [X_SOURCES-1:0] used;
    used = '0;
    for (int slot = 0; slot < PERIOD; slot++) begin
      if (SCHEDULE[unit][slot].valid) begin
        used[SCHEDULE[unit][slot].x_source] = 1'b1;
      end
    end
    return used;
  endfunction

  function automatic logic [Y_SOURCES-1:0] y_used(int unit);
    logic [Y_SOURCES-1:0] used;
    used = '0;
    for (int slot = 0; slot < PERIOD; slot++) begin
      if (SCHEDULE[unit][slot].valid) begin
        used[SCHEDULE[unit][slot].y_source] = 1'b1;
      end
    end
    return used;
  endfunction

  function automatic logic [MAC_COUNT-1:0][TARGETS-1:0] all_writes();
    logic [MAC_COUNT-1:0][TARGETS-1:0] written;
    written = '0;
    for (int unit = 0; unit < MAC_COUNT; unit++) begin
      for (int slot = 0; slot < PERIOD; slot++) begin
        if (SCHEDULE[unit][slot].valid && SCHEDULE[unit][slot].last) begin
          written[unit][SCHEDULE[unit][slot].target] = 1'b1;
        end
      end
    end
    return written;
  endfunction

  function automatic logic [TARGETS-1:0] added_targets();
    logic [TARGETS-1:0] added;
    added = '0;
    for (int unit = 0; unit < MAC_COUNT; unit++) begin
      for (int slot = 0; slot < PERIOD; slot++) begin
        if (SCHEDULE[unit][slot].valid && SCHEDULE[unit][slot].last && SCHEDULE[unit][slot].add) begin
          added[SCHEDULE[unit][slot].target] = 1'b1;
        end
      end
    end
    return added;
  endfunction

  localparam logic [MAC_COUNT-1:0][TARGETS-1:0] WRITES = all_writes();
  localparam logic [TARGETS-1:0] ADDED = added_targets();

  // c >>> n lies in [-2^19, 2^19 - 1]
  function automatic logic fits_after(logic [26:0] value, int n);
    logic [26:0] upper;
    upper = 27'($signed(value) >>> (19 + n));
    return (upper == '0) || (upper == '1);
  endfunction

  // period control
  logic                  active;
  logic [SLOT_WIDTH-1:0] slot;
  logic                  period_end;
  logic                  projected;
  logic                  live_valid;
  logic [3:0]            finish;
  logic                  result_ready;
  logic                  pending;
  logic                  start;
  logic                  result_taken;

  assign period_end    = active && slot == SLOT_WIDTH'(PERIOD - 1);
  assign pending       = (active && live_valid) || (|finish) || result_ready;
  // The coefficients go to the queue straight from their registers, so a period that sums new
  // ones starts only while the queue has room for the result that is still on its way.
  assign start         = (!active || period_end) && aligned_valid
                         && (!projected || !pending || poly_ready);
  assign aligned_ready = start && projected;
  assign result_taken  = result_ready && poly_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active       <= 1'b0;
      slot         <= '0;
      projected    <= 1'b0;
      live_valid   <= 1'b0;
      finish       <= '0;
      result_ready <= 1'b0;
    end else begin
      if (start) begin
        active <= 1'b1;
        slot   <= '0;
      end else if (period_end) begin
        active <= 1'b0;
      end else if (active) begin
        slot <= slot + SLOT_WIDTH'(1);
      end

      if (start) begin
        projected  <= 1'b0;
        live_valid <= projected;
      end else if (active && slot == '0) begin
        projected <= aligned_valid;
      end

      finish <= {finish[2:0], period_end && live_valid};

      if (finish[3]) begin
        result_ready <= 1'b1;
      end else if (result_taken) begin
        result_ready <= 1'b0;
      end
    end
  end

  // projections and sums issue only for a record that is present
  logic projection_enable;

  assign projection_enable = (slot == '0) ? aligned_valid : projected;

  // live bank
  logic [19:0] next_value [8];
  logic        next_overflow;
  logic [19:0] live_value [8];
  logic [19:0] live_radius [4];
  logic [31:0] live_tag;
  logic        live_invalid;
  logic        live_load;
  logic        live_clk;

  assign live_load = start && projected;

  ciu_clock_gate u_live_gate (
    .clk         (free_clk),
    .enable      (live_load && run || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (live_clk)
  );

  always_ff @(posedge live_clk) begin
    live_value   <= next_value;
    for (int i = 0; i < 4; i++) begin
      live_radius[i] <= aligned_radii[20 * i +: 20];
    end
    live_tag     <= aligned_tag;
    live_invalid <= aligned_invalid || next_overflow;
  end

  // operand sources
  logic [19:0] x_source [X_SOURCES];
  logic [19:0] y_source [Y_SOURCES];

  always_comb begin
    for (int n = 0; n < 6; n++) begin
      x_source[n] = aligned_frame[20 * n +: 20];
    end
    for (int n = 0; n < 12; n++) begin
      y_source[n] = aligned_points[20 * n +: 20];
    end
    for (int i = 0; i < 4; i++) begin
      x_source[6 + i]  = live_value[2 * i];
      x_source[10 + i] = live_value[2 * i + 1];
      x_source[14 + i] = live_radius[i];
      y_source[12 + i] = live_value[2 * i];
      y_source[16 + i] = live_value[2 * i + 1];
      y_source[20 + i] = live_radius[i];
    end
  end

  // multiply-add units
  logic                acc_valid [MAC_COUNT];
  logic [26:0]         acc [MAC_COUNT];
  logic [5:0]          acc_tag [MAC_COUNT];

  for (genvar unit = 0; unit < MAC_COUNT; unit++) begin : g_unit
    localparam logic [X_SOURCES-1:0] X_USED = x_used(unit);
    localparam logic [Y_SOURCES-1:0] Y_USED = y_used(unit);

    operation_t  op;
    logic        issue;
    logic [19:0] x;
    logic [19:0] y;

    assign op    = SCHEDULE[unit][slot];
    assign issue = active && op.valid && (op.target[3] ? live_valid : projection_enable);

    always_comb begin
      x = '0;
      y = '0;
      for (int s = 0; s < X_SOURCES; s++) begin
        if (X_USED[s] && op.x_source == 5'(s)) begin
          x = x | x_source[s];
        end
      end
      for (int s = 0; s < Y_SOURCES; s++) begin
        if (Y_USED[s] && op.y_source == 5'(s)) begin
          y = y | y_source[s];
        end
      end
    end

    ciu_mac #(
      .TAG_WIDTH (6)
    ) u_mac (
      .clk          (clk),
      .free_clk     (free_clk),
      .run          (run),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .issue_valid  (issue),
      .issue_x      (x),
      .issue_y      (y),
      .issue_negate (op.negate),
      .issue_weight (op.weight),
      .issue_first  (op.first),
      .issue_tag    ({op.target, op.last, op.add}),
      .acc_valid    (acc_valid[unit]),
      .acc          (acc[unit]),
      .acc_tag      (acc_tag[unit])
    );
  end

  // write-back of finished runs
  logic [TARGETS-1:0] target_write;
  logic [26:0]        target_value [TARGETS];
  logic               target_add [TARGETS];

  always_comb begin
    for (int t = 0; t < TARGETS; t++) begin
      target_write[t] = 1'b0;
      target_value[t] = '0;
      target_add[t]   = 1'b0;
    end
    for (int unit = 0; unit < MAC_COUNT; unit++) begin
      for (int t = 0; t < TARGETS; t++) begin
        if (WRITES[unit][t]
            && acc_valid[unit] && acc_tag[unit][1] && acc_tag[unit][5:2] == 4'(t)) begin
          target_write[t] = 1'b1;
          target_value[t] = target_value[t] | acc[unit];
          target_add[t]   = target_add[t] | acc_tag[unit][0];
        end
      end
    end
  end

  // next bank; a projection outside 20 bits makes the record invalid
  logic [7:0] target_overflow;

  for (genvar t = 0; t < 8; t++) begin : g_next
    logic        next_clk;
    logic [19:0] value;

    ciu_clock_gate u_gate (
      .clk         (free_clk),
      .enable      (target_write[t] && run || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (next_clk)
    );

    always_ff @(posedge next_clk) begin
      value <= target_value[t][19:0];
    end

    assign next_value[t] = value;

    assign target_overflow[t] = target_write[t]
                                && !(&target_value[t][26:19] || !(|target_value[t][26:19]));
  end

  always_ff @(posedge clk) begin
    if (start) begin
      next_overflow <= 1'b0;
    end else if (|target_overflow) begin
      next_overflow <= 1'b1;
    end
  end

  // coefficients
  logic [26:0] coefficient [7];

  for (genvar k = 0; k < 7; k++) begin : g_coefficient
    logic        coefficient_clk;
    logic [26:0] value;

    ciu_clock_gate u_gate (
      .clk         (free_clk),
      .enable      (target_write[FIRST_COEFFICIENT + k] && run || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (coefficient_clk)
    );

    if (ADDED[FIRST_COEFFICIENT + k]) begin : g_add
      always_ff @(posedge coefficient_clk) begin
        value <= target_value[FIRST_COEFFICIENT + k] + (target_add[FIRST_COEFFICIENT + k] ? value : 27'd0);
      end
    end else begin : g_load
      always_ff @(posedge coefficient_clk) begin
        value <= target_value[FIRST_COEFFICIENT + k];
      end
    end

    assign coefficient[k] = value;
  end

  // tag and flag of the record whose coefficients are being summed
  logic [31:0] result_tag;
  logic        result_invalid;
  logic        result_clk;

  ciu_clock_gate u_result_gate (
    .clk         (free_clk),
    .enable      ((period_end && live_valid) && run || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_tag     <= live_tag;
    result_invalid <= live_invalid;
  end

  // normalisation: the smallest shift that brings all seven into 20 bits
  logic [7:0]  fits;
  logic [2:0]  shift;
  logic [19:0] normalised [7];

  always_comb begin
    for (int n = 0; n < 8; n++) begin
      fits[n] = 1'b1;
      for (int k = 0; k < 7; k++) begin
        if (!fits_after(coefficient[k], n)) begin
          fits[n] = 1'b0;
        end
      end
    end
    shift = 3'd7;
    for (int n = 6; n >= 0; n--) begin
      if (fits[n]) begin
        shift = 3'(n);
      end
    end
    for (int k = 0; k < 7; k++) begin
      normalised[k] = 20'($signed(coefficient[k]) >>> shift);
    end
  end

  assign poly_valid   = result_ready;
  assign poly_tag     = result_tag;
  assign poly_invalid = result_invalid;

  always_comb begin
    for (int k = 0; k < 7; k++) begin
      poly_coef[20 * k +: 20] = normalised[k];
    end
  end

endmodule
