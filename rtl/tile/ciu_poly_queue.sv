module ciu_poly_queue (
  input  logic         clk,
  input  logic         free_clk,
  input  logic         run,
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

  // the oldest entry sits in an output register, the other three in a ring behind it
  localparam int RING = 3;

  logic [1:0] write_index;
  logic [1:0] read_index;
  logic [1:0] count;
  logic       head_valid;
  logic       push;
  logic       head_load;
  logic       ring_write;
  logic       ring_read;

  assign in_ready   = count != 2'(RING);
  assign out_valid  = head_valid;
  assign push       = in_valid && in_ready;
  assign head_load  = (!head_valid || out_ready) && (count != 2'd0 || push);
  assign ring_read  = head_load && count != 2'd0;
  assign ring_write = push && !(head_load && count == 2'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= '0;
      read_index  <= '0;
      count       <= '0;
      head_valid  <= 1'b0;
    end else begin
      if (ring_write) begin
        write_index <= (write_index == 2'(RING - 1)) ? 2'd0 : write_index + 2'd1;
      end
      if (ring_read) begin
        read_index <= (read_index == 2'(RING - 1)) ? 2'd0 : read_index + 2'd1;
      end
      count <= count + {1'b0, ring_write} - {1'b0, ring_read};
      if (head_load) begin
        head_valid <= 1'b1;
      end else if (out_ready) begin
        head_valid <= 1'b0;
      end
    end
  end

  // ring entries
  logic [172:0] entry [RING];

  for (genvar e = 0; e < RING; e++) begin : g_entry
    logic         entry_clk;
    logic [172:0] data;

    ciu_clock_gate u_gate (
      .clk         (free_clk),
      .enable      ((ring_write && write_index == 2'(e)) && run || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= {in_invalid, in_tag, in_coef};
    end

    assign entry[e] = data;
  end

  logic [172:0] ring_head;

  always_comb begin
    case (read_index)
      2'd0: ring_head = entry[0];
      2'd1: ring_head = entry[1];
      default: ring_head = entry[2];
    endcase
  end

  // output register
  logic head_clk;

  ciu_clock_gate u_head_gate (
    .clk         (free_clk),
    .enable      (head_load && run || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    {out_invalid, out_tag, out_coef} <= (count != 2'd0) ? ring_head : {in_invalid, in_tag, in_coef};
  end

endmodule
