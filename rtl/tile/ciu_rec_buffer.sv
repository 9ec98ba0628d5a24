module ciu_rec_buffer (
  input  logic         clk,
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

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid_q <= 1'b0;
    end else begin
      beat_valid_q <= beat_valid;
    end
  end

  always_ff @(posedge clk) begin
    beat_index_q <= beat_index;
    beat_data_q  <= beat_data;
  end

  // slot state
  logic [1:0] slot_full;
  logic       write_slot;
  logic       read_slot;
  logic       pop;

  assign pop = rec_valid && rec_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_full   <= 2'b00;
      write_slot  <= 1'b0;
      read_slot   <= 1'b0;
      beat_credit <= 1'b0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (beat_valid_q && beat_index_q && write_slot == s[0]) begin
          slot_full[s] <= 1'b1;
        end else if (pop && read_slot == s[0]) begin
          slot_full[s] <= 1'b0;
        end
      end
      if (beat_valid_q && beat_index_q) begin
        write_slot <= !write_slot;
      end
      if (pop) begin
        read_slot <= !read_slot;
      end
      beat_credit <= pop;
    end
  end

  // record slots, one clock gate for each half
  for (genvar s = 0; s < 2; s++) begin : g_slot
    for (genvar h = 0; h < 2; h++) begin : g_half
      logic         half_clk;
      logic         half_load;
      logic [415:0] half_data;

      assign half_load = beat_valid_q && beat_index_q == h[0] && write_slot == s[0];

      ciu_clock_gate u_gate (
        .clk         (clk),
        .enable      (half_load || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (half_clk)
      );

      always_ff @(posedge half_clk) begin
        half_data <= beat_data_q;
      end
    end
  end

  assign rec_valid = slot_full[read_slot];
  assign rec_data  = read_slot ? {g_slot[1].g_half[1].half_data, g_slot[1].g_half[0].half_data}
                               : {g_slot[0].g_half[1].half_data, g_slot[0].g_half[0].half_data};

endmodule
