module ciu_result #(
  parameter int DEPTH = 8,
  localparam int FREE_WIDTH = $clog2(DEPTH + 1),
  localparam int POINTER_WIDTH = $clog2(DEPTH)
) (
  input  logic                       clk,
  input  logic                       free_clk,
  input  logic                       run,
  input  logic                       rst_n,
  input  logic                       scan_en,

  input  logic [1:0]                 write_valid,
  input  logic [1:0][63:0]           write_record,
  output logic [1:0][FREE_WIDTH-1:0] free,

  output logic [1:0]                 done_valid,
  output logic [1:0][2:0]            done_count,
  input  logic [1:0]                 done_pop,

  input  logic [1:0]                 read_pop,
  output logic [1:0][63:0]           read_record
);

  function automatic logic [POINTER_WIDTH-1:0] advance(input logic [POINTER_WIDTH-1:0] pointer);
    if (32'(pointer) == DEPTH - 1) begin
      advance = '0;
    end else begin
      advance = pointer + POINTER_WIDTH'(1);
    end
  endfunction

  for (genvar c = 0; c < 2; c++) begin : g_context
    logic [POINTER_WIDTH-1:0] write_pointer;
    logic [POINTER_WIDTH-1:0] read_pointer;
    logic [FREE_WIDTH-1:0] free_count;
    logic [63:0] record [DEPTH];
    logic [DEPTH-1:0] record_clk;
    logic write_last;

    logic [2:0] test_records;
    logic [2:0] count [DEPTH];
    logic [POINTER_WIDTH-1:0] count_write_pointer;
    logic [POINTER_WIDTH-1:0] count_read_pointer;
    logic [FREE_WIDTH-1:0] count_used;

    assign write_last = write_record[c][43];

    // record entries
    for (genvar i = 0; i < DEPTH; i++) begin : g_record
      ciu_clock_gate u_gate (
        .clk         (free_clk),
        .enable      ((write_valid[c] && 32'(write_pointer) == i) && run || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (record_clk[i])
      );

      logic [63:0] value;

      always_ff @(posedge record_clk[i]) begin
        value <= write_record[c];
      end

      assign record[i] = value;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_pointer <= '0;
        read_pointer <= '0;
        free_count <= FREE_WIDTH'(DEPTH);
      end else begin
        if (write_valid[c]) begin
          write_pointer <= advance(write_pointer);
        end

        if (read_pop[c]) begin
          read_pointer <= advance(read_pointer);
        end

        if (write_valid[c] && !read_pop[c]) begin
          free_count <= free_count - FREE_WIDTH'(1);
        end else if (read_pop[c] && !write_valid[c]) begin
          free_count <= free_count + FREE_WIDTH'(1);
        end
      end
    end

    assign free[c] = free_count;
    assign read_record[c] = record[read_pointer];

    // record count of each finished test
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        test_records <= '0;
        count_write_pointer <= '0;
        count_read_pointer <= '0;
        count_used <= '0;
      end else begin
        if (write_valid[c] && write_last) begin
          test_records <= '0;
          count_write_pointer <= advance(count_write_pointer);
        end else if (write_valid[c]) begin
          test_records <= test_records + 3'd1;
        end

        if (done_pop[c]) begin
          count_read_pointer <= advance(count_read_pointer);
        end

        if (write_valid[c] && write_last && !done_pop[c]) begin
          count_used <= count_used + FREE_WIDTH'(1);
        end else if (done_pop[c] && !(write_valid[c] && write_last)) begin
          count_used <= count_used - FREE_WIDTH'(1);
        end
      end
    end

    always_ff @(posedge clk) begin
      if (write_valid[c] && write_last) begin
        count[count_write_pointer] <= test_records + 3'd1;
      end
    end

    assign done_valid[c] = (count_used != '0);
    assign done_count[c] = count[count_read_pointer];

    // the reset comes through three registers from the top's pin, which start at random, so the checks
    // wait until it has been high at the three edges before
    write_check : assert property (@(posedge clk) disable iff (!rst_n)
      $past(rst_n) && $past(rst_n, 2) && $past(rst_n, 3) && write_valid[c] |-> free_count != '0);
    read_check : assert property (@(posedge clk) disable iff (!rst_n)
      $past(rst_n) && $past(rst_n, 2) && $past(rst_n, 3) && read_pop[c] |-> 32'(free_count) != DEPTH);
    done_check : assert property (@(posedge clk) disable iff (!rst_n)
      $past(rst_n) && $past(rst_n, 2) && $past(rst_n, 3) && done_pop[c] |-> count_used != '0);
  end

endmodule
