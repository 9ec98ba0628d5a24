module ciu_rec_buffer (
  input  logic         clk,
  input  logic         free_clk,
  input  logic         run,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         beat_valid,
  input  logic         beat_index,
  input  logic [415:0] beat_data,
  output logic         beat_credit,
  output logic         rec_valid,
  input  logic         rec_ready,
  output logic [831:0] rec_data
);

  // pin registers
  logic         beat_valid_q;
  logic         beat_index_q;
  logic [415:0] beat_data_q;
  logic         pin_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid_q <= 1'b0;
    end else begin
      beat_valid_q <= beat_valid;
    end
  end

  // The data register takes this tile's beats only, so it keeps the second beat of a record that
  // waits behind the head: the next beat needs a credit, which comes after that record moved up.
  ciu_clock_gate u_pin_gate (
    .clk         (free_clk),
    .enable      (beat_valid && run || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (pin_clk)
  );

  always_ff @(posedge pin_clk) begin
    beat_index_q <= beat_index;
    beat_data_q  <= beat_data;
  end

  // Complete records fill the slots from the head, and a record whose second beat is still to
  // come sits behind them. The head is read directly, so a pop moves the tail record forward.
  logic [1:0] complete;
  logic       partial;
  logic       pop;
  logic       tail_used;
  logic       write_tail;
  logic       beat_low;
  logic       beat_high;

  assign rec_valid  = complete != 2'd0;
  assign pop        = rec_valid && rec_ready;
  assign tail_used  = complete == 2'd2 || (complete == 2'd1 && partial);
  assign write_tail = complete == 2'd1 && !pop;
  assign beat_low   = beat_valid_q && !beat_index_q;
  assign beat_high  = beat_valid_q && beat_index_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      complete    <= 2'd0;
      partial     <= 1'b0;
      beat_credit <= 1'b0;
    end else begin
      complete <= complete - {1'b0, pop} + {1'b0, beat_high};
      if (beat_valid_q) begin
        partial <= !beat_index_q;
      end
      beat_credit <= pop;
    end
  end

  // head record and the low half of the tail record
  logic         head_low_clk;
  logic         head_high_clk;
  logic         tail_low_clk;
  logic [415:0] head_low;
  logic [415:0] head_high;
  logic [415:0] tail_low;

  ciu_clock_gate u_head_low_gate (
    .clk         (free_clk),
    .enable      (((beat_low && !write_tail) || (pop && tail_used)) && run || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (head_low_clk)
  );

  ciu_clock_gate u_head_high_gate (
    .clk         (free_clk),
    .enable      (((beat_high && !write_tail) || (pop && tail_used)) && run || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (head_high_clk)
  );

  ciu_clock_gate u_tail_low_gate (
    .clk         (free_clk),
    .enable      ((beat_low && write_tail) && run || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (tail_low_clk)
  );

  // the choice leaves out the pop, since the head takes no beat without one while a record waits
  always_ff @(posedge head_low_clk) begin
    head_low <= (beat_low && complete != 2'd2) ? beat_data_q : tail_low;
  end

  always_ff @(posedge head_high_clk) begin
    head_high <= beat_data_q;
  end

  always_ff @(posedge tail_low_clk) begin
    tail_low <= beat_data_q;
  end

  assign rec_data = {head_high, head_low};

endmodule
