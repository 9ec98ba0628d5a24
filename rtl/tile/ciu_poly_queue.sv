module ciu_poly_queue (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [139:0] in_coef,
  input  logic [31:0]  in_tag,
  input  logic         in_invalid,
  output logic         out_valid,
  input  logic         out_ready,
  output logic [139:0] out_coef,
  output logic [31:0]  out_tag,
  output logic         out_invalid
);

  localparam int DEPTH = 4;

  logic [1:0] write_index;
  logic [1:0] read_index;
  logic [2:0] count;
  logic       push;
  logic       pop;

  assign in_ready  = count != 3'(DEPTH);
  assign out_valid = count != 3'd0;
  assign push      = in_valid && in_ready;
  assign pop       = out_valid && out_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= '0;
      read_index  <= '0;
      count       <= '0;
    end else begin
      if (push) begin
        write_index <= write_index + 2'd1;
      end
      if (pop) begin
        read_index <= read_index + 2'd1;
      end
      if (push && !pop) begin
        count <= count + 3'd1;
      end else if (pop && !push) begin
        count <= count - 3'd1;
      end
    end
  end

  // entries
  logic [172:0] entry [DEPTH];

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic         entry_clk;
    logic [172:0] data;

    ciu_clock_gate u_gate (
      .clk         (clk),
      .enable      ((push && write_index == 2'(e)) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= {in_invalid, in_tag, in_coef};
    end

    assign entry[e] = data;
  end

  assign {out_invalid, out_tag, out_coef} = entry[read_index];

endmodule
