module ciu_flop_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             write,
  input  logic [WIDTH-1:0] write_data,
  input  logic             read,
  output logic             valid,
  output logic             full,
  output logic [WIDTH-1:0] read_data
);

  localparam int POINTER_WIDTH = $clog2(DEPTH);
  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);
  localparam logic [POINTER_WIDTH-1:0] LAST = POINTER_WIDTH'(DEPTH - 1);
  localparam logic [COUNT_WIDTH-1:0] FULL_COUNT = COUNT_WIDTH'(DEPTH);

  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [COUNT_WIDTH-1:0]   count;
  logic [COUNT_WIDTH-1:0]   count_next;
  logic [WIDTH-1:0]         stored [DEPTH];

  // occupancy
  always_comb begin
    count_next = count;
    if (write && !read) begin
      count_next = count + 1'b1;
    end
    if (read && !write) begin
      count_next = count - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      valid <= 1'b0;
      full <= 1'b0;
    end else begin
      if (write) begin
        write_pointer <= (write_pointer == LAST) ? '0 : write_pointer + 1'b1;
      end
      if (read) begin
        read_pointer <= (read_pointer == LAST) ? '0 : read_pointer + 1'b1;
      end
      count <= count_next;
      valid <= count_next != '0;
      full <= count_next == FULL_COUNT;
    end
  end

  // storage, one clock gate per entry
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] word;

    ciu_clock_gate u_gate (
      .clk         (clk),
      .enable      ((write && write_pointer == POINTER_WIDTH'(i)) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= write_data;
    end

    assign stored[i] = word;
  end

  assign read_data = stored[read_pointer];

  // overflow and underflow
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(write && full && !read)) else $error("write to a full FIFO");
      assert (!(read && !valid)) else $error("read from an empty FIFO");
    end
  end

endmodule
