`timescale 1ns / 1ps

module ciu_ahb_master (
  input  logic        hclk,
  output logic        hresetn,
  output logic        hsel,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [11:0] haddr,
  output logic [31:0] hwdata,
  output logic        hready,
  input  logic        hreadyout,
  input  logic        hresp,
  input  logic [31:0] hrdata
);

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] BUSY = 2'd1;
  localparam logic [1:0] NONSEQ = 2'd2;

  localparam int OKAY = 0;
  localparam int ERROR = 1;
  localparam int ABORTED = 2;

  typedef struct {
    logic        sel;
    logic [1:0]  trans;
    logic        write;
    logic [2:0]  size;
    logic [11:0] addr;
    logic [31:0] wdata;
  } request_t;

  // request list written by the tasks, results written by the engine
  request_t requests[$];
  int       result_resp[$];
  logic [31:0] result_data[$];
  int       result_waits[$];
  int   result_start[$];
  int       done_count;

  int       reset_left;
  bit       junk_in_reset;
  int       other_ready_pct;
  int       wait_limit;
  int       errors;
  int       cycle;

  // engine state
  int       next_request;
  bit       address_valid;
  request_t address_phase;
  int       address_id;
  bit       data_valid;
  request_t data_phase;
  int       data_id;
  int       data_waits;
  bit       data_error_first;
  bit       reset_sampled;
  bit       stall_reported;
  bit       need_address;
  logic     other_ready;
  logic     data_ours;

  assign hready = data_ours ? hreadyout : other_ready;

  initial begin
    done_count = 0;
    reset_left = 3;
    junk_in_reset = 1'b0;
    other_ready_pct = 50;
    wait_limit = 17;
    errors = 0;
    cycle = 0;
    next_request = 0;
    address_valid = 1'b0;
    address_id = 0;
    data_valid = 1'b0;
    data_id = 0;
    data_waits = 0;
    data_error_first = 1'b0;
    reset_sampled = 1'b0;
    stall_reported = 1'b0;
    need_address = 1'b1;
    other_ready = 1'b1;
    data_ours = 1'b0;
    hresetn = 1'b0;
    hsel = 1'b0;
    htrans = IDLE;
    hwrite = 1'b0;
    hsize = 3'd2;
    haddr = '0;
    hwdata = '0;
  end

  function automatic void fail(input string message);
    errors = errors + 1;
    if (errors <= 30) begin
      $display("ERROR ahb cycle %0d t=%0t: %s", cycle, $realtime, message);
    end
  endfunction

  function automatic void finish(input int id, input int resp, input logic [31:0] data, input int waits);
    result_resp[id] = resp;
    result_data[id] = data;
    result_waits[id] = waits;
    done_count = id + 1;
  endfunction

  // sample at the rising edge
  always @(posedge hclk) begin
    logic bus_ready;
    cycle = cycle + 1;
    if (!hresetn) begin
      if (reset_sampled && (hreadyout !== 1'b1 || hresp !== 1'b0)) begin
        fail($sformatf("hreadyout %b hresp %b while the register block is in reset", hreadyout, hresp));
      end
      if (data_valid) begin
        finish(data_id, ABORTED, '0, data_waits);
      end
      if (address_valid) begin
        finish(address_id, ABORTED, '0, 0);
      end
      data_valid = 1'b0;
      address_valid = 1'b0;
      need_address = 1'b1;
      reset_sampled = 1'b1;
    end else begin
      if (reset_sampled && (hreadyout !== 1'b1 || hresp !== 1'b0)) begin
        fail($sformatf("hreadyout %b hresp %b in the first cycle after reset", hreadyout, hresp));
      end
      reset_sampled = 1'b0;
      bus_ready = 1'b1;

      // data phase
      if (data_valid && data_phase.sel) begin
        bus_ready = hreadyout;
        if (data_phase.trans == IDLE || data_phase.trans == BUSY) begin
          if (hreadyout !== 1'b1 || hresp !== 1'b0) begin
            fail($sformatf("IDLE or BUSY transfer to 0x%03h got hreadyout %b hresp %b", data_phase.addr, hreadyout, hresp));
          end
          finish(data_id, OKAY, hrdata, 0);
          data_valid = 1'b0;
          bus_ready = 1'b1;
        end else if (hreadyout === 1'b0) begin
          if (hresp === 1'b1) begin
            if (data_error_first) begin
              fail($sformatf("ERROR response to 0x%03h held low for more than one cycle", data_phase.addr));
            end
            data_error_first = 1'b1;
          end else if (data_error_first) begin
            fail($sformatf("ERROR response to 0x%03h dropped hresp before its second cycle", data_phase.addr));
          end
          data_waits = data_waits + 1;
          if (data_waits > wait_limit && !stall_reported) begin
            fail($sformatf("transfer to 0x%03h held in wait states for more than %0d cycles", data_phase.addr, wait_limit));
            stall_reported = 1'b1;
          end
        end else begin
          if (data_error_first) begin
            if (hresp !== 1'b1) begin
              fail($sformatf("ERROR response to 0x%03h ended with hresp %b", data_phase.addr, hresp));
            end
            finish(data_id, ERROR, hrdata, data_waits);
          end else begin
            if (hresp !== 1'b0) begin
              fail($sformatf("single-cycle ERROR response to 0x%03h", data_phase.addr));
              finish(data_id, ERROR, hrdata, data_waits);
            end else begin
              finish(data_id, OKAY, hrdata, data_waits);
            end
          end
          data_valid = 1'b0;
        end
      end else if (data_valid) begin
        bus_ready = other_ready;
        if (other_ready) begin
          finish(data_id, OKAY, '0, data_waits);
          data_valid = 1'b0;
        end else begin
          data_waits = data_waits + 1;
        end
      end

      // address phase
      if (bus_ready) begin
        if (address_valid) begin
          data_valid = 1'b1;
          data_phase = address_phase;
          data_id = address_id;
          data_waits = 0;
          data_error_first = 1'b0;
          stall_reported = 1'b0;
          result_start[address_id] = cycle;
        end
        address_valid = 1'b0;
        need_address = 1'b1;
      end
    end
  end

  // drive after the falling edge
  always @(negedge hclk) begin
    if (reset_left > 0) begin
      reset_left = reset_left - 1;
      hresetn = 1'b0;
      data_ours = 1'b0;
      if (junk_in_reset) begin
        hsel = 1'($urandom);
        htrans = 2'($urandom);
        hwrite = 1'($urandom);
        hsize = 3'($urandom);
        haddr = 12'($urandom_range(0, 63)) << 2;
        hwdata = $urandom;
        other_ready = 1'($urandom);
      end else begin
        hsel = 1'b0;
        htrans = IDLE;
        other_ready = 1'b1;
      end
    end else begin
      hresetn = 1'b1;
      if (need_address) begin
        need_address = 1'b0;
        if (next_request < requests.size()) begin
          address_valid = 1'b1;
          address_phase = requests[next_request];
          address_id = next_request;
          next_request = next_request + 1;
        end
      end
      if (address_valid) begin
        hsel = address_phase.sel;
        htrans = address_phase.trans;
        hwrite = address_phase.write;
        hsize = address_phase.size;
        haddr = address_phase.addr;
      end else begin
        hsel = 1'($urandom);
        htrans = IDLE;
        hwrite = 1'($urandom);
        hsize = 3'($urandom);
        haddr = 12'($urandom);
      end
      if (data_valid) begin
        hwdata = data_phase.write ? data_phase.wdata : $urandom;
        data_ours = data_phase.sel;
        if (!data_phase.sel) begin
          other_ready = ($urandom_range(0, 99) < other_ready_pct);
        end else begin
          other_ready = 1'b1;
        end
      end else begin
        hwdata = $urandom;
        data_ours = 1'b0;
        other_ready = 1'b1;
      end
    end
  end

  // queue a transfer and return its number
  function automatic int post(input logic sel, input logic [1:0] trans, input logic write, input logic [2:0] size,
                              input logic [11:0] addr, input logic [31:0] wdata);
    request_t request;
    request.sel = sel;
    request.trans = trans;
    request.write = write;
    request.size = size;
    request.addr = addr;
    request.wdata = wdata;
    requests.push_back(request);
    result_resp.push_back(-1);
    result_data.push_back('0);
    result_waits.push_back(0);
    result_start.push_back(0);
    return requests.size() - 1;
  endfunction

  task automatic wait_done(input int id);
    wait (done_count > id);
  endtask

  task automatic access(input logic sel, input logic [1:0] trans, input logic write, input logic [2:0] size,
                        input logic [11:0] addr, input logic [31:0] wdata,
                        output int resp, output logic [31:0] rdata, output int waits);
    int id;
    id = post(sel, trans, write, size, addr, wdata);
    wait_done(id);
    resp = result_resp[id];
    rdata = result_data[id];
    waits = result_waits[id];
  endtask

  task automatic read(input logic [11:0] addr, output int resp, output logic [31:0] rdata, output int waits);
    access(1'b1, NONSEQ, 1'b0, 3'd2, addr, '0, resp, rdata, waits);
  endtask

  task automatic write(input logic [11:0] addr, input logic [31:0] wdata, output int resp, output int waits);
    logic [31:0] unused;
    access(1'b1, NONSEQ, 1'b1, 3'd2, addr, wdata, resp, unused, waits);
  endtask

  // hresetn low for the given number of rising edges, starting at the next falling edge
  task automatic reset(input int cycles);
    @(posedge hclk);
    reset_left = cycles;
  endtask

  task automatic wait_idle();
    wait (done_count == requests.size());
  endtask

endmodule
