module ciu_align (
  input  logic         clk,
  input  logic         free_clk,
  input  logic         run,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         rec_valid,
  output logic         rec_ready,
  input  logic [831:0] rec_data,
  output logic         aligned_valid,
  input  logic         aligned_ready,
  output logic [239:0] aligned_points,
  output logic [79:0]  aligned_radii,
  output logic [119:0] aligned_frame,
  output logic [31:0]  aligned_tag,
  output logic         aligned_invalid
);

  function automatic logic [7:0] larger(logic [7:0] a, logic [7:0] b);
    return (a > b) ? a : b;
  endfunction

  // steps 0 to 5 issue the subtractions, 8 takes the shared exponent, 9 the rounding, 10 writes
  // the output
  localparam int ISSUE_STEPS = 6;
  localparam int EXPONENT_STEP = 8;
  localparam int ROUND_STEP = 9;
  localparam int OUTPUT_STEP = 10;

  logic [3:0] step;
  logic       output_step;
  logic       output_load;

  assign output_step = step == 4'(OUTPUT_STEP);
  assign output_load = output_step && (!aligned_valid || aligned_ready);
  assign rec_ready   = output_load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step <= '0;
    end else if (output_load) begin
      step <= '0;
    end else if (rec_valid && !output_step) begin
      step <= step + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aligned_valid <= 1'b0;
    end else if (output_load) begin
      aligned_valid <= 1'b1;
    end else if (aligned_ready) begin
      aligned_valid <= 1'b0;
    end
  end

  // stage enables of the subtractors
  logic issue;
  logic align_stage;

  assign issue       = rec_valid && step < 4'(ISSUE_STEPS);
  assign align_stage = rec_valid && step >= 4'd1 && step <= 4'(ISSUE_STEPS);

  logic issue_clk;
  logic align_clk;

  ciu_clock_gate u_issue_gate (
    .clk         (free_clk),
    .enable      (issue && run || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (issue_clk)
  );

  ciu_clock_gate u_align_gate (
    .clk         (free_clk),
    .enable      (align_stage && run || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (align_clk)
  );

  // two subtractors: lane 0 takes points 0 and 1, lane 1 points 2 and 3, one axis a step
  logic [32:0] lane_result [2];

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    logic [31:0] minuend;
    logic [31:0] subtrahend;

    always_comb begin
      minuend    = '0;
      subtrahend = '0;
      for (int k = 0; k < ISSUE_STEPS; k++) begin
        if (step == 4'(k)) begin
          minuend    = rec_data[128 * (2 * lane + k / 3) + 32 * (k % 3) +: 32];
          subtrahend = rec_data[512 + 32 * (k % 3) +: 32];
        end
      end
    end

    // order by magnitude, flushed operands compare as zero
    logic [31:0] addend;
    logic [30:0] minuend_key;
    logic [30:0] addend_key;
    logic        swap;
    logic [31:0] x;
    logic [31:0] y;
    logic [7:0]  exponent_gap;

    assign addend      = {!subtrahend[31], subtrahend[30:0]};
    assign minuend_key = (minuend[30:23] == 8'd0) ? 31'd0 : minuend[30:0];
    assign addend_key  = (addend[30:23] == 8'd0) ? 31'd0 : addend[30:0];
    assign swap        = addend_key > minuend_key;
    assign x           = swap ? addend : minuend;
    assign y           = swap ? minuend : addend;
    assign exponent_gap = x[30:23] - y[30:23];

    logic [7:0]  ordered_exponent;
    logic [23:0] ordered_large;
    logic [23:0] ordered_small;
    logic [4:0]  ordered_shift;
    logic        ordered_sign;
    logic        ordered_subtract;

    always_ff @(posedge issue_clk) begin
      ordered_exponent <= x[30:23];
      ordered_large    <= (x[30:23] == 8'd0) ? 24'd0 : {1'b1, x[22:0]};
      ordered_small    <= (y[30:23] == 8'd0) ? 24'd0 : {1'b1, y[22:0]};
      ordered_shift    <= (exponent_gap > 8'd27) ? 5'd27 : exponent_gap[4:0];
      ordered_sign     <= x[31];
      ordered_subtract <= x[31] ^ y[31];
    end

    // align the smaller operand with guard, round and sticky bits, then add
    logic [53:0] small_wide;
    logic [26:0] small_aligned;
    logic [27:0] sum;

    assign small_wide    = {ordered_small, 3'b000, 27'd0} >> ordered_shift;
    assign small_aligned = {small_wide[53:28], small_wide[27] | (|small_wide[26:0])};
    assign sum = ordered_subtract ? ({1'b0, ordered_large, 3'b000} - {1'b0, small_aligned})
                                  : ({1'b0, ordered_large, 3'b000} + {1'b0, small_aligned});

    logic [27:0] summed;
    logic [7:0]  summed_exponent;
    logic        summed_sign;

    always_ff @(posedge align_clk) begin
      summed          <= sum;
      summed_exponent <= ordered_exponent;
      summed_sign     <= ordered_sign;
    end

    // normalise and round to 24 bits
    logic [4:0]        leading;
    logic [27:0]       normalised;
    logic [23:0]       rounded;
    logic              increment;
    logic signed [9:0] exponent;
    logic              zero;
    logic              overflow;

    always_comb begin
      leading = 5'd28;
      for (int bit_index = 0; bit_index < 28; bit_index++) begin
        if (summed[bit_index]) begin
          leading = 5'(27 - bit_index);
        end
      end
    end

    assign normalised = summed << leading;
    assign increment  = normalised[3] && ((|normalised[2:0]) || normalised[4]);
    assign rounded    = {1'b0, normalised[26:4]} + {23'd0, increment};
    assign exponent   = $signed({2'b00, summed_exponent}) + 10'sd1 - $signed({5'd0, leading})
                        + $signed({9'd0, rounded[23]});
    assign zero       = !normalised[27] || (exponent <= 10'sd0);
    assign overflow   = !zero && (exponent >= 10'sd255);

    assign lane_result[lane] = zero ? 33'd0 : {overflow, summed_sign, exponent[7:0], rounded[22:0]};
  end

  // differences, a pair a step; bit 32 flags an overflow
  logic [32:0] difference [12];

  for (genvar k = 0; k < ISSUE_STEPS; k++) begin : g_pair
    logic        pair_clk;
    logic [32:0] first;
    logic [32:0] second;

    ciu_clock_gate u_gate (
      .clk         (free_clk),
      .enable      ((rec_valid && step == 4'(k + 2)) && run || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (pair_clk)
    );

    always_ff @(posedge pair_clk) begin
      first  <= lane_result[0];
      second <= lane_result[1];
    end

    assign difference[k]     = first;
    assign difference[k + 6] = second;
  end

  // unpacked operands of the alignment: twelve differences, then four radii
  logic [7:0]  value_exponent [16];
  logic [22:0] value_fraction [16];
  logic        value_sign [16];

  always_comb begin
    for (int n = 0; n < 12; n++) begin
      value_sign[n]     = difference[n][31];
      value_exponent[n] = difference[n][30:23];
      value_fraction[n] = difference[n][22:0];
    end
    for (int i = 0; i < 4; i++) begin
      value_sign[12 + i]     = rec_data[128 * i + 127];
      value_exponent[12 + i] = rec_data[128 * i + 119 +: 8];
      value_fraction[12 + i] = rec_data[128 * i + 96 +: 23];
    end
  end

  // shared exponent and the right shift of each value, taken in the exponent step
  logic [7:0] level1 [8];
  logic [7:0] level2 [4];
  logic [7:0] level3 [2];
  logic [7:0] shared_exponent;

  always_comb begin
    for (int n = 0; n < 8; n++) begin
      level1[n] = larger(value_exponent[2 * n], value_exponent[2 * n + 1]);
    end
    for (int n = 0; n < 4; n++) begin
      level2[n] = larger(level1[2 * n], level1[2 * n + 1]);
    end
    for (int n = 0; n < 2; n++) begin
      level3[n] = larger(level2[2 * n], level2[2 * n + 1]);
    end
    shared_exponent = larger(level3[0], level3[1]);
  end

  // a gap of 20 or more leaves less than a quarter of the last place, so it is kept as 20
  logic [4:0] gap [16];
  logic       gap_clk;

  ciu_clock_gate u_gap_gate (
    .clk         (free_clk),
    .enable      ((step == 4'(EXPONENT_STEP)) && run || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (gap_clk)
  );

  always_ff @(posedge gap_clk) begin
    for (int n = 0; n < 16; n++) begin
      gap[n] <= (shared_exponent - value_exponent[n] >= 8'd20) ? 5'd20
                : 5'(shared_exponent - value_exponent[n]);
    end
  end

  // rounding of each aligned value: half of the last place and what lies below it
  logic [23:0] significand [16];
  logic [15:0] round_up;
  logic        round_clk;

  always_comb begin
    for (int n = 0; n < 16; n++) begin
      significand[n] = (value_exponent[n] == 8'd0) ? 24'd0 : {1'b1, value_fraction[n]};
    end
  end

  ciu_clock_gate u_round_gate (
    .clk         (free_clk),
    .enable      ((step == 4'(ROUND_STEP)) && run || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (round_clk)
  );

  always_ff @(posedge round_clk) begin
    for (int n = 0; n < 16; n++) begin
      logic [26:0] shifted;
      shifted = 27'({significand[n], 26'd0} >> (gap[n] + 5'd6));
      round_up[n] <= (gap[n] != 5'd20) && shifted[25] && ((|shifted[24:0]) || shifted[26]);
    end
  end

  // alignment to 20 bits, the sign applied after rounding
  logic [19:0] aligned_value [16];

  for (genvar n = 0; n < 16; n++) begin : g_value
    logic [17:0] quotient;

    assign quotient = (gap[n] == 5'd20) ? 18'd0 : 18'(significand[n] >> (gap[n] + 5'd6));
    assign aligned_value[n] = ({2'b00, quotient} ^ {20{value_sign[n]}})
                              + {19'd0, value_sign[n] ^ round_up[n]};
  end

  // frame to 18 fraction bits: shift, rounding and range are taken in the exponent step
  logic [4:0]  frame_shift [6];
  logic [5:0]  frame_zero;
  logic [5:0]  frame_round;
  logic [5:0]  frame_large;
  logic [19:0] frame_value [6];

  always_ff @(posedge gap_clk) begin
    for (int n = 0; n < 6; n++) begin
      logic [7:0]  exponent;
      logic [22:0] fraction;
      logic [26:0] shifted;
      logic        big;
      logic        tiny;
      logic        round_bit;
      exponent  = rec_data[608 + 32 * n + 23 +: 8];
      fraction  = rec_data[608 + 32 * n +: 23];
      big       = exponent >= 8'd128;
      tiny      = exponent < 8'd107;
      shifted   = 27'({1'b1, fraction, 26'd0} >> 5'(8'd132 - exponent));
      round_bit = !big && !tiny && shifted[25] && ((|shifted[24:0]) || shifted[26]);
      frame_shift[n] <= 5'(8'd132 - exponent);
      frame_zero[n]  <= tiny;
      frame_round[n] <= round_bit;
      // 2^19 or more: an exponent of 128 and up, or 2^19 - 1 at exponent 127 that rounds up
      frame_large[n] <= big || (exponent == 8'd127 && (&fraction[22:5]) && round_bit);
    end
  end

  for (genvar n = 0; n < 6; n++) begin : g_frame
    logic        sign;
    logic [22:0] fraction;
    logic [19:0] quotient;

    assign sign     = rec_data[608 + 32 * n + 31];
    assign fraction = rec_data[608 + 32 * n +: 23];
    assign quotient = frame_zero[n] ? 20'd0 : 20'({1'b1, fraction} >> frame_shift[n]);
    assign frame_value[n] = (quotient ^ {20{sign}}) + {19'd0, sign ^ frame_round[n]};
  end

  // screening: an exponent of 255 in any of the 25 floating point fields
  logic [24:0] field_special;

  for (genvar n = 0; n < 25; n++) begin : g_screen
    assign field_special[n] = &rec_data[32 * n + 23 +: 8];
  end

  logic [11:0] difference_overflow;

  for (genvar n = 0; n < 12; n++) begin : g_overflow
    assign difference_overflow[n] = difference[n][32];
  end

  // output register
  logic output_clk;

  ciu_clock_gate u_output_gate (
    .clk         (free_clk),
    .enable      (output_load && run || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    for (int n = 0; n < 12; n++) begin
      aligned_points[20 * n +: 20] <= aligned_value[n];
    end
    for (int i = 0; i < 4; i++) begin
      aligned_radii[20 * i +: 20] <= aligned_value[12 + i];
    end
    for (int n = 0; n < 6; n++) begin
      aligned_frame[20 * n +: 20] <= frame_value[n];
    end
    aligned_tag     <= rec_data[831:800];
    aligned_invalid <= (|field_special) || (|difference_overflow) || (|frame_large);
  end

endmodule
