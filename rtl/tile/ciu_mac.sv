module ciu_mac #(
  parameter int TAG_WIDTH = 6
) (
  input  logic                 clk,
  input  logic                 free_clk,
  input  logic                 run,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 issue_valid,
  input  logic [19:0]          issue_x,
  input  logic [19:0]          issue_y,
  input  logic                 issue_negate,
  input  logic [2:0]           issue_weight,
  input  logic                 issue_first,
  input  logic [TAG_WIDTH-1:0] issue_tag,
  output logic                 acc_valid,
  output logic [26:0]          acc,
  output logic [TAG_WIDTH-1:0] acc_tag
);

  // weight codes
  localparam logic [2:0] WEIGHT_1  = 3'd0;
  localparam logic [2:0] WEIGHT_20 = 3'd1;
  localparam logic [2:0] WEIGHT_8  = 3'd2;
  localparam logic [2:0] WEIGHT_12 = 3'd3;
  localparam logic [2:0] WEIGHT_2  = 3'd4;
  localparam logic [2:0] WEIGHT_18 = 3'd5;

  // the inverted sign bit of each Booth row stands for its sign extension, which this constant
  // takes back; it also carries the 2^17 that turns the truncation at bit 18 into rounding
  function automatic logic [39:0] row_constant();
    logic [39:0] constant;
    constant = 40'd1 << 17;
    for (int j = 0; j < 10; j++) begin
      constant = constant - (40'd1 << (20 + 2 * j));
    end
    return constant;
  endfunction

  localparam logic [39:0] ROW_CONSTANT = row_constant();

  function automatic logic [79:0] compress(logic [39:0] a, logic [39:0] b, logic [39:0] c);
    logic [39:0] sum;
    logic [39:0] carry;
    sum   = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {carry, sum};
  endfunction

  logic [3:0] stage_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[2:0], issue_valid};
    end
  end

  logic [3:0] stage_clk;

  for (genvar s = 0; s < 4; s++) begin : g_gate
    logic stage_enable;

    if (s == 0) begin : g_first
      assign stage_enable = issue_valid;
    end else begin : g_later
      assign stage_enable = stage_valid[s - 1];
    end

    ciu_clock_gate u_gate (
      .clk         (free_clk),
      .enable      (stage_enable && run || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[s])
    );
  end

  // operands
  logic [19:0]          x0;
  logic [19:0]          y0;
  logic                 negate0;
  logic [2:0]           weight0;
  logic                 first0;
  logic [TAG_WIDTH-1:0] tag0;

  always_ff @(posedge stage_clk[0]) begin
    x0      <= issue_x;
    y0      <= issue_y;
    negate0 <= issue_negate;
    weight0 <= issue_weight;
    first0  <= issue_first;
    tag0    <= issue_tag;
  end

  // radix-4 Booth rows; the product is negated by negating every digit
  logic [20:0] y_padded;
  logic [39:0] rows [11];
  logic [39:0] negative_bits;

  assign y_padded = {y0, 1'b0};

  always_comb begin
    negative_bits = '0;
    for (int j = 0; j < 10; j++) begin
      logic        one;
      logic        two;
      logic        negative;
      logic [20:0] magnitude;
      logic [20:0] row;
      one       = y_padded[2 * j + 1] ^ y_padded[2 * j];
      two       = (y_padded[2 * j + 2] & !y_padded[2 * j + 1] & !y_padded[2 * j])
                | (!y_padded[2 * j + 2] & y_padded[2 * j + 1] & y_padded[2 * j]);
      negative  = y_padded[2 * j + 2] ^ negate0;
      magnitude = one ? {x0[19], x0} : (two ? {x0, 1'b0} : 21'd0);
      row       = magnitude ^ {21{negative}};
      rows[j]   = 40'({!row[20], row[19:0]}) << (2 * j);
      negative_bits[2 * j] = negative;
    end
    rows[10] = ROW_CONSTANT | negative_bits;
  end

  // carry-save tree, eleven rows to two
  logic [79:0] level1 [3];
  logic [79:0] level2 [2];
  logic [79:0] level3 [2];
  logic [79:0] level4;
  logic [79:0] level5;

  always_comb begin
    level1[0] = compress(rows[0], rows[1], rows[2]);
    level1[1] = compress(rows[3], rows[4], rows[5]);
    level1[2] = compress(rows[6], rows[7], rows[8]);
    level2[0] = compress(level1[0][39:0], level1[0][79:40], level1[1][39:0]);
    level2[1] = compress(level1[1][79:40], level1[2][39:0], level1[2][79:40]);
    level3[0] = compress(level2[0][39:0], level2[0][79:40], level2[1][39:0]);
    level3[1] = compress(level2[1][79:40], rows[9], rows[10]);
    level4    = compress(level3[0][39:0], level3[0][79:40], level3[1][39:0]);
    level5    = compress(level4[39:0], level4[79:40], level3[1][79:40]);
  end

  // the low 18 bits are added here, for the carry into bit 18 and the tie
  logic [18:0] low_sum;

  assign low_sum = {1'b0, level5[17:0]} + {1'b0, level5[57:40]};

  logic [21:0]          sum1;
  logic [21:0]          carry1;
  logic                 carry_in1;
  logic                 tie1;
  logic [2:0]           weight1;
  logic                 first1;
  logic [TAG_WIDTH-1:0] tag1;

  always_ff @(posedge stage_clk[1]) begin
    sum1      <= level5[39:18];
    carry1    <= level5[79:58];
    carry_in1 <= low_sum[18];
    tie1      <= low_sum[17:0] == 18'd0;
    weight1   <= weight0;
    first1    <= first0;
    tag1      <= tag0;
  end

  // rounded product; a tie clears the lowest bit, which gives the even neighbour
  logic [21:0] product;

  assign product = sum1 + carry1 + {21'd0, carry_in1};

  logic [21:0]          product2;
  logic [2:0]           weight2;
  logic                 first2;
  logic [TAG_WIDTH-1:0] tag2;

  always_ff @(posedge stage_clk[2]) begin
    product2 <= {product[21:1], product[0] & !tie1};
    weight2  <= weight1;
    first2   <= first1;
    tag2     <= tag1;
  end

  // weight and accumulate
  logic [26:0] term;
  logic [26:0] high_term;
  logic [26:0] low_term;

  assign term = {{5{product2[21]}}, product2};

  always_comb begin
    case (weight2)
      WEIGHT_20: begin
        high_term = term << 4;
        low_term  = term << 2;
      end
      WEIGHT_8: begin
        high_term = term << 3;
        low_term  = '0;
      end
      WEIGHT_12: begin
        high_term = term << 3;
        low_term  = term << 2;
      end
      WEIGHT_2: begin
        high_term = term << 1;
        low_term  = '0;
      end
      WEIGHT_18: begin
        high_term = term << 4;
        low_term  = term << 1;
      end
      WEIGHT_1: begin
        high_term = term;
        low_term  = '0;
      end
      default: begin
        high_term = '0;
        low_term  = '0;
      end
    endcase
  end

  always_ff @(posedge stage_clk[3]) begin
    acc     <= (first2 ? 27'd0 : acc) + high_term + low_term;
    acc_tag <= tag2;
  end

  assign acc_valid = stage_valid[3];

endmodule
