module ciu_split #(
  parameter int RESULT_DEPTH = 8,
  localparam int FREE_WIDTH = $clog2(RESULT_DEPTH + 1)
) (
  input  logic                       clk,
  input  logic                       free_clk,
  input  logic                       run,
  input  logic                       rst_n,
  input  logic                       scan_en,

  input  logic                       poly_valid,
  output logic                       poly_ready,
  input  logic [139:0]               poly_coef,
  input  logic [31:0]                poly_tag,
  input  logic                       poly_invalid,

  input  logic                       order_ready,
  output logic                       accept_valid,
  output logic                       accept_context,

  input  logic [1:0][FREE_WIDTH-1:0] result_free,
  output logic [1:0]                 write_valid,
  output logic [1:0][63:0]           write_record,

  output logic                       split_event
);

  localparam logic [1:0] KIND_ROOT = 2'd0;
  localparam logic [1:0] KIND_CLUSTER = 2'd1;
  localparam logic [1:0] KIND_NONE = 2'd2;
  localparam logic [1:0] KIND_INVALID = 2'd3;

  function automatic logic [2:0] count_changes(input logic [6:0] signs);
    logic [5:0] flips;
    flips = signs[5:0] ^ signs[6:1];
    count_changes = 3'(flips[0]) + 3'(flips[1]) + 3'(flips[2]) + 3'(flips[3]) + 3'(flips[4]) + 3'(flips[5]);
  endfunction

  // context state
  logic [1:0] busy;
  logic [1:0] go;
  logic [1:0] go_right;
  logic [1:0] any_record;
  logic [1:0] held_valid;
  logic [1:0] held_final;

  // stacks
  logic [1:0] stack_push;
  logic [1:0] stack_pop;
  logic [1:0][139:0] stack_push_coef;
  logic [1:0] stack_push_reversed;
  logic [1:0][2:0] stack_push_depth;
  logic [1:0][5:0] stack_push_start;
  logic [1:0][139:0] top_coef;
  logic [1:0] top_reversed;
  logic [1:0][2:0] top_depth;
  logic [1:0][5:0] top_start;
  logic [1:0] stack_empty;

  // loop registers
  logic op_valid;
  logic op_context;
  logic op_right;
  logic [2:0] op_depth;
  logic [5:0] op_start;
  logic sum_valid;
  logic sum_context;
  logic sum_right;
  logic [2:0] sum_depth;
  logic [5:0] sum_start;
  logic [6:0][19:0] sum_coef;
  logic op_clk;
  logic sum_clk;

  // next test, registered so that the accept decision starts from flip-flops
  logic [6:0] head_signs;
  logic [2:0] head_changes;
  logic next_valid;
  logic next_load;
  logic next_clk;
  logic [139:0] next_coef;
  logic [31:0] next_tag;
  logic next_invalid;
  logic [2:0] next_changes;
  logic next_trivial;
  logic [1:0][6:0] space;
  logic [1:0] room;
  logic [1:0] can_take;
  logic slot_busy;
  logic take;
  logic take_context;
  logic take_split;
  logic take_trivial;

  for (genvar k = 0; k < 7; k++) begin : g_head_sign
    assign head_signs[k] = poly_coef[20 * k + 19];
  end

  assign head_changes = count_changes(head_signs);
  assign poly_ready = !next_valid || take;
  assign next_load = poly_valid && poly_ready;

  ciu_clock_gate u_next_gate (
    .clk         (free_clk),
    .enable      (next_load && run || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (next_clk)
  );

  always_ff @(posedge next_clk) begin
    next_coef <= poly_coef;
    next_tag <= poly_tag;
    next_invalid <= poly_invalid;
    next_changes <= head_changes;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
    end else if (poly_ready) begin
      next_valid <= poly_valid;
    end
  end

  assign next_trivial = next_invalid || next_changes < 3'd2;
  assign slot_busy = go[0] || go[1];

  // a test needs one result entry for each record it can write, and no half
  // carries more records than its sign changes, so the root's count bounds it
  for (genvar c = 0; c < 2; c++) begin : g_room
    for (genvar n = 0; n < 7; n++) begin : g_space
      assign space[c][n] = 32'(result_free[c]) >= n + 32'(held_valid[c]);
    end

    assign room[c] = next_trivial ? space[c][1] : space[c][next_changes];
    assign can_take[c] = !busy[c] && room[c] && (next_trivial || !slot_busy);
  end

  assign take = next_valid && order_ready && (can_take[0] || can_take[1]);
  assign take_context = !can_take[0];
  assign take_split = take && !next_trivial;
  assign take_trivial = take && next_trivial;
  assign accept_valid = take;
  assign accept_context = take_context;

  // select stage
  logic issue;
  logic issue_context;
  logic issue_right;
  logic top_context;
  logic [6:0][19:0] parent_coef;
  logic parent_reversed;
  logic [2:0] parent_depth;
  logic [5:0] parent_start;
  logic reverse;
  logic signed [21:0] parent_triple [5];
  logic [19:0] parent_half_first;
  logic [19:0] parent_half_last;
  logic [4:0][21:0] operand_triple;

  assign top_context = go[1];
  assign issue = slot_busy || take_split;
  assign issue_context = slot_busy ? top_context : take_context;
  assign issue_right = slot_busy && go_right[top_context];

  assign parent_coef = slot_busy ? top_coef[top_context] : next_coef;
  assign parent_reversed = slot_busy && top_reversed[top_context];
  assign parent_depth = slot_busy ? top_depth[top_context] : 3'd0;
  assign parent_start = slot_busy ? top_start[top_context] : 6'd0;
  assign reverse = parent_reversed ^ issue_right;

  // the first two levels of the binomial sums are formed here, ahead of the
  // orientation choice, because reversing the coefficients only reverses them
  for (genvar j = 0; j < 5; j++) begin : g_triple
    assign parent_triple[j] = 22'(signed'(parent_coef[j])) + (22'(signed'(parent_coef[j + 1])) <<< 1)
                            + 22'(signed'(parent_coef[j + 2]));
  end

  assign parent_half_first = 20'((21'(signed'(parent_coef[0])) + 21'(signed'(parent_coef[1]))) >>> 1);
  assign parent_half_last = 20'((21'(signed'(parent_coef[5])) + 21'(signed'(parent_coef[6]))) >>> 1);

  for (genvar j = 0; j < 5; j++) begin : g_operand
    assign operand_triple[j] = reverse ? parent_triple[4 - j] : parent_triple[j];
  end

  logic [19:0] op_first;
  logic [19:0] op_half_pair;
  logic [4:0][21:0] op_triple;

  ciu_clock_gate u_op_gate (
    .clk         (free_clk),
    .enable      (issue && run || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (op_clk)
  );

  always_ff @(posedge op_clk) begin
    op_context <= issue_context;
    op_right <= issue_right;
    op_depth <= parent_depth + 3'd1;
    op_start <= parent_start | (issue_right ? 6'd32 >> parent_depth : 6'd0);
    op_first <= reverse ? parent_coef[6] : parent_coef[0];
    op_half_pair <= reverse ? parent_half_last : parent_half_first;
    op_triple <= operand_triple;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_valid <= 1'b0;
      split_event <= 1'b0;
    end else begin
      op_valid <= issue;
      split_event <= issue;
    end
  end

  // sum stage
  logic signed [25:0] term [5];
  logic signed [25:0] sum [3:6];
  logic [6:0][19:0] half;

  for (genvar j = 0; j < 5; j++) begin : g_term
    assign term[j] = 26'(signed'(op_triple[j]));
  end

  assign sum[3] = term[0] + term[1];
  assign sum[4] = term[0] + (term[1] <<< 1) + term[2];
  assign sum[5] = term[0] + term[1] + (term[1] <<< 1) + term[2] + (term[2] <<< 1) + term[3];
  assign sum[6] = term[0] + (term[1] <<< 2) + (term[2] <<< 2) + (term[2] <<< 1) + (term[3] <<< 2) + term[4];

  // the shifted sums always fit in 20 bits, so the upper bits are dropped
  assign half[0] = op_first;
  assign half[1] = op_half_pair;
  assign half[2] = op_triple[0][21:2];

  for (genvar k = 3; k < 7; k++) begin : g_half
    assign half[k] = sum[k][k+19:k];
  end

  ciu_clock_gate u_sum_gate (
    .clk         (free_clk),
    .enable      (op_valid && run || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum_context <= op_context;
    sum_right <= op_right;
    sum_depth <= op_depth;
    sum_start <= op_start;
    sum_coef <= half;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= op_valid;
    end
  end

  // test stage
  logic [6:0] sum_signs;
  logic [2:0] sum_changes;
  logic deepest;
  logic split_again;
  logic found;
  logic carry_on;
  logic [30:0] found_record;
  logic [30:0] trivial_record;
  logic [1:0] test_here;
  logic [1:0] found_here;
  logic [1:0] finish_here;
  logic [1:0] take_here;
  logic [1:0] trivial_here;

  for (genvar k = 0; k < 7; k++) begin : g_sum_sign
    assign sum_signs[k] = sum_coef[k][19];
  end

  assign sum_changes = count_changes(sum_signs);
  assign deepest = (sum_depth == 3'd6);
  assign split_again = sum_changes >= 3'd2 && !deepest;
  assign found = sum_changes == 3'd1 || (sum_changes >= 3'd2 && deepest);
  assign carry_on = split_again || !stack_empty[sum_context];

  // record fields below the last bit: coefficient, kind, depth, start
  assign found_record = {sum_right ? sum_coef[6] : sum_coef[0],
                         sum_changes == 3'd1 ? KIND_ROOT : KIND_CLUSTER,
                         sum_depth,
                         sum_start};
  assign trivial_record = {next_invalid ? 20'd0 : next_coef[19:0],
                           next_invalid ? KIND_INVALID : (next_changes == 3'd0 ? KIND_NONE : KIND_ROOT),
                           3'd0,
                           6'd0};

  for (genvar c = 0; c < 2; c++) begin : g_context
    logic [31:0] tag;
    logic [19:0] root_coef0;
    logic [30:0] held_record;
    logic held_load;
    logic [30:0] held_next;
    logic held_clk;
    logic test_clk;

    assign test_here[c] = sum_valid && sum_context == 1'(c);
    assign found_here[c] = test_here[c] && found;
    assign finish_here[c] = test_here[c] && !carry_on;
    assign take_here[c] = take && take_context == 1'(c);
    assign trivial_here[c] = take_trivial && take_context == 1'(c);

    // stack: the root is pushed when its test starts, a half when it is split again
    assign stack_push[c] = (take_split && take_context == 1'(c)) || (test_here[c] && split_again);
    assign stack_pop[c] = go[c] && go_right[c];
    assign stack_push_coef[c] = test_here[c] ? sum_coef : next_coef;
    assign stack_push_reversed[c] = test_here[c] && sum_right;
    assign stack_push_depth[c] = test_here[c] ? sum_depth : 3'd0;
    assign stack_push_start[c] = test_here[c] ? sum_start : 6'd0;

    ciu_split_stack u_stack (
      .clk           (clk),
      .free_clk      (free_clk),
      .run           (run),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .push          (stack_push[c]),
      .push_coef     (stack_push_coef[c]),
      .push_reversed (stack_push_reversed[c]),
      .push_depth    (stack_push_depth[c]),
      .push_start    (stack_push_start[c]),
      .pop           (stack_pop[c]),
      .top_coef      (top_coef[c]),
      .top_reversed  (top_reversed[c]),
      .top_depth     (top_depth[c]),
      .top_start     (top_start[c]),
      .empty         (stack_empty[c])
    );

    // control
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        busy[c] <= 1'b0;
        go[c] <= 1'b0;
        any_record[c] <= 1'b0;
      end else begin
        if (take_split && take_context == 1'(c)) begin
          busy[c] <= 1'b1;
        end else if (finish_here[c]) begin
          busy[c] <= 1'b0;
        end

        go[c] <= test_here[c] && carry_on;

        if (take_here[c]) begin
          any_record[c] <= 1'b0;
        end else if (found_here[c]) begin
          any_record[c] <= 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (test_here[c]) begin
        go_right[c] <= !split_again;
      end
    end

    // tag and first coefficient of the test
    ciu_clock_gate u_test_gate (
      .clk         (free_clk),
      .enable      (take_here[c] && run || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (test_clk)
    );

    always_ff @(posedge test_clk) begin
      tag <= next_tag;
      root_coef0 <= next_coef[19:0];
    end

    // the newest record is held back until the test shows whether another follows
    assign held_load = found_here[c] || (finish_here[c] && !any_record[c]) || trivial_here[c];

    always_comb begin
      if (found_here[c]) begin
        held_next = found_record;
      end else if (trivial_here[c]) begin
        held_next = trivial_record;
      end else begin
        held_next = {root_coef0, KIND_NONE, 3'd0, 6'd0};
      end
    end

    ciu_clock_gate u_held_gate (
      .clk         (free_clk),
      .enable      (held_load && run || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (held_clk)
    );

    always_ff @(posedge held_clk) begin
      held_record <= held_next;
    end

    assign write_valid[c] = held_valid[c] && (held_final[c] || found_here[c] || finish_here[c]);
    assign write_record[c] = {held_record[30:11],
                              held_final[c] || (finish_here[c] && !found_here[c]),
                              held_record[10:0],
                              tag};

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        held_valid[c] <= 1'b0;
        held_final[c] <= 1'b0;
      end else if (held_load) begin
        held_valid[c] <= 1'b1;
        held_final[c] <= !found_here[c] || finish_here[c];
      end else if (write_valid[c]) begin
        held_valid[c] <= 1'b0;
        held_final[c] <= 1'b0;
      end
    end
  end

  // recurrence
  logic [1:0] issue_here;

  for (genvar c = 0; c < 2; c++) begin : g_recurrence
    assign issue_here[c] = issue && issue_context == 1'(c);

    // the reset comes through three registers from the top's pin, which start at random, so the checks
    // wait until it has been high at the three edges before
    split_spacing : assert property (@(posedge clk) disable iff (!rst_n)
      $past(rst_n) && $past(rst_n, 2) && $past(rst_n, 3) && issue_here[c]
      |-> !$past(issue_here[c]) && !$past(issue_here[c], 2));

    split_recurrence : assert property (@(posedge clk) disable iff (!rst_n)
      $past(rst_n) && $past(rst_n, 2) && $past(rst_n, 3) && $past(issue_here[c], 3)
      |-> issue_here[c] || !busy[c]);
  end

endmodule
