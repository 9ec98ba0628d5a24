module ciu_regs #(
  parameter int TILES = 12
) (
  input  logic             hclk,
  input  logic             ahb_hresetn,
  input  logic             ahb_hsel,
  input  logic [1:0]       ahb_htrans,
  input  logic             ahb_hwrite,
  input  logic [2:0]       ahb_hsize,
  input  logic [11:0]      ahb_haddr,
  input  logic [31:0]      ahb_hwdata,
  input  logic             ahb_hready,
  output logic             ahb_hreadyout,
  output logic             ahb_hresp,
  output logic [31:0]      ahb_hrdata,
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  output logic [TILES-1:0] tile_enable,
  input  logic [TILES-1:0] enable_pin,
  input  logic [31:0]      tests,
  input  logic [31:0]      records,
  input  logic [31:0]      roots,
  input  logic [31:0]      clusters,
  input  logic [31:0]      invalids,
  input  logic [31:0]      splits
);

  localparam logic [31:0] ID_VALUE = 32'h4349_5501;

  typedef enum logic [1:0] {
    SOURCE_ID,
    SOURCE_ENABLE,
    SOURCE_STATUS,
    SOURCE_COUNTER
  } source_t;

  logic             transfer;
  logic             named;
  logic             writable;
  logic             counter;
  logic [2:0]       index;
  source_t          source_decode;
  logic             refused;
  source_t          source;
  logic [2:0]       counter_index;
  logic             write_pending;
  logic             waiting;
  logic             error_tail;
  logic             request;
  logic             request_seen;
  logic             acknowledge;
  logic             acknowledge_seen;
  logic             compute_reset;
  logic             compute_reset_seen;
  logic [TILES-1:0] enable_register;
  logic [TILES-1:0] pins_seen;
  logic             capture;
  logic [31:0]      read_data;
  logic [31:0]      selected;
  logic [31:0]      snapshot;
  logic             enable_clk;
  logic             read_data_clk;
  logic             snapshot_clk;

  // address phase decode
  assign transfer = ahb_hsel && ahb_htrans[1] && ahb_hready;

  always_comb begin
    named = 1'b1;
    writable = 1'b0;
    counter = 1'b0;
    index = '0;
    source_decode = SOURCE_ID;
    case (ahb_haddr)
      12'h000: begin
        source_decode = SOURCE_ID;
      end
      12'h004: begin
        source_decode = SOURCE_ENABLE;
        writable = 1'b1;
      end
      12'h008: begin
        source_decode = SOURCE_STATUS;
      end
      12'h010, 12'h014, 12'h018, 12'h01C, 12'h020, 12'h024: begin
        source_decode = SOURCE_COUNTER;
        counter = 1'b1;
        index = 3'(ahb_haddr[5:2] - 4'd4);
      end
      default: begin
        named = 1'b0;
      end
    endcase
  end

  assign refused = !named
                || ahb_hsize != 3'd2
                || (ahb_hwrite && !writable)
                || (counter && compute_reset_seen);

  // transfer state
  always_ff @(posedge hclk) begin
    if (!ahb_hresetn) begin
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
      error_tail <= 1'b0;
      waiting <= 1'b0;
      write_pending <= 1'b0;
      request <= 1'b0;
      source <= SOURCE_ID;
      counter_index <= '0;
    end else begin
      write_pending <= 1'b0;
      if (error_tail) begin
        error_tail <= 1'b0;
        ahb_hreadyout <= 1'b1;
      end else if (waiting) begin
        if (compute_reset_seen) begin
          waiting <= 1'b0;
          request <= 1'b0;
          ahb_hresp <= 1'b1;
          error_tail <= 1'b1;
        end else if (request && acknowledge_seen) begin
          waiting <= 1'b0;
          request <= 1'b0;
          ahb_hreadyout <= 1'b1;
        end else if (!request && !acknowledge_seen) begin
          request <= 1'b1;
        end
      end else if (transfer) begin
        source <= source_decode;
        if (refused) begin
          ahb_hreadyout <= 1'b0;
          ahb_hresp <= 1'b1;
          error_tail <= 1'b1;
        end else if (counter) begin
          ahb_hreadyout <= 1'b0;
          ahb_hresp <= 1'b0;
          waiting <= 1'b1;
          counter_index <= index;
        end else begin
          ahb_hreadyout <= 1'b1;
          ahb_hresp <= 1'b0;
          write_pending <= ahb_hwrite;
        end
      end else begin
        ahb_hreadyout <= 1'b1;
        ahb_hresp <= 1'b0;
      end
    end
  end

  // tile enables, written in the data phase
  ciu_clock_gate u_enable_gate (
    .clk         (hclk),
    .enable      (write_pending || !ahb_hresetn),
    .test_enable (scan_en),
    .gated_clk   (enable_clk)
  );

  always_ff @(posedge enable_clk) begin
    if (!ahb_hresetn) begin
      enable_register <= '1;
    end else begin
      enable_register <= ahb_hwdata[TILES-1:0];
    end
  end

  // counter value, taken once the acknowledge is seen
  assign capture = waiting && request && acknowledge_seen;

  ciu_clock_gate u_read_data_gate (
    .clk         (hclk),
    .enable      (capture || !ahb_hresetn),
    .test_enable (scan_en),
    .gated_clk   (read_data_clk)
  );

  always_ff @(posedge read_data_clk) begin
    read_data <= snapshot;
  end

  always_comb begin
    case (source)
      SOURCE_ID: begin
        ahb_hrdata = ID_VALUE;
      end
      SOURCE_ENABLE: begin
        ahb_hrdata = 32'(enable_register);
      end
      SOURCE_STATUS: begin
        ahb_hrdata = {15'd0, compute_reset_seen, 4'd0, pins_seen};
      end
      default: begin
        ahb_hrdata = read_data;
      end
    endcase
  end

  // crossings into the fabric domain
  ciu_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_acknowledge_sync (
    .clk      (hclk),
    .rst_n    (ahb_hresetn),
    .async_in (acknowledge),
    .sync_out (acknowledge_seen)
  );

  ciu_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_compute_reset_sync (
    .clk      (hclk),
    .rst_n    (ahb_hresetn),
    .async_in (compute_reset),
    .sync_out (compute_reset_seen)
  );

  ciu_sync #(
    .WIDTH       (TILES),
    .RESET_VALUE ('1)
  ) u_pin_sync (
    .clk      (hclk),
    .rst_n    (ahb_hresetn),
    .async_in (enable_pin),
    .sync_out (pins_seen)
  );

  // crossings into the compute domain
  ciu_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (request),
    .sync_out (request_seen)
  );

  ciu_sync #(
    .WIDTH       (TILES),
    .RESET_VALUE ('1)
  ) u_enable_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (enable_register),
    .sync_out (tile_enable)
  );

  // compute side of the counter handshake
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
      compute_reset <= 1'b1;
    end else begin
      acknowledge <= request_seen;
      compute_reset <= 1'b0;
    end
  end

  always_comb begin
    case (counter_index)
      3'd0: begin
        selected = tests;
      end
      3'd1: begin
        selected = records;
      end
      3'd2: begin
        selected = roots;
      end
      3'd3: begin
        selected = clusters;
      end
      3'd4: begin
        selected = invalids;
      end
      default: begin
        selected = splits;
      end
    endcase
  end

  // the snapshot keeps its value through a compute reset, so its gate has no reset term
  ciu_clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (request_seen && !acknowledge && rst_n),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    snapshot <= selected;
  end

endmodule
