module ciu_event_counter #(
  parameter int WIDTH = 32,
  parameter int STEP_WIDTH = 1
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic [STEP_WIDTH-1:0] step,
  output logic [WIDTH-1:0]      count
);

  logic [STEP_WIDTH-1:0] step_q;
  logic                  counter_clk;

  // events are counted one cycle late, so that the carry chain starts at a register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_q <= '0;
    end else begin
      step_q <= step;
    end
  end

  ciu_clock_gate u_gate (
    .clk         (clk),
    .enable      ((step_q != '0) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (counter_clk)
  );

  always_ff @(posedge counter_clk) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= count + WIDTH'(step_q);
    end
  end

endmodule
