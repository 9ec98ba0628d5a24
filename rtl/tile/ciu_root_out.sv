module ciu_root_out #(
  parameter int ORDER_DEPTH = 20,
  localparam int COUNT_WIDTH = $clog2(ORDER_DEPTH + 1)
) (
  input  logic                 clk,
  input  logic                 free_clk,
  input  logic                 run,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 accept_valid,
  input  logic                 accept_context,
  output logic                 order_ready,

  input  logic [1:0]           done_valid,
  input  logic [1:0][2:0]      done_count,
  output logic [1:0]           done_pop,

  input  logic [1:0][63:0]     read_record,
  output logic [1:0]           read_pop,

  input  logic                 root_pull,
  output logic                 root_valid,
  output logic [63:0]          root_data,
  output logic                 root_done,
  output logic [2:0]           root_count
);

  // context of each test in receipt order, kept until its last record is pulled
  logic [ORDER_DEPTH-1:0] order;
  logic [ORDER_DEPTH-1:0] write_select;
  logic [ORDER_DEPTH-1:0] announce_select;
  logic [ORDER_DEPTH-1:0] pull_select;
  logic [COUNT_WIDTH-1:0] used;
  logic [COUNT_WIDTH-1:0] waiting;
  logic [COUNT_WIDTH-1:0] announced;

  logic announce_context;
  logic announce;
  logic pull_q;
  logic pull_context;
  logic pull_take;
  logic pull_finish;
  logic [63:0] pull_record;
  logic data_clk;

  assign order_ready = (32'(used) != ORDER_DEPTH);

  for (genvar i = 0; i < ORDER_DEPTH; i++) begin : g_order
    always_ff @(posedge clk) begin
      if (accept_valid && write_select[i]) begin
        order[i] <= accept_context;
      end
    end
  end

  // announcement
  assign announce_context = |(order & announce_select);
  assign announce = (waiting != '0) && done_valid[announce_context];

  for (genvar c = 0; c < 2; c++) begin : g_pop
    assign done_pop[c] = announce && announce_context == 1'(c);
    assign read_pop[c] = pull_take && pull_context == 1'(c);
  end

  // pulls
  assign pull_context = |(order & pull_select);
  assign pull_take = pull_q && (announced != '0);
  assign pull_record = read_record[pull_context];
  assign pull_finish = pull_take && pull_record[43];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_select <= ORDER_DEPTH'(1);
      announce_select <= ORDER_DEPTH'(1);
      pull_select <= ORDER_DEPTH'(1);
      used <= '0;
      waiting <= '0;
      announced <= '0;
    end else begin
      if (accept_valid) begin
        write_select <= {write_select[ORDER_DEPTH-2:0], write_select[ORDER_DEPTH-1]};
      end

      if (announce) begin
        announce_select <= {announce_select[ORDER_DEPTH-2:0], announce_select[ORDER_DEPTH-1]};
      end

      if (pull_finish) begin
        pull_select <= {pull_select[ORDER_DEPTH-2:0], pull_select[ORDER_DEPTH-1]};
      end

      if (accept_valid && !pull_finish) begin
        used <= used + COUNT_WIDTH'(1);
      end else if (pull_finish && !accept_valid) begin
        used <= used - COUNT_WIDTH'(1);
      end

      if (accept_valid && !announce) begin
        waiting <= waiting + COUNT_WIDTH'(1);
      end else if (announce && !accept_valid) begin
        waiting <= waiting - COUNT_WIDTH'(1);
      end

      if (announce && !pull_finish) begin
        announced <= announced + COUNT_WIDTH'(1);
      end else if (pull_finish && !announce) begin
        announced <= announced - COUNT_WIDTH'(1);
      end
    end
  end

  // pin registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pull_q <= 1'b0;
      root_valid <= 1'b0;
      root_done <= 1'b0;
    end else begin
      pull_q <= root_pull;
      root_valid <= pull_take;
      root_done <= announce;
    end
  end

  // the count is forced to 0 between pulses so that the pin is never unknown after reset
  always_ff @(posedge clk) begin
    root_count <= announce ? done_count[announce_context] : 3'd0;
  end

  ciu_clock_gate u_data_gate (
    .clk         (free_clk),
    .enable      (pull_take && run || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    root_data <= pull_record;
  end

  // the reset comes through three registers from the top's pin, which start at random, so the checks
  // wait until it has been high at the three edges before
  accept_check : assert property (@(posedge clk) disable iff (!rst_n)
    $past(rst_n) && $past(rst_n, 2) && $past(rst_n, 3) && accept_valid |-> order_ready);
  pull_check : assert property (@(posedge clk) disable iff (!rst_n)
    $past(rst_n) && $past(rst_n, 2) && $past(rst_n, 3) && pull_q |-> announced != '0);

endmodule
