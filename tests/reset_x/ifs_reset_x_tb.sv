// Reset X bench

`timescale 1ns/1ps

module ifs_reset_x_tb;

  localparam int ClkResetCycles  = 1030;
  localparam int RegResetPeriods = 8;
  localparam int Controls        = 39;
  localparam int Data            = 10;
  localparam int Phases          = 3;

  // Clocks
  logic clk = 1'b0;
  logic reg_clk = 1'b0;

  always #0.5 clk = !clk;
  always #5 reg_clk = !reg_clk;

  // Inputs, all known from time zero
  logic         rst_n = 1'b0;
  logic         por_n = 1'b0;
  logic         reg_rst_n = 1'b0;
  logic         reg_req = 1'b0;
  logic         reg_we = 1'b0;
  logic [7:0]   reg_addr = 8'd0;
  logic [31:0]  reg_wdata = 32'd0;
  logic [31:0]  cycle = 32'd0;
  logic [3:0]   hold_ack = 4'd0;
  logic [3:0]   txn_issue = 4'd0;
  logic [3:0]   txn_done = 4'd0;
  logic [5:0]   txn_id = 6'd0;

  // Outputs
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic [31:0]  scan_out;
  logic         fab_req_valid;
  logic [39:0]  fab_req_addr;
  logic [3:0]   c0_clamp;
  logic         c0_lost, c0_reset, c0_spill_start, c0_spill_ready, c0_fill_start, c0_fill_valid;
  logic         c0_test_shift, c0_test_capture;
  logic [255:0] c0_fill_data;
  logic [31:0]  c0_test_in;
  logic [3:0]   c1_clamp;
  logic         c1_lost, c1_reset, c1_spill_start, c1_spill_ready, c1_fill_start, c1_fill_valid;
  logic         c1_test_shift, c1_test_capture;
  logic [255:0] c1_fill_data;
  logic [31:0]  c1_test_in;
  logic [3:0]   c2_clamp;
  logic         c2_lost, c2_reset, c2_spill_start, c2_spill_ready, c2_fill_start, c2_fill_valid;
  logic         c2_test_shift, c2_test_capture;
  logic [255:0] c2_fill_data;
  logic [31:0]  c2_test_in;
  logic [3:0]   c3_clamp;
  logic         c3_lost, c3_reset, c3_spill_start, c3_spill_ready, c3_fill_start, c3_fill_valid;
  logic         c3_test_shift, c3_test_capture;
  logic [255:0] c3_fill_data;
  logic [31:0]  c3_test_in;

  ifs u_ifs (
    .clk           (clk),
    .rst_n         (rst_n),
    .por_n         (por_n),
    .reg_clk       (reg_clk),
    .reg_rst_n     (reg_rst_n),
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (32'd0),
    .scan_out      (scan_out),
    .c0_clamp        (c0_clamp),
    .c0_lost         (c0_lost),
    .c0_reset        (c0_reset),
    .c0_hold_ack     (hold_ack[0]),
    .c0_txn_issue    (txn_issue[0]),
    .c0_txn_issue_id (txn_id),
    .c0_txn_done     (txn_done[0]),
    .c0_txn_done_id  (txn_id),
    .c0_spill_start  (c0_spill_start),
    .c0_spill_valid  (1'b1),
    .c0_spill_ready  (c0_spill_ready),
    .c0_spill_data   ({8{cycle}}),
    .c0_fill_start   (c0_fill_start),
    .c0_fill_req     (c0_fill_start),
    .c0_fill_valid   (c0_fill_valid),
    .c0_fill_data    (c0_fill_data),
    .c0_test_shift   (c0_test_shift),
    .c0_test_capture (c0_test_capture),
    .c0_test_in      (c0_test_in),
    .c0_test_out     (cycle),
    .c1_clamp        (c1_clamp),
    .c1_lost         (c1_lost),
    .c1_reset        (c1_reset),
    .c1_hold_ack     (hold_ack[1]),
    .c1_txn_issue    (txn_issue[1]),
    .c1_txn_issue_id (txn_id),
    .c1_txn_done     (txn_done[1]),
    .c1_txn_done_id  (txn_id),
    .c1_spill_start  (c1_spill_start),
    .c1_spill_valid  (1'b1),
    .c1_spill_ready  (c1_spill_ready),
    .c1_spill_data   ({8{cycle}}),
    .c1_fill_start   (c1_fill_start),
    .c1_fill_req     (c1_fill_start),
    .c1_fill_valid   (c1_fill_valid),
    .c1_fill_data    (c1_fill_data),
    .c1_test_shift   (c1_test_shift),
    .c1_test_capture (c1_test_capture),
    .c1_test_in      (c1_test_in),
    .c1_test_out     (cycle),
    .c2_clamp        (c2_clamp),
    .c2_lost         (c2_lost),
    .c2_reset        (c2_reset),
    .c2_hold_ack     (hold_ack[2]),
    .c2_txn_issue    (txn_issue[2]),
    .c2_txn_issue_id (txn_id),
    .c2_txn_done     (txn_done[2]),
    .c2_txn_done_id  (txn_id),
    .c2_spill_start  (c2_spill_start),
    .c2_spill_valid  (1'b1),
    .c2_spill_ready  (c2_spill_ready),
    .c2_spill_data   ({8{cycle}}),
    .c2_fill_start   (c2_fill_start),
    .c2_fill_req     (c2_fill_start),
    .c2_fill_valid   (c2_fill_valid),
    .c2_fill_data    (c2_fill_data),
    .c2_test_shift   (c2_test_shift),
    .c2_test_capture (c2_test_capture),
    .c2_test_in      (c2_test_in),
    .c2_test_out     (cycle),
    .c3_clamp        (c3_clamp),
    .c3_lost         (c3_lost),
    .c3_reset        (c3_reset),
    .c3_hold_ack     (hold_ack[3]),
    .c3_txn_issue    (txn_issue[3]),
    .c3_txn_issue_id (txn_id),
    .c3_txn_done     (txn_done[3]),
    .c3_txn_done_id  (txn_id),
    .c3_spill_start  (c3_spill_start),
    .c3_spill_valid  (1'b1),
    .c3_spill_ready  (c3_spill_ready),
    .c3_spill_data   ({8{cycle}}),
    .c3_fill_start   (c3_fill_start),
    .c3_fill_req     (c3_fill_start),
    .c3_fill_valid   (c3_fill_valid),
    .c3_fill_data    (c3_fill_data),
    .c3_test_shift   (c3_test_shift),
    .c3_test_capture (c3_test_capture),
    .c3_test_in      (c3_test_in),
    .c3_test_out     (cycle),
    .fab_req_valid (fab_req_valid),
    .fab_req_ready (1'b1),
    .fab_req_addr  (fab_req_addr),
    .fab_rsp_valid (1'b0),
    .fab_rsp_err   (1'b0),
    .fab_rsp_data  (128'd0)
  );

  // Core and fabric activity
  // Cores 1 to 3 issue an ID and complete it in the next cycle; core 0 stays drained for its service.
  always @(posedge clk) begin
    cycle <= cycle + 32'd1;
    txn_issue <= {{3{!cycle[0]}}, 1'b0};
    txn_done <= {{3{cycle[0]}}, 1'b0};
    txn_id <= cycle[6:1];
    hold_ack <= {c3_clamp[1], c2_clamp[1], c1_clamp[1], c0_clamp[1]};
  end

  // Unknown-cycle counts by phase
  int          phase = 0;
  logic        check_clk = 1'b0;
  logic        check_reg = 1'b0;
  int          control_bad [Phases][Controls];
  realtime     control_first [Phases][Controls];
  int          data_bad [Phases][Data];
  string       control_name [Controls];
  string       data_name [Data];
  int          failures = 0;

  task automatic sample_control(input int index, input string name, input logic parity);
    control_name[index] = name;
    if (parity === 1'bx && (name == "reg_ack" ? check_reg : check_clk)) begin
      if (control_bad[phase][index] == 0) begin
        control_first[phase][index] = $realtime;
      end
      control_bad[phase][index]++;
    end
  endtask

  task automatic sample_data(input int index, input string name, input logic parity);
    data_name[index] = name;
    if (parity === 1'bx && (name == "reg_rdata" ? check_reg : check_clk)) begin
      data_bad[phase][index]++;
    end
  endtask

  // Sample every output in the middle of each clk cycle
  always @(negedge clk) begin
      sample_control(0, "c0_clamp", ^c0_clamp);
      sample_control(1, "c0_lost", ^c0_lost);
      sample_control(2, "c0_reset", ^c0_reset);
      sample_control(3, "c0_spill_start", ^c0_spill_start);
      sample_control(4, "c0_spill_ready", ^c0_spill_ready);
      sample_control(5, "c0_fill_start", ^c0_fill_start);
      sample_control(6, "c0_fill_valid", ^c0_fill_valid);
      sample_control(7, "c0_test_shift", ^c0_test_shift);
      sample_control(8, "c0_test_capture", ^c0_test_capture);
      sample_control(9, "c1_clamp", ^c1_clamp);
      sample_control(10, "c1_lost", ^c1_lost);
      sample_control(11, "c1_reset", ^c1_reset);
      sample_control(12, "c1_spill_start", ^c1_spill_start);
      sample_control(13, "c1_spill_ready", ^c1_spill_ready);
      sample_control(14, "c1_fill_start", ^c1_fill_start);
      sample_control(15, "c1_fill_valid", ^c1_fill_valid);
      sample_control(16, "c1_test_shift", ^c1_test_shift);
      sample_control(17, "c1_test_capture", ^c1_test_capture);
      sample_control(18, "c2_clamp", ^c2_clamp);
      sample_control(19, "c2_lost", ^c2_lost);
      sample_control(20, "c2_reset", ^c2_reset);
      sample_control(21, "c2_spill_start", ^c2_spill_start);
      sample_control(22, "c2_spill_ready", ^c2_spill_ready);
      sample_control(23, "c2_fill_start", ^c2_fill_start);
      sample_control(24, "c2_fill_valid", ^c2_fill_valid);
      sample_control(25, "c2_test_shift", ^c2_test_shift);
      sample_control(26, "c2_test_capture", ^c2_test_capture);
      sample_control(27, "c3_clamp", ^c3_clamp);
      sample_control(28, "c3_lost", ^c3_lost);
      sample_control(29, "c3_reset", ^c3_reset);
      sample_control(30, "c3_spill_start", ^c3_spill_start);
      sample_control(31, "c3_spill_ready", ^c3_spill_ready);
      sample_control(32, "c3_fill_start", ^c3_fill_start);
      sample_control(33, "c3_fill_valid", ^c3_fill_valid);
      sample_control(34, "c3_test_shift", ^c3_test_shift);
      sample_control(35, "c3_test_capture", ^c3_test_capture);
      sample_control(36, "fab_req_valid", ^fab_req_valid);
      sample_control(37, "reg_ack", ^reg_ack);
      sample_control(38, "scan_out", ^scan_out);
      sample_data(0, "c0_fill_data", ^c0_fill_data);
      sample_data(1, "c1_fill_data", ^c1_fill_data);
      sample_data(2, "c2_fill_data", ^c2_fill_data);
      sample_data(3, "c3_fill_data", ^c3_fill_data);
      sample_data(4, "c0_test_in", ^c0_test_in);
      sample_data(5, "c1_test_in", ^c1_test_in);
      sample_data(6, "c2_test_in", ^c2_test_in);
      sample_data(7, "c3_test_in", ^c3_test_in);
      sample_data(8, "fab_req_addr", ^fab_req_addr);
      sample_data(9, "reg_rdata", ^reg_rdata);
  end

  // Four-phase register access
  logic [31:0] read_data;
  logic        access_done;
  realtime     acked_at;
  realtime     released_at;

  task automatic register_access(input logic write, input logic [7:0] address, input logic [31:0] value);
    int waited;
    access_done = 1'b0;
    reg_req <= 1'b1;
    reg_we <= write;
    reg_addr <= address;
    reg_wdata <= value;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < 400);
    read_data = reg_rdata;
    acked_at = $realtime;
    reg_req <= 1'b0;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b0 && waited < 400);
    access_done = (waited < 400);
  endtask

  task automatic report(input string what, input logic ok);
    if (ok) begin
      $display("PASS %s", what);
    end else begin
      $display("FAIL %s", what);
      failures++;
    end
  endtask

  string phase_name [Phases] = '{"power-on", "rst_n alone", "reg_rst_n alone"};
  int    waited;
  logic  spilling;
  logic  in_flight;

  initial begin
    // Power-on reset, every reset at its minimum length
    // Outputs are checked from 16 clk cycles and 4 reg_clk periods on, once the synchronized resets have acted.
    $display("reset-x: por_n, rst_n and reg_rst_n low");
    fork
      begin
        repeat (16) @(posedge clk);
        check_clk = 1'b1;
      end
      begin
        repeat (4) @(posedge reg_clk);
        check_reg = 1'b1;
        repeat (RegResetPeriods - 4) @(posedge reg_clk);
        reg_rst_n <= 1'b1;
      end
    join
    wait (cycle >= ClkResetCycles);
    @(posedge clk);
    por_n <= 1'b1;
    rst_n <= 1'b1;
    $display("reset-x: released at %0t ps", $time);
    repeat (20) @(posedge clk);

    // Start a service of core 0
    @(posedge reg_clk);
    register_access(1'b0, 8'h00, 32'd0);
    $display("reset-x: ID reads %h", read_data);
    register_access(1'b1, 8'h10, 32'h5a5a_0f0f);
    register_access(1'b1, 8'h01, 32'h0000_0001);
    waited = 0;
    while (c0_spill_start !== 1'b1 && waited < 5000) begin
      @(posedge clk);
      waited++;
    end
    repeat (200) @(posedge clk);
    spilling = (c0_spill_start === 1'b1);
    report("activity: core 0 spill running when rst_n falls", spilling);

    // Reset the core clock domain alone in mid-spill
    phase = 1;
    rst_n <= 1'b0;
    $display("reset-x: rst_n low at %0t ps", $time);
    repeat (ClkResetCycles) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge reg_clk);
    register_access(1'b0, 8'h02, 32'd0);
    $display("reset-x: rst_n released, STATE reads %h", read_data);
    report("activity: register access after rst_n completes", access_done);
    register_access(1'b1, 8'h01, 32'h0000_0004);
    repeat (200) @(posedge clk);

    // Reset the register clock domain alone as an access is raised
    // The pin falls with the request, so the synchronized reset acts before the access can be acknowledged.
    phase = 2;
    fork
      register_access(1'b0, 8'h0b, 32'd0);
      begin
        reg_rst_n <= 1'b0;
        $display("reset-x: reg_rst_n low at %0t ps with a read raised", $time);
        repeat (RegResetPeriods) @(posedge reg_clk);
        in_flight = (reg_req === 1'b1 && reg_ack === 1'b0);
        reg_rst_n <= 1'b1;
        released_at = $realtime;
      end
    join
    report("activity: register access in flight through reg_rst_n", in_flight);
    report("activity: caught register access acknowledged after reg_rst_n rises",
           access_done && acked_at > released_at);
    register_access(1'b0, 8'h3f, 32'd0);
    $display("reset-x: BRIDGE_STATUS reads %h", read_data);
    repeat (100) @(posedge clk);

    // Report control outputs, then data outputs
    for (int p = 0; p < Phases; p++) begin
      for (int i = 0; i < Controls; i++) begin
        if (control_bad[p][i] == 0) begin
          report($sformatf("control %s after %s", control_name[i], phase_name[p]), 1'b1);
        end else begin
          report($sformatf("control %s after %s: unknown in %0d cycles from %0t ps", control_name[i],
                           phase_name[p], control_bad[p][i], control_first[p][i]), 1'b0);
        end
      end
    end
    for (int p = 0; p < Phases; p++) begin
      for (int i = 0; i < Data; i++) begin
        $display("DATA %s after %s: unknown in %0d cycles", data_name[i], phase_name[p], data_bad[p][i]);
      end
    end
    $display("RESET-X DONE %0d failed", failures);
    $finish;
  end

endmodule
