// Register port master
module ifs_reg_master
  import ifs_tb_pkg::*;
(
  input  logic        reg_clk,
  output logic        reg_req,
  output logic        reg_we,
  output logic [7:0]  reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata
);

  // Times of the last access, for the figures
  realtime request_time;
  realtime ack_time;
  bit busy;
  bit ack_previous;
  bit req_previous;
  bit watch;
  int timeout_cycles;

  initial begin
    reg_req = 0;
    reg_we = 0;
    reg_addr = '0;
    reg_wdata = '0;
    request_time = 0;
    ack_time = 0;
    busy = 0;
    ack_previous = 0;
    req_previous = 0;
    watch = 0;
    timeout_cycles = 2000;
  end

  // Check that reg_ack only answers a request
  always @(posedge reg_clk) begin
    if (watch && reg_ack && !ack_previous && !req_previous) begin
      bench_fail("reg_ack rose with no request");
    end
    ack_previous = reg_ack;
    req_previous = reg_req;
  end

  // Access request, served by one thread
  bit pending;
  bit operation_write;
  logic [7:0] operation_address;
  logic [31:0] operation_data;
  logic [31:0] operation_result;

  initial begin
    pending = 0;
    operation_write = 0;
    operation_address = '0;
    operation_data = '0;
    operation_result = '0;
  end

  // Drive on the falling edge, away from the unit's sampling edge
  initial begin
    int waited;
    int events;
    forever begin
      wait (pending);
      busy = 1;
      @(negedge reg_clk);
      waited = 0;
      while (reg_ack) begin
        @(negedge reg_clk);
        waited++;
        if (waited > timeout_cycles) begin
          bench_fail($sformatf("reg_ack stuck high before an access to %02x", operation_address));
        end
      end
      reg_we = operation_write;
      reg_addr = operation_address;
      reg_wdata = operation_data;
      reg_req = 1;
      request_time = $realtime;
      events = reset_events;
      waited = 0;
      do begin
        @(negedge reg_clk);
        waited++;
        if (waited > timeout_cycles) begin
          bench_fail($sformatf("no reg_ack for the access to %02x", operation_address));
        end
      end while (!reg_ack);
      ack_time = $realtime;
      if (waited > 8 && events == reset_events && checking) begin
        bench_fail($sformatf("reg_ack came %0d reg_clk cycles after the request to %02x", waited, operation_address));
      end
      operation_result = reg_rdata;
      if (!operation_write && operation_address == REG_STATE) begin
        check_state_word(operation_result);
      end
      reg_req = 0;
      waited = 0;
      do begin
        @(negedge reg_clk);
        waited++;
        if (waited > timeout_cycles) begin
          bench_fail($sformatf("reg_ack never fell after the access to %02x", operation_address));
        end
      end while (reg_ack);
      reg_we = 0;
      busy = 0;
      pending = 0;
    end
  end

  task automatic access(input bit write, input logic [7:0] address, input logic [31:0] data, output logic [31:0] read_data);
    wait (!pending);
    operation_write = write;
    operation_address = address;
    operation_data = data;
    pending = 1;
    wait (!pending);
    read_data = operation_result;
  endtask

  task automatic write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] unused;
    access(1, address, data, unused);
  endtask

  task automatic read(input logic [7:0] address, output logic [31:0] data);
    access(0, address, '0, data);
  endtask

endmodule
