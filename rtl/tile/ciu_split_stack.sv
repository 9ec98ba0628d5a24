module ciu_split_stack (
  input  logic         clk,
  input  logic         free_clk,
  input  logic         run,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         push,
  input  logic [139:0] push_coef,
  input  logic         push_reversed,
  input  logic [2:0]   push_depth,
  input  logic [5:0]   push_start,
  input  logic         pop,

  output logic [139:0] top_coef,
  output logic         top_reversed,
  output logic [2:0]   top_depth,
  output logic [5:0]   top_start,
  output logic         empty
);

  localparam int ENTRIES = 6;
  localparam int ENTRY_WIDTH = 150;

  // one-hot fill level, bit n set when n entries are in use
  logic [ENTRIES:0] level;
  logic [ENTRY_WIDTH-1:0] entry [ENTRIES];
  logic [ENTRY_WIDTH-1:0] push_entry;
  logic [ENTRY_WIDTH-1:0] top_entry;
  logic [ENTRIES-1:0] entry_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      level <= (ENTRIES + 1)'(1);
    end else if (push) begin
      level <= level << 1;
    end else if (pop) begin
      level <= level >> 1;
    end
  end

  assign empty = level[0];

  // entries
  assign push_entry = {push_coef, push_reversed, push_depth, push_start};

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    ciu_clock_gate u_gate (
      .clk         (free_clk),
      .enable      ((push && level[i]) && run || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[i])
    );

    logic [ENTRY_WIDTH-1:0] value;

    always_ff @(posedge entry_clk[i]) begin
      value <= push_entry;
    end

    assign entry[i] = value;
  end

  // top of stack
  always_comb begin
    top_entry = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      top_entry = top_entry | (entry[i] & {ENTRY_WIDTH{level[i + 1]}});
    end
  end

  assign top_coef = top_entry[149:10];
  assign top_reversed = top_entry[9];
  assign top_depth = top_entry[8:6];
  assign top_start = top_entry[5:0];

  // the reset comes through three registers from the top's pin, which start at random, so the checks
  // wait until it has been high at the three edges before
  overflow_check : assert property (@(posedge clk) disable iff (!rst_n)
    $past(rst_n) && $past(rst_n, 2) && $past(rst_n, 3) && push |-> !level[ENTRIES]);
  underflow_check : assert property (@(posedge clk) disable iff (!rst_n)
    $past(rst_n) && $past(rst_n, 2) && $past(rst_n, 3) && pop |-> !level[0]);
  level_check : assert property (@(posedge clk) disable iff (!rst_n)
    $past(rst_n) && $past(rst_n, 2) && $past(rst_n, 3) |-> $onehot(level));
  exclusive_check : assert property (@(posedge clk) disable iff (!rst_n)
    $past(rst_n) && $past(rst_n, 2) && $past(rst_n, 3) |-> !(push && pop));

endmodule
