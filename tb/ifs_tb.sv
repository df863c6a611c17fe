// Neenah-IFS testbench
module ifs_tb;
  import ifs_tb_pkg::*;

  // Clocks, resets and scan
  logic clk;
  logic reg_clk;
  logic rst_n;
  logic por_n;
  logic reg_rst_n;
  logic scan_en;
  logic scan_mode;
  logic [31:0] scan_in;
  logic [31:0] scan_out;

  // Register port
  logic reg_req;
  logic reg_we;
  logic [7:0] reg_addr;
  logic [31:0] reg_wdata;
  logic reg_ack;
  logic [31:0] reg_rdata;

  // Core ports
  logic [3:0] clamp [4];
  logic lost [4];
  logic core_reset [4];
  logic hold_ack [4];
  logic txn_issue [4];
  logic [5:0] txn_issue_id [4];
  logic txn_done [4];
  logic [5:0] txn_done_id [4];
  logic spill_start [4];
  logic spill_valid [4];
  logic [255:0] spill_data [4];
  logic spill_ready [4];
  logic fill_start [4];
  logic fill_req [4];
  logic fill_valid [4];
  logic [255:0] fill_data [4];
  logic test_shift [4];
  logic test_capture [4];
  logic [31:0] test_in [4];
  logic [31:0] test_out [4];

  // Fabric port
  logic fab_req_valid;
  logic fab_req_ready;
  logic [39:0] fab_req_addr;
  logic fab_rsp_valid;
  logic fab_rsp_err;
  logic [127:0] fab_rsp_data;

  ifs dut (
    .clk(clk),
    .rst_n(rst_n),
    .por_n(por_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .c0_clamp(clamp[0]),
    .c0_lost(lost[0]),
    .c0_reset(core_reset[0]),
    .c0_hold_ack(hold_ack[0]),
    .c0_txn_issue(txn_issue[0]),
    .c0_txn_issue_id(txn_issue_id[0]),
    .c0_txn_done(txn_done[0]),
    .c0_txn_done_id(txn_done_id[0]),
    .c0_spill_start(spill_start[0]),
    .c0_spill_valid(spill_valid[0]),
    .c0_spill_data(spill_data[0]),
    .c0_spill_ready(spill_ready[0]),
    .c0_fill_start(fill_start[0]),
    .c0_fill_req(fill_req[0]),
    .c0_fill_valid(fill_valid[0]),
    .c0_fill_data(fill_data[0]),
    .c0_test_shift(test_shift[0]),
    .c0_test_capture(test_capture[0]),
    .c0_test_in(test_in[0]),
    .c0_test_out(test_out[0]),
    .c1_clamp(clamp[1]),
    .c1_lost(lost[1]),
    .c1_reset(core_reset[1]),
    .c1_hold_ack(hold_ack[1]),
    .c1_txn_issue(txn_issue[1]),
    .c1_txn_issue_id(txn_issue_id[1]),
    .c1_txn_done(txn_done[1]),
    .c1_txn_done_id(txn_done_id[1]),
    .c1_spill_start(spill_start[1]),
    .c1_spill_valid(spill_valid[1]),
    .c1_spill_data(spill_data[1]),
    .c1_spill_ready(spill_ready[1]),
    .c1_fill_start(fill_start[1]),
    .c1_fill_req(fill_req[1]),
    .c1_fill_valid(fill_valid[1]),
    .c1_fill_data(fill_data[1]),
    .c1_test_shift(test_shift[1]),
    .c1_test_capture(test_capture[1]),
    .c1_test_in(test_in[1]),
    .c1_test_out(test_out[1]),
    .c2_clamp(clamp[2]),
    .c2_lost(lost[2]),
    .c2_reset(core_reset[2]),
    .c2_hold_ack(hold_ack[2]),
    .c2_txn_issue(txn_issue[2]),
    .c2_txn_issue_id(txn_issue_id[2]),
    .c2_txn_done(txn_done[2]),
    .c2_txn_done_id(txn_done_id[2]),
    .c2_spill_start(spill_start[2]),
    .c2_spill_valid(spill_valid[2]),
    .c2_spill_data(spill_data[2]),
    .c2_spill_ready(spill_ready[2]),
    .c2_fill_start(fill_start[2]),
    .c2_fill_req(fill_req[2]),
    .c2_fill_valid(fill_valid[2]),
    .c2_fill_data(fill_data[2]),
    .c2_test_shift(test_shift[2]),
    .c2_test_capture(test_capture[2]),
    .c2_test_in(test_in[2]),
    .c2_test_out(test_out[2]),
    .c3_clamp(clamp[3]),
    .c3_lost(lost[3]),
    .c3_reset(core_reset[3]),
    .c3_hold_ack(hold_ack[3]),
    .c3_txn_issue(txn_issue[3]),
    .c3_txn_issue_id(txn_issue_id[3]),
    .c3_txn_done(txn_done[3]),
    .c3_txn_done_id(txn_done_id[3]),
    .c3_spill_start(spill_start[3]),
    .c3_spill_valid(spill_valid[3]),
    .c3_spill_data(spill_data[3]),
    .c3_spill_ready(spill_ready[3]),
    .c3_fill_start(fill_start[3]),
    .c3_fill_req(fill_req[3]),
    .c3_fill_valid(fill_valid[3]),
    .c3_fill_data(fill_data[3]),
    .c3_test_shift(test_shift[3]),
    .c3_test_capture(test_capture[3]),
    .c3_test_in(test_in[3]),
    .c3_test_out(test_out[3]),    .fab_req_valid(fab_req_valid),
    .fab_req_ready(fab_req_ready),
    .fab_req_addr(fab_req_addr),
    .fab_rsp_valid(fab_rsp_valid),
    .fab_rsp_err(fab_rsp_err),
    .fab_rsp_data(fab_rsp_data)
  );

  // Core models
  for (genvar k = 0; k < 4; k++) begin : g_core
    ifs_core_model u_model (
      .clk(clk),
      .index(2'(k)),
      .clamp(clamp[k]),
      .lost(lost[k]),
      .core_reset(core_reset[k]),
      .hold_ack(hold_ack[k]),
      .txn_issue(txn_issue[k]),
      .txn_issue_id(txn_issue_id[k]),
      .txn_done(txn_done[k]),
      .txn_done_id(txn_done_id[k]),
      .spill_start(spill_start[k]),
      .spill_valid(spill_valid[k]),
      .spill_data(spill_data[k]),
      .spill_ready(spill_ready[k]),
      .fill_start(fill_start[k]),
      .fill_req(fill_req[k]),
      .fill_valid(fill_valid[k]),
      .fill_data(fill_data[k]),
      .test_shift(test_shift[k]),
      .test_capture(test_capture[k]),
      .test_in(test_in[k]),
      .test_out(test_out[k])
    );
  end

  ifs_fabric_model fabric (
    .clk(clk),
    .req_valid(fab_req_valid),
    .req_ready(fab_req_ready),
    .req_addr(fab_req_addr),
    .rsp_valid(fab_rsp_valid),
    .rsp_err(fab_rsp_err),
    .rsp_data(fab_rsp_data)
  );

  ifs_reg_master master (
    .reg_clk(reg_clk),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata)
  );

  localparam int RESET_CLK = 1;
  localparam int RESET_REG = 2;
  localparam int RESET_POR = 4;

  localparam int OUT_ADMIT = 0;
  localparam int OUT_FENCED = 1;
  localparam int OUT_LOST = 2;
  localparam int OUT_RELEASED = 3;

  localparam logic [31:0] STATUS_DEFINED = 32'h0F03FFFF;

  string test_name;
  int seed;
  real period_ns;
  longint watchdog_cycles;

  // Settings that the register file loses at each clk-domain reset
  logic [39:0] pattern_base;
  logic [31:0] drain_timeout;
  logic [31:0] test_timeout;
  logic [31:0] fabric_timeout;

  int expected_core;

  // Reset monitor state
  int clk_low_count;
  int por_low_count;
  int por_high_count;
  int reg_low_count;
  bit arm_checking;
  bit ack_previous;
  longint release_cycle;
  logic [3:0] snapshot_clamp [4];
  logic snapshot_lost [4];
  bit snapshot_valid;

  initial begin
    clk = 0;
    reg_clk = 0;
    rst_n = 1;
    por_n = 1;
    reg_rst_n = 1;
    scan_en = 0;
    scan_mode = 0;
    scan_in = '0;
    clk_low_count = 0;
    por_low_count = 0;
    por_high_count = 100;
    reg_low_count = 0;
    arm_checking = 0;
    ack_previous = 0;
    release_cycle = 0;
    snapshot_valid = 0;
    checking = 0;
    clk_reset_low = 0;
    clk_reset_acted = 0;
    por_acted = 0;
    clk_reset_count = 0;
    reset_events = 0;
    expected_core = -1;
    cycle = 0;
    pattern_base = 40'h3A_5C00_1200;
    drain_timeout = 4096;
    test_timeout = 32'h00100000;
    fabric_timeout = 2048;
    for (int k = 0; k < 4; k++) begin
      snapshot_clamp[k] = '0;
      snapshot_lost[k] = 0;
      core_status[k] = '{default: 0};
      core_config[k] = '{default: 0};
      for (int i = 0; i < BEATS; i++) begin
        fill_error_mask[k][i] = '0;
      end
    end
    plant_counting = 0;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.0;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    void'($urandom(seed));
  end

  // Generate clocks
  initial begin
    #0.1;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    #(1.337 + 0.1 * real'($urandom % 70));
    forever begin
      #5.0;
      reg_clk = ~reg_clk;
    end
  end

  // Watch outputs while a reset is in effect
  always @(posedge clk) begin
    cycle <= cycle + 1;
    clk_low_count = (!rst_n || !por_n) ? clk_low_count + 1 : 0;
    por_low_count = !por_n ? por_low_count + 1 : 0;
    por_high_count = por_n ? por_high_count + 1 : 0;
    if (clk_low_count == 1) begin
      clk_reset_count++;
    end
    clk_reset_low = clk_low_count > 0;
    clk_reset_acted = clk_low_count >= 4;
    por_acted = !por_n || por_high_count < 4;
    if (arm_checking && por_low_count == 4) begin
      checking = 1;
    end
    if (checking && clk_low_count == 4) begin
      for (int k = 0; k < 4; k++) begin
        snapshot_clamp[k] = clamp[k];
        snapshot_lost[k] = lost[k];
      end
      snapshot_valid = 1;
    end
    if (checking && clk_low_count >= 4) begin
      if (fab_req_valid) begin
        bench_fail("fab_req_valid during the clk-domain reset");
      end
      for (int k = 0; k < 4; k++) begin
        if (spill_start[k] || fill_start[k] || fill_valid[k] || spill_ready[k] || test_shift[k] || test_capture[k] || core_reset[k]) begin
          bench_fail($sformatf("core %0d channel output active during the clk-domain reset", k));
        end
        if (por_low_count >= 4 && (clamp[k] != 4'b0000 || lost[k])) begin
          bench_fail($sformatf("core %0d clamp %04b lost %0b during por_n", k, clamp[k], lost[k]));
        end
        if (por_low_count == 0 && (clamp[k] != snapshot_clamp[k] || lost[k] != snapshot_lost[k])) begin
          bench_fail($sformatf("core %0d clamp changed from %04b to %04b during rst_n", k, snapshot_clamp[k], clamp[k]));
        end
      end
    end
    if (checking && clk_low_count >= 40 && reg_ack && !ack_previous) begin
      bench_fail("reg_ack rose while the clk domain was in reset");
    end
    ack_previous = reg_ack;
    if (checking) begin
      int clamped;
      clamped = 0;
      for (int k = 0; k < 4; k++) begin
        clamped += (clamp[k] != 4'b0000) ? 1 : 0;
      end
      if (clamped > 1) begin
        bench_fail("more than one core clamped");
      end
    end
    if (cycle > watchdog_cycles && watchdog_cycles > 0) begin
      bench_fail($sformatf("watchdog: run %s passed %0d cycles", test_name, watchdog_cycles));
    end
  end

  always @(posedge reg_clk) begin
    reg_low_count = (!reg_rst_n || !por_n) ? reg_low_count + 1 : 0;
    if (checking && reg_low_count >= 4 && reg_ack) begin
      bench_fail("reg_ack high during the reg_clk-domain reset");
    end
  end

  // Basic steps
  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic progress(string message);
    $display("[%0t] %s: %s", $time, test_name, message);
  endtask

  task automatic rd(input logic [7:0] address, output logic [31:0] data);
    master.read(address, data);
  endtask

  task automatic wr(input logic [7:0] address, input logic [31:0] data);
    master.write(address, data);
  endtask

  task automatic do_expect_reg(input logic [7:0] address, input logic [31:0] value, input logic [31:0] mask, input string what);
    logic [31:0] data;
    rd(address, data);
    if (((data ^ value) & mask) != 0) begin
      bench_fail($sformatf("%s: register %02x reads %08x, expected %08x under mask %08x", what, address, data, value, mask));
    end
  endtask


  task automatic do_expect_status(input logic [31:0] value, input logic [31:0] care, input string what);
    do_expect_reg(REG_STATUS, value, care, what);
  endtask

  task automatic clear_status();
    wr(REG_STATUS, 32'hFFFFFFFF);
  endtask

  task automatic do_configure();
    wr(REG_PATTERN_BASE_LO, pattern_base[31:0]);
    wr(REG_PATTERN_BASE_HI, {24'b0, pattern_base[39:32]});
    wr(REG_DRAIN_TIMEOUT, drain_timeout);
    wr(REG_TEST_TIMEOUT, test_timeout);
    wr(REG_FABRIC_TIMEOUT, fabric_timeout);
  endtask

  task automatic load_patterns(int patterns, int words_per_pattern);
    build_pattern_set(patterns, words_per_pattern);
    fabric.load_pattern_set(pattern_base);
  endtask

  function automatic int reset_length(int kind);
    int length;
    length = 0;
    if ((kind & (RESET_CLK | RESET_POR)) != 0) begin
      length = 1030;
    end
    if ((kind & (RESET_REG | RESET_POR)) != 0) begin
      int reg_cycles;
      reg_cycles = int'(80.0 / period_ns + 0.999);
      if (reg_cycles > length) begin
        length = reg_cycles;
      end
    end
    return length;
  endfunction

  // Change asynchronous reset pins a quarter period after the clk edge
  task automatic pulse_reset(int kind, int length);
    @(posedge clk);
    #(period_ns / 4.0);
    reset_events++;
    if ((kind & RESET_CLK) != 0) begin
      rst_n = 0;
    end
    if ((kind & RESET_REG) != 0) begin
      reg_rst_n = 0;
    end
    if ((kind & RESET_POR) != 0) begin
      por_n = 0;
    end
    repeat (length) @(posedge clk);
    #(period_ns / 4.0);
    rst_n = 1;
    reg_rst_n = 1;
    por_n = 1;
    release_cycle = cycle;
    reset_events++;

    // Wait for both halves of the bridge, since a request raised earlier is caught
    repeat (4) @(posedge reg_clk);
  endtask

  task automatic default_cores();
    for (int k = 0; k < 4; k++) begin
      core_config[k] = '{default: 0};
      core_config[k].traffic = 1;
      core_config[k].issue_percent = 30;
      core_config[k].done_latency_max = 40;
      core_config[k].hold_delay = k;
      core_config[k].check_stimulus = 1;
    end
  endtask

  // Start from a random state, then power-on reset
  task automatic power_up();
    default_cores();
    for (int k = 0; k < 4; k++) begin
      core_config[k].traffic = 0;
    end
    scan_in = $urandom;
    wait_cycles(5 + int'($urandom % 40));
    scan_in = '0;
    arm_checking = 1;
    pulse_reset(RESET_POR, reset_length(RESET_POR));
    wait_cycles(4);
    fabric.enable = 1;
    master.watch = 1;
    default_cores();
    configure();
    progress("power-on reset done");
  endtask

  task automatic do_wait_end(output logic [31:0] state, input int limit);
    longint deadline;
    deadline = cycle + limit;
    do begin
      rd(REG_STATE, state);
      if (cycle > deadline) begin
        bench_fail($sformatf("service did not end within %0d cycles (STATE %08x)", limit, state));
      end
      if (state[3:0] != PHASE_IDLE && state[3:0] != PHASE_BIST && expected_core >= 0 && state[5:4] != 2'(expected_core)) begin
        bench_fail($sformatf("STATE %08x names another core than %0d", state, expected_core));
      end
    end while (state[3:0] != PHASE_IDLE && state[3:0] != PHASE_FENCED);
  endtask

  task automatic wait_phase(input logic [3:0] phase, input int limit);
    logic [31:0] state;
    longint deadline;
    deadline = cycle + limit;
    do begin
      rd(REG_STATE, state);
      if (cycle > deadline) begin
        bench_fail($sformatf("phase %0d not reached within %0d cycles (STATE %08x)", phase, limit, state));
      end
    end while (state[3:0] != phase);
  endtask

  localparam int COUNT_SPILL_BEATS = 0;
  localparam int COUNT_FILL_BEATS = 1;
  localparam int COUNT_READBACK_BEATS = 2;
  localparam int COUNT_SHIFTS = 3;

  function automatic int counter(int core, int which);
    case (which)
      COUNT_SPILL_BEATS: return core_status[core].spill_beats;
      COUNT_FILL_BEATS: return core_status[core].fill_beats;
      COUNT_READBACK_BEATS: return core_status[core].readback_beats;
      default: return core_status[core].shifts;
    endcase
  endfunction

  task automatic wait_count(input string what, input int core, input int which, input int target, input int limit);
    longint deadline;
    deadline = cycle + limit;
    while (counter(core, which) < target) begin
      @(posedge clk);
      if (cycle > deadline) begin
        bench_fail($sformatf("%s of core %0d: count %0d not reached within %0d cycles", what, core, target, limit));
      end
    end
  endtask

  task automatic start_service(int core);
    wr(REG_COMMAND, CMD_SERVICE | (32'(core) << 4));
  endtask

  // Check the end of a service at the registers and pins
  task automatic do_end_service(input int core, input core_status_t earlier, input int outcome, input logic [31:0] status_value, input logic [31:0] status_care, input bit restored, input bit complete_test);
    logic [31:0] state;
    logic [31:0] data;
    expected_core = core;
    do_wait_end(state, 400000);
    expected_core = -1;
    wait_cycles(4);
    case (outcome)
      OUT_ADMIT, OUT_RELEASED: begin
        if (state[3:0] != PHASE_IDLE || clamp[core] != 4'b0000 || lost[core]) begin
          bench_fail($sformatf("core %0d: expected release to IDLE, STATE %08x clamp %04b", core, state, clamp[core]));
        end
        if (outcome == OUT_ADMIT && core_status[core].hold_drop_resets == clk_reset_count && core_status[core].clamp_fall_time - core_status[core].hold_drop_time != 2) begin
          bench_fail($sformatf("core %0d: issue stop fell %0d cycles after the holds in ADMIT (2 expected)", core, core_status[core].clamp_fall_time - core_status[core].hold_drop_time));
        end
      end
      OUT_FENCED: begin
        if (state[3:0] != PHASE_FENCED || state[STATE_LOST] || clamp[core] != 4'b0001 || lost[core] || state[5:4] != 2'(core)) begin
          bench_fail($sformatf("core %0d: expected FENCED with issue stop, STATE %08x clamp %04b lost %0b", core, state, clamp[core], lost[core]));
        end
      end
      OUT_LOST: begin
        if (state[3:0] != PHASE_FENCED || !state[STATE_LOST] || clamp[core] != 4'b0111 || !lost[core] || state[5:4] != 2'(core)) begin
          bench_fail($sformatf("core %0d: expected FENCED with state lost, STATE %08x clamp %04b lost %0b", core, state, clamp[core], lost[core]));
        end
      end
      default: begin
      end
    endcase
    for (int k = 0; k < 4; k++) begin
      if (k != core && (clamp[k] != 4'b0000 || lost[k])) begin
        bench_fail($sformatf("core %0d clamp %04b while core %0d was serviced", k, clamp[k], core));
      end
    end
    do_expect_status(status_value, status_care, $sformatf("STATUS after the service of core %0d", core));
    if (restored) begin
      if (core_status[core].fills_done <= earlier.fills_done || core_status[core].readbacks_done <= earlier.readbacks_done) begin
        bench_fail($sformatf("core %0d was not filled and read back", core));
      end
      if (!state[STATE_IMAGE_VALID]) begin
        bench_fail("IMAGE_VALID low after a restore");
      end
      do_expect_reg(REG_IMAGE_CRC, crc32_image(core), 32'hFFFFFFFF, "IMAGE_CRC against the CRC-32 of the spilled image");
    end
    if (complete_test) begin
      if (core_status[core].patterns_checked != pattern_count || !core_status[core].unload_complete) begin
        bench_fail($sformatf("core %0d test ran %0d of %0d patterns, unload %0b", core, core_status[core].patterns_checked, pattern_count, core_status[core].unload_complete));
      end
      if (core_status[core].tests_entered != earlier.tests_entered + 1) begin
        bench_fail($sformatf("core %0d entered TEST %0d times", core, core_status[core].tests_entered - earlier.tests_entered));
      end
    end
  endtask

  // Run one service through and check it
  task automatic do_service(input int core, input int outcome, input logic [31:0] status_value, input logic [31:0] status_care, input bit complete_test);
    core_status_t earlier;
    earlier = core_status[core];
    clear_status();
    start_service(core);
    do_end_service(core, earlier, outcome, status_value, status_care, outcome != OUT_RELEASED, complete_test);
    if (core_status[core].spills_done != earlier.spills_done + 1) begin
      bench_fail($sformatf("core %0d spilled %0d times", core, core_status[core].spills_done - earlier.spills_done));
    end
  endtask

  task automatic do_check_signatures_passed();
    logic [31:0] low;
    logic [31:0] high;
    do_expect_reg(REG_FAIL_PATTERN, 32'h0, 32'h80000000, "FAIL_PATTERN valid after a passing test");
    rd(REG_MISR_LO, low);
    rd(REG_MISR_HI, high);
    if ({high, low} != signature[pattern_count - 1]) begin
      bench_fail($sformatf("MISR %016x, last signature %016x", {high, low}, signature[pattern_count - 1]));
    end
  endtask

  task automatic do_release_fence(int core);
    wr(REG_COMMAND, CMD_RELEASE);
    wait_cycles(30);
    do_expect_reg(REG_STATE, 32'h0, 32'h0000034F, "STATE after RELEASE");
    if (clamp[core] != 4'b0000 || lost[core]) begin
      bench_fail($sformatf("core %0d clamp %04b after RELEASE", core, clamp[core]));
    end
  endtask

  // Sustained service at full rate
  task automatic run_workload();
    int spill_max;
    int fill_max;
    logic [31:0] data;
    int order [2];
    power_up();
    load_patterns(16, 2);
    fabric.latency_min = 4;
    fabric.latency_max = 120;
    spill_max = 0;
    fill_max = 0;
    order[0] = 1;
    order[1] = 2;
    for (int k = 0; k < 4; k++) begin
      core_config[k].issue_percent = 40;
      core_config[k].done_latency_max = 60;
    end
    foreach (order[i]) begin
      int core;
      core = order[i];
      progress($sformatf("service of core %0d at full rate", core));
      service(core, OUT_ADMIT, ST_DONE, STATUS_DEFINED, 1);
      check_signatures_passed();
      expect_reg(REG_ECC_CORRECTED, 32'h0, 32'hFFFFFFFF, "ECC_CORRECTED after a clean service");
      rd(REG_CYCLES, data);
      if (data < BEATS || data > 1350) begin
        bench_fail($sformatf("CYCLES reads %0d", data));
      end
      progress($sformatf("core %0d: spill %0d cycles (CYCLES %0d), fill latency %0d", core, core_status[core].spill_cycles, data, core_status[core].fill_latency_max));
      if (core_status[core].spill_cycles > spill_max) begin
        spill_max = core_status[core].spill_cycles;
      end
      if (core_status[core].fill_latency_max > fill_max) begin
        fill_max = core_status[core].fill_latency_max;
      end
    end
    $display("FIGURE spill_cycles %0d", spill_max);
    $display("FIGURE fill_latency %0d", fill_max);
    if (spill_max > 1350) begin
      bench_fail($sformatf("spill took %0d cycles, over the specification's 1,350", spill_max));
    end
    if (fill_max > 7) begin
      bench_fail($sformatf("fill latency %0d cycles, over the specification's 7", fill_max));
    end
  endtask

  function automatic string macro_name(int index);
    if (index < 10) begin
      return $sformatf("bank %0d data lanes %0d-%0d", index / 2, 2 * (index % 2), 2 * (index % 2) + 1);
    end else if (index < 15) begin
      return $sformatf("bank %0d check", index - 10);
    end else if (index < 17) begin
      return $sformatf("tag %0d", index - 15);
    end else if (index < 21) begin
      return $sformatf("stimulus %0d", index - 17);
    end
    return "signature";
  endfunction

  task automatic wait_bist_done(input realtime start, output int cycles);
    logic [31:0] state;
    longint deadline;
    deadline = cycle + 20000;
    do begin
      rd(REG_STATE, state);
      if (cycle > deadline) begin
        bench_fail("BIST_DONE never rose");
      end
    end while (!state[STATE_BIST_DONE]);
    cycles = int'((master.ack_time - start) / period_ns);

    // BIST_DONE may lead the return to IDLE by a cycle, so read once more
    if (state[3:0] == PHASE_BIST) begin
      rd(REG_STATE, state);
    end
    if (state[3:0] != PHASE_IDLE || state[STATE_BIST_FAIL] || state[STATE_IMAGE_VALID]) begin
      bench_fail($sformatf("STATE %08x after BIST", state));
    end

    // March C- needs 10 operations on each of 256 words
    if (cycles < 2560 || cycles >= 4000) begin
      bench_fail($sformatf("BIST took %0d cycles, outside 2,560 to 3,999", cycles));
    end
  endtask

  // Check that BIST runs and has not finished 2,400 cycles after its start
  task automatic check_bist_running(input realtime start);
    logic [31:0] state;
    rd(REG_STATE, state);
    if (state[3:0] != PHASE_BIST || state[STATE_BIST_DONE] || state[STATE_BIST_FAIL]) begin
      bench_fail($sformatf("STATE %08x just after BIST_START", state));
    end
    while ($realtime < start + 2400.0 * period_ns) begin
      @(posedge clk);
    end
    rd(REG_STATE, state);
    if (state[3:0] != PHASE_BIST || state[STATE_BIST_DONE]) begin
      bench_fail($sformatf("STATE %08x 2,400 cycles after BIST_START, before March C- can finish", state));
    end
  endtask

  task automatic report_bist();
    logic [31:0] fails;
    rd(REG_BIST_FAIL, fails);
    for (int m = 0; m < 22; m++) begin
      $display("BIST macro %2d %-24s %s", m, macro_name(m), fails[m] ? "FAIL" : "PASS");
    end
    if (fails != 0) begin
      bench_fail($sformatf("BIST_FAIL reads %08x", fails));
    end
  endtask

  // Memory BIST and its interlocks
  task automatic run_bist();
    int cycles;
    realtime start;
    logic [31:0] state;
    int rises;
    power_up();
    load_patterns(4, 1);

    progress("BIST after power-on");
    clear_status();
    wr(REG_COMMAND, CMD_BIST);
    start = master.ack_time;
    check_bist_running(start);
    wait_bist_done(start, cycles);
    $display("FIGURE mbist_cycles %0d", cycles);
    report_bist();
    expect_status(32'h0, STATUS_DEFINED, "STATUS after BIST");

    progress("service after BIST");
    service(0, OUT_ADMIT, ST_DONE, STATUS_DEFINED, 1);
    check_signatures_passed();

    progress("cancel during BIST, then IMAGE_VALID cleared");
    clear_status();
    wr(REG_COMMAND, CMD_BIST);
    start = master.ack_time;
    wr(REG_COMMAND, CMD_CANCEL);
    check_bist_running(start);
    wait_bist_done(start, cycles);
    expect_status(32'h0, STATUS_DEFINED, "STATUS after a cancel during BIST");

    progress("service request during BIST");
    rises = core_status[3].clamp_rises;
    wr(REG_COMMAND, CMD_BIST);
    start = master.ack_time;
    start_service(3);
    wait_bist_done(start, cycles);
    expect_status(ST_REFUSED_BIST, STATUS_DEFINED, "STATUS after a service request during BIST");
    if (core_status[3].clamp_rises != rises) begin
      bench_fail("core 3 clamped by a service refused during BIST");
    end

    progress("BIST start during a service");
    begin
      core_status_t earlier;
      earlier = core_status[2];
      clear_status();
      start_service(2);
      wait_count("spill of core 2", 2, COUNT_SPILL_BEATS, 200, 20000);
      wr(REG_COMMAND, CMD_BIST);
      end_service(2, earlier, OUT_ADMIT, ST_DONE | ST_REFUSED_BIST, STATUS_DEFINED, 1, 1);
      check_signatures_passed();
    end

    progress("BIST start while fenced");
    core_config[1].flip_response = 1;
    core_config[1].flip_pattern = 1;
    core_config[1].flip_shift = 3;
    core_config[1].flip_channel = 9;
    service(1, OUT_FENCED, ST_DONE | ST_SIGNATURE_MISMATCH, STATUS_DEFINED, 1);
    core_config[1].flip_response = 0;
    clear_status();
    wr(REG_COMMAND, CMD_BIST);
    wait_cycles(3000);
    expect_status(ST_REFUSED_BIST, STATUS_DEFINED, "STATUS after BIST start while fenced");
    expect_reg(REG_STATE, {28'b0, PHASE_FENCED}, 32'h0000000F, "STATE after BIST start while fenced");
    release_fence(1);

    progress("rst_n during BIST");
    wr(REG_COMMAND, CMD_BIST);
    wait_cycles(600);
    pulse_reset(RESET_CLK, reset_length(RESET_CLK));
    configure();
    rd(REG_STATE, state);
    if (state[3:0] != PHASE_IDLE || state[STATE_BIST_DONE]) begin
      bench_fail($sformatf("STATE %08x after rst_n during BIST", state));
    end
    wait_cycles(4500);
    rd(REG_STATE, state);
    if (state[3:0] != PHASE_IDLE || state[STATE_BIST_DONE] || state[STATE_RESUME_WINDOW]) begin
      bench_fail($sformatf("STATE %08x, BIST restarted after rst_n", state));
    end

    progress("BIST to completion after the reset");
    wr(REG_COMMAND, CMD_BIST);
    start = master.ack_time;
    check_bist_running(start);
    wait_bist_done(start, cycles);
    progress($sformatf("BIST took %0d cycles", cycles));
    report_bist();
    service(3, OUT_ADMIT, ST_DONE, STATUS_DEFINED, 1);
    check_signatures_passed();

    bist_at_window_end();
  endtask

  // Drain, scoreboard and hold_ack
  task automatic run_drain();
    power_up();
    load_patterns(3, 1);

    progress("traffic in flight at the request, completed after issue stop");
    core_config[0].issue_percent = 60;
    core_config[0].done_latency_max = 600;
    wait_cycles(300);
    if (core_status[0].outstanding == 0) begin
      bench_fail("core 0 had nothing outstanding at the request");
    end
    begin
      int dones;
      dones = core_status[0].dones_sent;
      service(0, OUT_ADMIT, ST_DONE, STATUS_DEFINED, 1);
      if (core_status[0].dones_sent - dones < 5) begin
        bench_fail("core 0 completed too few transactions during the drain");
      end
    end
    default_cores();

    for (int extra = 0; extra < 4; extra++) begin
      progress($sformatf("issue every cycle until %0d cycles after issue stop", extra));
      core_config[1].issue_percent = 100;
      core_config[1].done_latency_max = 25;
      core_config[1].extra_issue_cycles = extra;
      service(1, OUT_ADMIT, ST_DONE, STATUS_DEFINED, 1);
    end
    default_cores();

    progress("issue and done on one ID in one cycle");
    core_config[2].issue_percent = 90;
    core_config[2].done_latency_max = 6;
    core_config[2].reuse_ids = 1;
    service(2, OUT_ADMIT, ST_DONE, STATUS_DEFINED, 1);
    default_cores();

    progress("stray done and double issue");
    clear_status();
    core_config[3].stray_done = 1;
    wait_cycles(200);
    expect_status(ST_PROTOCOL_ERROR | (32'h8 << 24), STATUS_DEFINED, "STATUS after a stray done on core 3");
    clear_status();
    core_config[0].issue_percent = 50;
    core_config[0].done_latency_max = 200;
    wait_cycles(100);
    core_config[0].double_issue = 1;
    wait_cycles(200);
    expect_status(ST_PROTOCOL_ERROR | (32'h1 << 24), STATUS_DEFINED, "STATUS after a double issue on core 0");
    default_cores();
    core_config[0].traffic = 0;
    wait_cycles(600);
    core_config[0].traffic = 1;
    clear_status();
    expect_status(32'h0, STATUS_DEFINED, "STATUS cleared");

    progress("drain time-out");
    drain_timeout = 400;
    configure();
    core_config[1].hold_dones = 1;
    wait_cycles(100);
    begin
      core_status_t earlier;
      earlier = core_status[1];
      clear_status();
      start_service(1);
      end_service(1, earlier, OUT_RELEASED, ST_DRAIN_TIMEOUT, STATUS_DEFINED, 0, 0);
      if (core_status[1].spills_started != earlier.spills_started) begin
        bench_fail("spill started although the drain timed out");
      end
    end
    core_config[1].hold_dones = 0;
    wait_cycles(200);
    expect_status(ST_DRAIN_TIMEOUT, STATUS_DEFINED, "STATUS after the late dones");
    drain_timeout = 4096;
    configure();

    progress("hold_ack wait with an issue during the wait");
    core_config[2].hold_delay = 150;
    core_config[2].issue_in_hold_wait = 1;
    core_config[2].done_latency_max = 40;
    begin
      int drops;
      drops = core_status[2].hold_drops;
      service(2, OUT_ADMIT, ST_DONE, STATUS_DEFINED, 1);
      if (core_status[2].hold_drops - drops < 2) begin
        bench_fail("holds were not dropped for the issue during the hold_ack wait");
      end
    end
    default_cores();

    progress("hold_ack wait alone");
    core_config[3].hold_delay = 300;
    service(3, OUT_ADMIT, ST_DONE, STATUS_DEFINED, 1);
    default_cores();

    progress("service of a quiet core, holds at the end of CLAMP");
    core_config[0].traffic = 0;
    wait_cycles(100);
    service(0, OUT_ADMIT, ST_DONE, STATUS_DEFINED, 1);
    progress($sformatf("holds rose %0d cycles after issue stop", core_status[0].hold_rise_time - core_status[0].clamp_rise_time));
    default_cores();

    progress("drain watchdog expiry swept across a CANCEL");
    core_config[1].traffic = 0;
    core_config[1].hold_delay = 1000000;
    wait_cycles(200);
    begin
      int timeouts [$];
      int ends [$];
      logic [31:0] statuses [$];
      for (int timeout = 40; timeout <= 140; timeout++) begin
        int duration;
        logic [31:0] status;
        drain_cancel_point(1, timeout, duration, status);
        timeouts.push_back(timeout);
        ends.push_back(duration);
        statuses.push_back(status);
      end
      check_meeting("drain watchdog and CANCEL", timeouts, ends, statuses, ST_DRAIN_TIMEOUT, ST_DRAIN_TIMEOUT | ST_CANCELLED, ST_CANCELLED, STATUS_DEFINED);
    end
    clear_status();
    drain_timeout = 4096;
    configure();
    default_cores();
  endtask

  // Wait for a phase at the pins of one core
  task automatic wait_clamp(int core, logic [3:0] value, int limit);
    longint deadline;
    deadline = cycle + limit;
    while (clamp[core] != value) begin
      @(posedge clk);
      if (cycle > deadline) begin
        bench_fail($sformatf("core %0d clamp %04b not seen within %0d cycles", core, value, limit));
      end
    end

    // Let the core model record the change first
    @(posedge clk);
  endtask

  task automatic wait_window_end();
    logic [31:0] state;
    longint deadline;
    deadline = cycle + 10000;
    do begin
      rd(REG_STATE, state);
      if (cycle > deadline) begin
        bench_fail("RESUME_WINDOW never fell");
      end
    end while (state[STATE_RESUME_WINDOW]);
  endtask

  // Reset a service part-way and check the recovery
  task automatic do_reset_in_phase(input string phase_name, input int core, input int kind, input bit resume);
    core_status_t earlier;
    logic [31:0] expected;
    int shifts;
    int saved_latency_min;
    int saved_latency_max;
    earlier = core_status[core];
    progress($sformatf("reset %0d in %s of core %0d", kind, phase_name, core));
    clear_status();

    // Slow the fabric so that reads are still owed when the reset falls in TEST
    saved_latency_min = fabric.latency_min;
    saved_latency_max = fabric.latency_max;
    if (phase_name == "TEST") begin
      fabric.latency_min = 200;
      fabric.latency_max = 400;
    end

    // Wait for the phase while the SERVICE write completes, since CLAMP is short
    fork
      start_service(core);
      begin
        wait_clamp(core, 4'b0001, 5000);
        case (phase_name)
          "CLAMP": begin
          end
          "DRAIN": wait_cycles(60);
          "HOLD": wait_clamp(core, 4'b0111, 5000);
          "SPILL": wait_count("spill", core, COUNT_SPILL_BEATS, 600, 20000);
          "TEST": begin
            wait_clamp(core, 4'b1111, 20000);
            wait_cycles(60);
            if (fabric.reads.size() == 0) begin
              bench_fail("no fabric read outstanding at the reset in TEST");
            end
          end
          "FILL": wait_count("fill", core, COUNT_FILL_BEATS, 600, 200000);
          "READBACK": wait_count("readback", core, COUNT_READBACK_BEATS, 600, 200000);
          default: bench_fail("unknown phase");
        endcase
        pulse_reset(kind, reset_length(kind));
        shifts = core_status[core].shifts;
        if (!snapshot_valid) begin
          bench_fail("no clamp snapshot during the reset");
        end
      end
    join
    fabric.latency_min = saved_latency_min;
    fabric.latency_max = saved_latency_max;
    wr(REG_BRIDGE_STATUS, 32'h1);
    snapshot_valid = 0;
    do_configure();
    if (resume) begin
      expected = ST_DONE | ST_RESET_RESUME;
      do_end_service(core, earlier, OUT_ADMIT, expected, STATUS_DEFINED & ~ST_TEST_ABORTED, 1, 0);
      if (core_status[core].shifts != shifts) begin
        bench_fail("TEST ran again after the reset");
      end
      if (core_status[core].reset_pulses == earlier.reset_pulses) begin
        bench_fail("no core reset before the resumed fill");
      end
    end else begin
      do_end_service(core, earlier, OUT_RELEASED, ST_RESET_RELEASE, STATUS_DEFINED, 0, 0);
      if (core_status[core].fills_started != earlier.fills_started) begin
        bench_fail("fill started after a reset before TEST");
      end
    end
    wait_window_end();
  endtask

  // Resets alone and together in each service phase
  task automatic run_resets();
    logic [31:0] state;
    power_up();
    load_patterns(4, 2);

    progress("rst_n alone in IDLE with traffic, stray done in the window");
    clear_status();
    pulse_reset(RESET_CLK, reset_length(RESET_CLK));
    configure();
    rd(REG_STATE, state);
    if (state[3:0] != PHASE_IDLE || !state[STATE_RESUME_WINDOW]) begin
      bench_fail($sformatf("STATE %08x after rst_n in IDLE", state));
    end
    core_config[1].stray_done = 1;
    begin
      core_status_t earlier;
      earlier = core_status[0];
      start_service(0);
      wait_clamp(0, 4'b0001, 8000);
      if (core_status[0].clamp_rise_time - release_cycle < longint'(4096)) begin
        bench_fail($sformatf("service in the window started %0d cycles after rst_n", core_status[0].clamp_rise_time - release_cycle));
      end
      end_service(0, earlier, OUT_ADMIT, ST_DONE, STATUS_DEFINED, 1, 1);
    end

    progress("stray done after the window");
    core_config[1].stray_done = 1;
    wait_cycles(100);
    expect_status(ST_DONE | ST_PROTOCOL_ERROR | (32'h2 << 24), STATUS_DEFINED, "STATUS after a stray done outside the window");
    clear_status();

    reset_in_phase("CLAMP", 2, RESET_CLK, 0);
    core_config[2].done_latency_max = 2000;
    wait_cycles(200);
    reset_in_phase("DRAIN", 2, RESET_CLK, 0);
    core_config[2].done_latency_max = 40;
    core_config[3].hold_delay = 1000000;
    reset_in_phase("HOLD", 3, RESET_CLK, 0);
    core_config[3].hold_delay = 2;
    reset_in_phase("SPILL", 1, RESET_CLK, 0);
    fabric.latency_min = 500;
    fabric.latency_max = 1000;
    reset_in_phase("TEST", 2, RESET_CLK, 1);
    fabric.latency_min = 1;
    fabric.latency_max = 30;
    progress("service after the reset with fabric reads outstanding");
    service(2, OUT_ADMIT, ST_DONE, STATUS_DEFINED, 1);
    check_signatures_passed();
    reset_in_phase("FILL", 0, RESET_CLK, 1);
    reset_in_phase("READBACK", 3, RESET_CLK, 1);
    reset_in_phase("TEST", 1, RESET_CLK | RESET_REG, 1);
    reset_in_phase("SPILL", 0, RESET_CLK | RESET_REG, 0);

    progress("rst_n alone in ADMIT");
    begin
      int delay;
      bit caught;
      core_status_t earlier;
      service(1, OUT_ADMIT, ST_DONE, STATUS_DEFINED, 1);
      delay = int'(core_status[1].hold_drop_time - core_status[1].readback_last_time);
      caught = 0;
      for (int offset = -10; offset <= 2 && !caught; offset++) begin
        int readbacks;
        earlier = core_status[1];
        readbacks = core_status[1].readbacks_done;
        clear_status();
        start_service(1);
        while (core_status[1].readbacks_done == readbacks) begin
          @(posedge clk);
        end
        wait_cycles(delay + offset);
        pulse_reset(RESET_CLK, reset_length(RESET_CLK));
        configure();
        progress($sformatf("reset at offset %0d caught clamp %04b", offset, snapshot_clamp[1]));
        if (snapshot_clamp[1] == 4'b0000) begin
          end_service(1, earlier, OUT_ADMIT, ST_DONE, STATUS_DEFINED, 1, 1);
        end else begin
          logic [31:0] status;
          end_service(1, earlier, OUT_ADMIT, ST_DONE, STATUS_DEFINED & ~ST_RESET_RESUME, 1, 0);
          rd(REG_STATUS, status);
          if ((status & ST_RESET_RESUME) != 0) begin
            if (snapshot_clamp[1] != 4'b0111 || core_status[1].fills_done != earlier.fills_done + 2) begin
              bench_fail("resume after a reset at the end of READBACK did not fill again");
            end
          end else begin
            caught = 1;
            if (core_status[1].fills_done != earlier.fills_done + 1) begin
              bench_fail("ADMIT caught by rst_n filled again");
            end
          end
        end
        snapshot_valid = 0;
        wait_window_end();
      end
      if (!caught) begin
        bench_fail("no reset landed in ADMIT");
      end
    end

    progress("rst_n alone in FENCED with state lost");
    wr(REG_ECC_INJECT, 32'h1 | (32'h2 << 2) | (32'h1 << 8) | (32'd20 << 16));
    core_config[2].allow_fill_error = 1;
    core_config[2].allow_fill_lane = 1;
    service(2, OUT_LOST, ST_DONE | ST_ECC_UNCORRECTABLE, ST_DONE | ST_ECC_UNCORRECTABLE | ST_RESET_RESUME | ST_RESET_RELEASE, 1);
    core_config[2].allow_fill_error = 0;
    pulse_reset(RESET_CLK, reset_length(RESET_CLK));
    configure();
    wait_cycles(20);
    expect_reg(REG_STATE, {22'b0, 1'b1, 1'b1, 2'b0, 2'd2, PHASE_FENCED}, 32'h0000033F, "STATE after rst_n in FENCED");
    if (clamp[2] != 4'b0111 || !lost[2]) begin
      bench_fail("core 2 fence not kept through rst_n");
    end

    progress("reg_rst_n alone in FENCED and in service");
    pulse_reset(RESET_REG, reset_length(RESET_REG));
    expect_reg(REG_STATE, {22'b0, 1'b1, 1'b1, 2'b0, 2'd2, PHASE_FENCED}, 32'h0000033F, "STATE after reg_rst_n in FENCED");
    release_fence(2);
    wait_window_end();
    begin
      core_status_t earlier;
      earlier = core_status[3];
      clear_status();
      fork
        start_service(3);
        begin
          wait_clamp(3, 4'b0001, 5000);
          pulse_reset(RESET_REG, reset_length(RESET_REG));
        end
      join
      wait_count("spill", 3, COUNT_SPILL_BEATS, 300, 20000);
      pulse_reset(RESET_REG, reset_length(RESET_REG));
      wait_clamp(3, 4'b1111, 20000);
      wait_cycles(40);
      pulse_reset(RESET_REG, reset_length(RESET_REG));
      wait_count("fill", 3, COUNT_FILL_BEATS, 300, 200000);
      pulse_reset(RESET_REG, reset_length(RESET_REG));
      wait_count("readback", 3, COUNT_READBACK_BEATS, 300, 200000);
      pulse_reset(RESET_REG, reset_length(RESET_REG));
      end_service(3, earlier, OUT_ADMIT, ST_DONE, STATUS_DEFINED, 1, 1);
      check_signatures_passed();
    end

    progress("por_n in FENCED with state lost");
    wr(REG_ECC_INJECT, 32'h1 | (32'h2 << 2) | (32'h0 << 8) | (32'd3 << 16));
    core_config[0].allow_fill_error = 1;
    core_config[0].allow_fill_lane = 0;
    service(0, OUT_LOST, ST_DONE | ST_ECC_UNCORRECTABLE, ST_DONE | ST_ECC_UNCORRECTABLE, 1);
    core_config[0].allow_fill_error = 0;
    pulse_reset(RESET_POR, reset_length(RESET_POR));
    configure();
    expect_reg(REG_STATE, 32'h0, 32'h00000FFF, "STATE after por_n");
    expect_status(32'h0, 32'hFFFFFFFF, "STATUS after por_n");
    if (clamp[0] != 4'b0000 || lost[0]) begin
      bench_fail("core 0 still fenced after por_n");
    end

    progress("por_n in TEST");
    begin
      core_status_t earlier;
      earlier = core_status[1];
      start_service(1);
      wait_clamp(1, 4'b1111, 20000);
      wait_cycles(100);
      pulse_reset(RESET_POR, reset_length(RESET_POR));
      configure();
      expect_reg(REG_STATE, 32'h0, 32'h00000FFF, "STATE after por_n in TEST");
      expect_status(32'h0, 32'hFFFFFFFF, "STATUS after por_n in TEST");
    end
    wait_window_end();
    service(1, OUT_ADMIT, ST_DONE, STATUS_DEFINED, 1);
    check_signatures_passed();

    progress("rst_n in TEST after a signature mismatch");
    load_patterns(6, 2);
    reset_after_mismatch(2);
  endtask

  localparam logic [31:0] ID_VALUE = 32'h49465314;

  // Release a reset just before a reg_clk edge and access at once
  task automatic reset_then_access(int kind);
    logic [31:0] data;
    logic [31:0] bridge;
    @(posedge clk);
    #(period_ns / 4.0);
    reset_events++;
    if ((kind & RESET_CLK) != 0) begin
      rst_n = 0;
    end
    if ((kind & RESET_REG) != 0) begin
      reg_rst_n = 0;
    end
    if ((kind & RESET_POR) != 0) begin
      por_n = 0;
    end
    repeat (reset_length(kind)) @(posedge clk);
    @(negedge reg_clk);
    rst_n = 1;
    reg_rst_n = 1;
    por_n = 1;
    release_cycle = cycle;
    reset_events++;
    rd(REG_ID, data);
    rd(REG_BRIDGE_STATUS, bridge);
    if (data != ID_VALUE) begin
      if (data != 32'h0 || !bridge[0]) begin
        bench_fail($sformatf("first access after reset %0d read ID %08x, CAUGHT %0b", kind, data, bridge[0]));
      end
    end
    wr(REG_BRIDGE_STATUS, 32'h1);
    expect_reg(REG_ID, ID_VALUE, 32'hFFFFFFFF, "ID after the first access");
    expect_reg(REG_BRIDGE_STATUS, 32'h0, 32'h1, "BRIDGE_STATUS after clearing");
    if ((kind & (RESET_CLK | RESET_POR)) != 0) begin
      configure();
    end
  endtask

  // Measure one register transfer in clk cycles
  task automatic transfer_length(output int length);
    longint start;
    fork
      wr(REG_SCRATCH, 32'h5A5A0000);
      begin
        wait (reg_req == 1'b1);
        start = cycle;
        wait (reg_req == 1'b0);
        wait (reg_ack == 1'b0);
        length = int'(cycle - start);
      end
    join
  endtask

  // Resets in each cycle of a register transfer
  task automatic run_transfer();
    int length;
    int caught_count;
    int performed_count;
    int kinds [4];
    logic [31:0] data;
    power_up();
    load_patterns(2, 1);

    progress("access in the first cycle after each reset");
    kinds[0] = RESET_POR;
    kinds[1] = RESET_CLK;
    kinds[2] = RESET_REG;
    kinds[3] = RESET_CLK | RESET_REG;
    foreach (kinds[i]) begin
      reset_then_access(kinds[i]);
    end
    wait_window_end();

    transfer_length(length);
    progress($sformatf("register transfer spans %0d clk cycles", length));

    progress("reg_rst_n in each cycle of a SERVICE write");
    core_config[1].hold_dones = 1;
    caught_count = 0;
    performed_count = 0;
    for (int offset = 0; offset <= length + 4; offset++) begin
      logic [31:0] state;
      logic [31:0] bridge;
      clear_status();
      fork
        start_service(1);
        begin
          wait (reg_req == 1'b1);
          wait_cycles(offset);
          pulse_reset(RESET_REG, reset_length(RESET_REG));
        end
      join
      wait_cycles(20);
      rd(REG_STATE, state);
      rd(REG_BRIDGE_STATUS, bridge);
      expect_status(32'h0, ST_REFUSED_BUSY | ST_REFUSED_BIST | ST_CANCELLED, $sformatf("STATUS after reg_rst_n at offset %0d", offset));
      caught_count += int'(bridge[0]);
      if (state[3:0] != PHASE_IDLE) begin
        performed_count++;
        wr(REG_COMMAND, CMD_CANCEL);
        wait_cycles(20);
        expect_status(ST_CANCELLED, ST_CANCELLED | ST_REFUSED_BUSY | ST_DONE, "STATUS after the cancel");
      end
      wr(REG_BRIDGE_STATUS, 32'h1);
    end
    progress($sformatf("%0d writes performed, %0d caught", performed_count, caught_count));
    if (caught_count == 0 || performed_count == 0) begin
      bench_fail("the offsets did not cover both caught and performed writes");
    end
    core_config[1].hold_dones = 0;

    foreach (kinds[i]) begin
      if (kinds[i] == RESET_REG) begin
        continue;
      end
      progress($sformatf("reset %0d in each cycle of a SCRATCH write", kinds[i]));
      caught_count = 0;
      for (int offset = 0; offset <= length + 4; offset += 2) begin
        logic [31:0] value;
        logic [31:0] bridge;
        value = {8'(kinds[i]), 8'(offset), 16'($urandom)};
        fork
          wr(REG_SCRATCH, value);
          begin
            wait (reg_req == 1'b1);
            wait_cycles(offset);
            pulse_reset(kinds[i], reset_length(kinds[i]));
          end
        join
        rd(REG_SCRATCH, data);
        if (data != value && data != 32'h0) begin
          bench_fail($sformatf("SCRATCH %08x after reset at offset %0d, wrote %08x", data, offset, value));
        end
        rd(REG_BRIDGE_STATUS, bridge);
        caught_count += int'(bridge[0]);
        wr(REG_BRIDGE_STATUS, 32'h1);
        configure();
        expect_reg(REG_ID, ID_VALUE, 32'hFFFFFFFF, "ID after the reset");
      end
      progress($sformatf("%0d writes caught", caught_count));
    end

    progress("service after the reset loops");
    wait_window_end();
    service(2, OUT_ADMIT, ST_DONE, STATUS_DEFINED, 1);
    check_signatures_passed();
  endtask

  // Register map, reset values and access kinds
  task automatic run_registers();
    logic [31:0] data;
    logic [31:0] value;
    power_up();
    load_patterns(2, 1);

    progress("reset values");
    expect_reg(REG_ID, ID_VALUE, 32'hFFFFFFFF, "ID");
    expect_reg(REG_COMMAND, 32'h0, 32'hFFFFFFFF, "COMMAND reads 0");
    expect_reg(REG_STATE, 32'h0, 32'hFFFFEFFF, "STATE after power-on");
    expect_status(32'h0, 32'hFFFFFFFF, "STATUS after power-on");
    expect_reg(REG_ECC_CORRECTED, 32'h0, 32'hFFFFFFFF, "ECC_CORRECTED");
    expect_reg(REG_BIST_FAIL, 32'h0, 32'hFFFFFFFF, "BIST_FAIL");
    expect_reg(REG_FAIL_PATTERN, 32'h0, 32'h80000000, "FAIL_PATTERN");
    expect_reg(REG_BRIDGE_STATUS, 32'h0, 32'hFFFFFFFF, "BRIDGE_STATUS");
    pulse_reset(RESET_CLK, reset_length(RESET_CLK));
    expect_reg(REG_SCRATCH, 32'h0, 32'hFFFFFFFF, "SCRATCH reset value");
    expect_reg(REG_DRAIN_TIMEOUT, 32'd4096, 32'hFFFFFFFF, "DRAIN_TIMEOUT reset value");
    expect_reg(REG_TEST_TIMEOUT, 32'h00100000, 32'hFFFFFFFF, "TEST_TIMEOUT reset value");
    expect_reg(REG_FABRIC_TIMEOUT, 32'd2048, 32'hFFFFFFFF, "FABRIC_TIMEOUT reset value");
    expect_reg(REG_ECC_INJECT, 32'h0, 32'hFFFFFFFF, "ECC_INJECT reset value");

    progress("read and write registers");
    for (int pass = 0; pass < 3; pass++) begin
      value = $urandom;
      wr(REG_SCRATCH, value);
      expect_reg(REG_SCRATCH, value, 32'hFFFFFFFF, "SCRATCH");
      wr(REG_PATTERN_BASE_LO, value);
      expect_reg(REG_PATTERN_BASE_LO, value, 32'hFFFFFFF0, "PATTERN_BASE_LO");
      wr(REG_PATTERN_BASE_HI, value);
      expect_reg(REG_PATTERN_BASE_HI, value & 32'hFF, 32'hFFFFFFFF, "PATTERN_BASE_HI");
      wr(REG_DRAIN_TIMEOUT, value);
      expect_reg(REG_DRAIN_TIMEOUT, value, 32'hFFFFFFFF, "DRAIN_TIMEOUT");
      wr(REG_TEST_TIMEOUT, value);
      expect_reg(REG_TEST_TIMEOUT, value, 32'hFFFFFFFF, "TEST_TIMEOUT");
      wr(REG_FABRIC_TIMEOUT, value);
      expect_reg(REG_FABRIC_TIMEOUT, value, 32'hFFFFFFFF, "FABRIC_TIMEOUT");
      wr(REG_ECC_INJECT, value);
      expect_reg(REG_ECC_INJECT, value, 32'h007F030D, "ECC_INJECT");
    end
    wr(REG_ECC_INJECT, 32'h0);
    configure();

    progress("read-only and reserved addresses");
    for (int address = 18; address < 64; address += 5) begin
      wr(8'(address), 32'hFFFFFFFF);
      if (8'(address) == REG_CORE_DISABLE) begin
        expect_reg(REG_CORE_DISABLE, 32'hF, 32'hFFFFFFFF, "CORE_DISABLE after writing all ones");
        wr(REG_CORE_DISABLE, 32'h0);
        expect_reg(REG_CORE_DISABLE, 32'h0, 32'hFFFFFFFF, "CORE_DISABLE after writing 0");
      end else begin
        expect_reg(8'(address), 32'h0, 32'hFFFFFFFF, $sformatf("reserved address %02x", address));
      end
    end
    for (int address = 64; address < 256; address += 23) begin
      wr(8'(address), 32'hFFFFFFFF);
      expect_reg(8'(address), 32'h0, 32'hFFFFFFFF, $sformatf("reserved address %02x", address));
    end
    wr(REG_ID, 32'h0);
    expect_reg(REG_ID, ID_VALUE, 32'hFFFFFFFF, "ID after a write");
    wr(REG_BIST_FAIL, 32'hFFFFFFFF);
    expect_reg(REG_BIST_FAIL, 32'h0, 32'hFFFFFFFF, "BIST_FAIL after a write");
    wr(REG_STATE, 32'hFFFFFFFF);
    expect_reg(REG_STATE, 32'h0, 32'h00000FFF, "STATE after a write");
    wr(REG_COMMAND, 32'h0);
    wr(REG_COMMAND, 32'hFFFFFF00);
    expect_reg(REG_STATE, 32'h0, 32'h0000004F, "STATE after a command with no bit");

    progress("sticky status, write-one-to-clear");
    core_config[2].stray_done = 1;
    wait_cycles(50);
    wr(REG_COMMAND, CMD_RELEASE);
    wr(REG_COMMAND, CMD_CANCEL);
    expect_status(ST_PROTOCOL_ERROR | (32'h4 << 24), STATUS_DEFINED, "STATUS after a stray done");
    wr(REG_STATUS, ST_DONE | ST_CANCELLED);
    expect_status(ST_PROTOCOL_ERROR | (32'h4 << 24), STATUS_DEFINED, "STATUS after clearing other bits");
    pulse_reset(RESET_CLK, reset_length(RESET_CLK));
    configure();
    expect_status(ST_PROTOCOL_ERROR | (32'h4 << 24), STATUS_DEFINED, "STATUS kept through rst_n");
    pulse_reset(RESET_REG, reset_length(RESET_REG));
    wr(REG_SCRATCH, 32'h13572468);
    pulse_reset(RESET_REG, reset_length(RESET_REG));
    expect_reg(REG_SCRATCH, 32'h13572468, 32'hFFFFFFFF, "SCRATCH kept through reg_rst_n");
    wr(REG_STATUS, ST_PROTOCOL_ERROR);
    expect_status(32'h4 << 24, STATUS_DEFINED, "STATUS after clearing PROTOCOL_ERROR");
    wr(REG_STATUS, 32'h4 << 24);
    expect_status(32'h0, 32'hFFFFFFFF, "STATUS cleared");

    progress("SERVICE with BIST_START in one write");
    wait_window_end();
    begin
      core_status_t earlier;
      int cycles;
      earlier = core_status[3];
      clear_status();
      wr(REG_COMMAND, CMD_SERVICE | CMD_BIST | (32'h3 << 4));
      end_service(3, earlier, OUT_ADMIT, ST_DONE | ST_REFUSED_BIST, STATUS_DEFINED, 1, 1);
      rd(REG_STATE, data);
      if (data[STATE_BIST_DONE]) begin
        bench_fail("BIST ran after SERVICE in the same write");
      end
      check_signatures_passed();
    end
  endtask

  function automatic logic [31:0] inject_word(int count, int lane, int bit_index);
    return 32'h1 | (32'(count) << 2) | (32'(lane) << 8) | (32'(bit_index) << 16);
  endfunction

  // Flip one bit in each of many store words during one spill, for every lane and codeword bit
  task automatic inject_sweep(int core);
    int next;
    next = 0;
    core_config[core].spill_every = 4;
    while (next < 4 * 72) begin
      core_status_t earlier;
      int injected;
      int first;
      earlier = core_status[core];
      first = next;
      injected = 0;
      clear_status();
      start_service(core);
      wait_count("spill", core, COUNT_SPILL_BEATS, 1, 20000);
      while (next < 4 * 72 && core_status[core].spill_beats < BEATS - 100) begin
        wr(REG_ECC_INJECT, inject_word(1, next % 4, next / 4));
        next++;
        injected++;
      end
      end_service(core, earlier, OUT_ADMIT, ST_DONE | ST_ECC_CORRECTED, STATUS_DEFINED, 1, 1);
      expect_reg(REG_ECC_CORRECTED, 32'(2 * injected), 32'hFFFFFFFF, "ECC_CORRECTED after single-bit errors in many words");
      expect_reg(REG_ECC_INJECT, 32'h0, 32'h1, "ECC_INJECT ARM after the sweep");
      progress($sformatf("bits %0d to %0d of every lane corrected in %0d words", first / 4, (next - 1) / 4, injected));
    end
    core_config[core].spill_every = 0;
  endtask

  // Error injection into the save store
  task automatic run_ecc();
    logic [31:0] data;
    bit crc_seen;
    power_up();
    load_patterns(2, 1);

    progress("single-bit error, gaps, extra and stray fill requests");
    for (int k = 0; k < 4; k++) begin
      core_config[k].spill_gaps = 1;
      core_config[k].fill_gaps = 1;
      core_config[k].stray_fill_req = 1;
    end
    core_config[0].extra_fill_reqs = 5;
    wr(REG_ECC_INJECT, inject_word(1, 2, 5));
    service(0, OUT_ADMIT, ST_DONE | ST_ECC_CORRECTED, STATUS_DEFINED, 1);
    expect_reg(REG_ECC_CORRECTED, 32'd2, 32'hFFFFFFFF, "ECC_CORRECTED after one flipped bit, read by fill and readback");
    expect_reg(REG_ECC_INJECT, 32'h0, 32'h1, "ECC_INJECT ARM after use");
    default_cores();

    progress("single-bit error in a check bit");
    wr(REG_ECC_INJECT, inject_word(0, 3, 70));
    service(3, OUT_ADMIT, ST_DONE | ST_ECC_CORRECTED, STATUS_DEFINED, 1);
    expect_reg(REG_ECC_CORRECTED, 32'd2, 32'hFFFFFFFF, "ECC_CORRECTED after one flipped check bit");

    progress("double-bit error");
    wr(REG_ECC_INJECT, inject_word(2, 1, 40));
    core_config[1].allow_fill_error = 1;
    core_config[1].allow_fill_lane = 1;
    service(1, OUT_LOST, ST_DONE | ST_ECC_UNCORRECTABLE, ST_DONE | ST_ECC_UNCORRECTABLE | ST_ECC_CORRECTED | ST_RESET_RESUME, 1);
    core_config[1].allow_fill_error = 0;
    clear_status();
    wr(REG_COMMAND, CMD_CANCEL);
    wait_cycles(30);
    expect_status(32'h0, STATUS_DEFINED, "STATUS after a cancel while fenced");
    expect_reg(REG_STATE, {22'b0, 1'b1, 1'b1, 2'b0, 2'd1, PHASE_FENCED}, 32'h0000033F, "STATE after a cancel while fenced");
    release_fence(1);

    progress("triple-bit errors until one is miscorrected");
    crc_seen = 0;
    for (int trial = 0; trial < 8 && !crc_seen; trial++) begin
      int bit_index;
      bit_index = 3 + 7 * trial;
      wr(REG_ECC_INJECT, inject_word(3, 3, bit_index));
      core_config[2].allow_fill_error = 1;
      core_config[2].allow_fill_lane = 3;
      service(2, OUT_LOST, ST_DONE, ST_DONE | ST_RESET_RESUME, 1);
      core_config[2].allow_fill_error = 0;
      rd(REG_STATUS, data);
      progress($sformatf("bits %0d to %0d: STATUS %08x", bit_index, bit_index + 2, data));
      if ((data & (ST_CRC_MISMATCH | ST_ECC_UNCORRECTABLE)) == 0) begin
        bench_fail("state lost with neither CRC_MISMATCH nor ECC_UNCORRECTABLE");
      end
      if ((data & ST_CRC_MISMATCH) != 0 && (data & ST_ECC_UNCORRECTABLE) == 0) begin
        crc_seen = 1;
      end
      release_fence(2);
    end
    if (!crc_seen) begin
      bench_fail("no triple-bit error reached the CRC check");
    end

    progress("readback mismatch");
    core_config[3].corrupt_readback = 1;
    core_config[3].corrupt_beat = 777;
    service(3, OUT_LOST, ST_DONE | ST_READBACK_MISMATCH, STATUS_DEFINED & ~ST_CRC_MISMATCH, 1);
    core_config[3].corrupt_readback = 0;
    release_fence(3);

    progress("non-zero top byte in a tag slot");
    core_config[1].tag_top_bytes = 1;
    service(1, OUT_LOST, ST_DONE | ST_CRC_MISMATCH | ST_READBACK_MISMATCH, STATUS_DEFINED, 1);
    core_config[1].tag_top_bytes = 0;
    expect_reg(REG_ECC_CORRECTED, 32'd0, 32'hFFFFFFFF, "ECC_CORRECTED after a tag top byte");
    release_fence(1);

    progress("clean service after the errors");
    service(0, OUT_ADMIT, ST_DONE, STATUS_DEFINED, 1);
    expect_reg(REG_ECC_CORRECTED, 32'd0, 32'hFFFFFFFF, "ECC_CORRECTED cleared by SERVICE");

    progress("single-bit errors swept over every lane and codeword bit");
    load_patterns(1, 1);
    inject_sweep(2);

    progress("second ECC_INJECT write swept across the first flip of a spill");
    inject_at_flip(3);
  endtask

  // Signatures, refills and the TEST watchdog
  task automatic run_patterns();
    logic [31:0] data;

    // Place the set across a 4 GB boundary, with the address bits above 31 unlike the other runs
    pattern_base = 40'hC5_FFFF_C000;
    power_up();

    progress("signature mismatches from flipped response bits in patterns 2 and 4");
    load_patterns(6, 1);
    core_config[1].flip_response = 1;
    core_config[1].flip_pattern = 2;
    core_config[1].flip_shift = 5;
    core_config[1].flip_channel = 7;
    core_config[1].flip_twice = 1;
    service(1, OUT_FENCED, ST_DONE | ST_SIGNATURE_MISMATCH, STATUS_DEFINED, 1);
    core_config[1].flip_twice = 0;
    expect_reg(REG_FAIL_PATTERN, 32'h80000002, 32'h8000FFFF, "FAIL_PATTERN of the first of two mismatches");
    begin
      logic [31:0] low;
      logic [31:0] high;
      rd(REG_MISR_LO, low);
      rd(REG_MISR_HI, high);
      if ({high, low} != signature[pattern_count - 1]) begin
        bench_fail($sformatf("MISR %016x after the run, last signature %016x", {high, low}, signature[pattern_count - 1]));
      end
    end
    wr(REG_COMMAND, CMD_SERVICE | (32'h2 << 4));
    expect_status(ST_DONE | ST_SIGNATURE_MISMATCH | ST_REFUSED_BUSY, STATUS_DEFINED, "STATUS after a service request while fenced");
    release_fence(1);

    progress("flipped bit in the masked first unload");
    core_config[1].flip_pattern = -1;
    service(1, OUT_ADMIT, ST_DONE, STATUS_DEFINED, 1);
    check_signatures_passed();

    progress("flipped bit in the unload-only pass");
    core_config[1].flip_pattern = pattern_count - 1;
    core_config[1].flip_shift = 31;
    core_config[1].flip_channel = 31;
    service(1, OUT_FENCED, ST_DONE | ST_SIGNATURE_MISMATCH, STATUS_DEFINED, 1);
    expect_reg(REG_FAIL_PATTERN, 32'h80000000 | 32'(pattern_count - 1), 32'h8000FFFF, "FAIL_PATTERN of the last pattern");
    release_fence(1);
    core_config[1].flip_response = 0;

    progress("TEST watchdog");
    load_patterns(20, 2);
    test_timeout = 400;
    configure();
    service(2, OUT_ADMIT, ST_DONE | ST_TEST_WATCHDOG | ST_TEST_ABORTED, STATUS_DEFINED, 0);
    if (core_status[2].patterns_checked >= pattern_count) begin
      bench_fail("TEST ran to the end despite the watchdog");
    end
    test_timeout = 32'h00100000;
    configure();

    // Keep every service alike, so that a CANCEL at a fixed delay acts at a fixed cycle of TEST
    progress("TEST watchdog swept across a CANCEL and across the end of the run");
    load_patterns(8, 2);
    core_config[2].traffic = 0;
    fabric.latency_min = 20;
    fabric.latency_max = 20;
    wait_cycles(200);
    begin
      int duration;
      int offset;
      int cancelled;
      int complete;
      logic [31:0] status;
      bit finished;
      test_exit_point(2, 100, -1, duration, status, finished);
      offset = duration - 100;
      test_exit_point(2, 32'h00100000, 300, duration, status, finished);
      cancelled = duration;
      test_exit_point(2, 32'h00100000, -1, duration, status, finished);
      complete = duration;
      progress($sformatf("TEST ends %0d cycles after the watchdog's time-out, %0d cycles into TEST for the CANCEL, %0d for the whole run", offset, cancelled, complete));
      test_exit_sweep("TEST watchdog and CANCEL", 2, cancelled - offset - 10, cancelled - offset + 10, 300,
                      ST_DONE | ST_TEST_WATCHDOG | ST_TEST_ABORTED, ST_DONE | ST_TEST_WATCHDOG | ST_TEST_ABORTED, ST_DONE | ST_TEST_ABORTED,
                      STATUS_DEFINED & ~ST_CANCEL_IGNORED);
      test_exit_sweep("TEST watchdog and run complete", 2, complete - offset - 10, complete - offset + 10, -1,
                      ST_DONE | ST_TEST_WATCHDOG | ST_TEST_ABORTED, ST_DONE | ST_TEST_WATCHDOG | ST_TEST_ABORTED, ST_DONE,
                      STATUS_DEFINED);
    end
    default_cores();
    fabric.latency_min = 1;
    fabric.latency_max = 8;
    test_timeout = 32'h00100000;
    configure();

    progress("270 patterns of 4 words, slow fabric: signature and stimulus refills");
    load_patterns(270, 4);
    fabric.latency_min = 1;
    fabric.latency_max = 1024;
    fabric.ready_gaps = 1;
    service(3, OUT_ADMIT, ST_DONE, STATUS_DEFINED, 1);
    check_signatures_passed();
    progress($sformatf("%0d fabric reads", fabric.requests));
  endtask

  // Fabric error, late and lost reads
  task automatic run_fabric();
    pattern_base = 40'hC5_FFFF_FC00;
    power_up();
    load_patterns(40, 2);
    fabric.latency_min = 2;
    fabric.latency_max = 60;

    progress("error response");
    fabric.error_at = fabric.requests + 3;
    service(0, OUT_ADMIT, ST_DONE | ST_FABRIC_ERROR | ST_TEST_ABORTED, STATUS_DEFINED, 0);
    if (fabric.errors_sent != 1) begin
      bench_fail("the error response was not sent");
    end
    fabric.error_at = -1;

    progress("clean service after the error");
    service(1, OUT_ADMIT, ST_DONE, STATUS_DEFINED, 1);
    check_signatures_passed();

    progress("cancel while the header read is outstanding");
    fabric.latency_min = 400;
    fabric.latency_max = 600;
    begin
      core_status_t earlier;
      earlier = core_status[3];
      clear_status();
      start_service(3);
      wait_clamp(3, 4'b1111, 20000);
      wr(REG_COMMAND, CMD_CANCEL);
      end_service(3, earlier, OUT_ADMIT, ST_DONE | ST_TEST_ABORTED, STATUS_DEFINED, 1, 0);
      if (core_status[3].shifts != earlier.shifts) begin
        bench_fail("core 3 shifted although TEST was cancelled before the header arrived");
      end
    end
    fabric.latency_min = 2;
    fabric.latency_max = 60;
    progress("clean service after the cancel");
    service(3, OUT_ADMIT, ST_DONE, STATUS_DEFINED, 1);
    check_signatures_passed();

    progress("read later than FABRIC_TIMEOUT");
    fabric_timeout = 200;
    configure();
    fabric.late_at = fabric.requests + 4;
    fabric.late_cycles = 700;
    service(2, OUT_ADMIT, ST_DONE | ST_FABRIC_TIMEOUT | ST_TEST_ABORTED, STATUS_DEFINED, 0);
    fabric.late_at = -1;
    fabric_timeout = 2048;
    configure();
    if (fabric.reads.size() != 0) begin
      bench_fail("late reads still queued after the service");
    end

    progress("clean service after the late read");
    service(2, OUT_ADMIT, ST_DONE, STATUS_DEFINED, 1);
    check_signatures_passed();

    progress("read that never returns");
    fabric_timeout = 300;
    configure();
    fabric.hang_at = fabric.requests + 2;
    service(3, OUT_ADMIT, ST_DONE | ST_FABRIC_TIMEOUT | ST_TEST_ABORTED, STATUS_DEFINED, 0);
    if (!fabric.hung) begin
      bench_fail("the fabric read was not held");
    end
    fabric.hang_at = -1;
    fabric.flush();
    fabric_timeout = 2048;
    pulse_reset(RESET_CLK, reset_length(RESET_CLK));
    configure();
    wait_window_end();

    progress("clean service after the lost read and rst_n");
    service(3, OUT_ADMIT, ST_DONE, STATUS_DEFINED, 1);
    check_signatures_passed();
  endtask

  // Cancel one service at a time in a phase seen at the pins
  task automatic do_cancel_in_phase(input string phase_name, input int core);
    core_status_t earlier;
    earlier = core_status[core];
    progress($sformatf("cancel in %s of core %0d", phase_name, core));
    clear_status();
    start_service(core);
    case (phase_name)
      "DRAIN": begin
        wait_clamp(core, 4'b0001, 5000);
        wait_cycles(30);
      end
      "HOLD": wait_clamp(core, 4'b0111, 5000);
      "SPILL": wait_count("spill", core, COUNT_SPILL_BEATS, 400, 20000);
      "TEST": wait_count("test", core, COUNT_SHIFTS, earlier.shifts + 40, 40000);
      "FILL": wait_count("fill", core, COUNT_FILL_BEATS, 300, 200000);
      "READBACK": wait_count("readback", core, COUNT_READBACK_BEATS, 300, 200000);
      default: bench_fail("unknown phase");
    endcase
    wr(REG_COMMAND, CMD_CANCEL);
    case (phase_name)
      "DRAIN", "HOLD", "SPILL": begin
        do_end_service(core, earlier, OUT_RELEASED, ST_CANCELLED, STATUS_DEFINED, 0, 0);
        do_expect_reg(REG_STATE, 32'h0, 32'h000000CF, "STATE after a cancel before TEST");
        if (core_status[core].fills_started != earlier.fills_started) begin
          bench_fail("fill after a cancel before TEST");
        end
      end
      "TEST": begin
        do_end_service(core, earlier, OUT_ADMIT, ST_DONE | ST_TEST_ABORTED, STATUS_DEFINED, 1, 0);
        if (core_status[core].patterns_checked >= pattern_count) begin
          bench_fail("TEST ran to the end despite the cancel");
        end
      end
      default: begin
        do_end_service(core, earlier, OUT_ADMIT, ST_DONE | ST_CANCEL_IGNORED, STATUS_DEFINED, 1, 1);
      end
    endcase
  endtask

  // Time from a register request to its effect at the clamp pins
  task automatic command_latency(input int core, output int latency);
    longint start;
    fork
      wr(REG_COMMAND, CMD_CANCEL);
      begin
        wait (reg_req == 1'b1);
        start = cycle;
        while (clamp[core] != 4'b0000) begin
          @(posedge clk);
        end
        latency = int'(cycle - start);
      end
    join
  endtask

  // Hold back the last beat of a spill or readback, write a register, and give the beat delay
  // cycles (plus the register port's latency) after the write starts, so that the write
  // acts at a set cycle against the end of the transfer
  task automatic write_against_last_beat(input int core, input bit readback, input int delay,
                                         input logic [7:0] address, input logic [31:0] data);
    int release_at;
    if (readback) begin
      core_config[core].hold_last_readback = -1;
    end else begin
      core_config[core].hold_last_spill = -1;
    end
    clear_status();
    start_service(core);
    if (readback) begin
      wait_count("readback", core, COUNT_READBACK_BEATS, BEATS - 1, 200000);
    end else begin
      wait_count("spill", core, COUNT_SPILL_BEATS, BEATS - 1, 20000);
    end
    wait_cycles(20);
    @(posedge reg_clk);
    release_at = int'(5.0 / period_ns) + delay;
    fork
      wr(address, data);
      begin
        if (release_at > 0) begin
          wait_cycles(release_at);
        end
        core_config[core].hold_last_readback = 0;
        core_config[core].hold_last_spill = 0;
      end
    join
  endtask

  task automatic cancel_against_last_beat(input int core, input bit readback, input int delay);
    write_against_last_beat(core, readback, delay, REG_COMMAND, CMD_CANCEL);
  endtask

  // Write TEST_TIMEOUT 0, FABRIC_TIMEOUT 0 or the second pattern base against the end of a
  // spill, and tell whether the write applied to that service's TEST; one that did not must
  // apply to the next service
  task automatic setting_against_last_beat(input int setting, input int delay, input logic [39:0] other_base,
                                           output bit applied);
    core_status_t earlier;
    logic [31:0] status;
    logic [7:0] address;
    logic [31:0] restore;
    earlier = core_status[2];
    case (setting)
      0: begin
        address = REG_TEST_TIMEOUT;
        restore = test_timeout;
      end
      1: begin
        address = REG_FABRIC_TIMEOUT;
        restore = fabric_timeout;
      end
      default: begin
        address = REG_PATTERN_BASE_LO;
        restore = pattern_base[31:0];
      end
    endcase
    fabric.first_seen = 0;
    write_against_last_beat(2, 0, delay, address, (setting == 2) ? other_base[31:0] : 32'h0);
    end_service(2, earlier, OUT_ADMIT, ST_DONE, ST_DONE, 1, 0);
    rd(REG_STATUS, status);
    case (setting)
      0: applied = (status & STATUS_DEFINED) == (ST_DONE | ST_TEST_ABORTED | ST_TEST_WATCHDOG);
      1: applied = (status & STATUS_DEFINED) == (ST_DONE | ST_TEST_ABORTED | ST_FABRIC_TIMEOUT);
      default: applied = fabric.first_addr == other_base;
    endcase
    if (!applied && (status & STATUS_DEFINED) != ST_DONE) begin
      bench_fail($sformatf("STATUS %08x after a service with a setting written at its TEST entry", status));
    end
    if (setting == 2 && (!fabric.first_seen || (fabric.first_addr != other_base && fabric.first_addr != pattern_base))) begin
      bench_fail($sformatf("first pattern read at %010x, from neither base", fabric.first_addr));
    end
    if (!applied && core_status[2].patterns_checked != pattern_count) begin
      bench_fail("TEST cut short by a setting that applies to the next service");
    end

    // A write that missed the running TEST applies to the next service
    if (!applied) begin
      fabric.first_seen = 0;
      case (setting)
        0: service(2, OUT_ADMIT, ST_DONE | ST_TEST_ABORTED | ST_TEST_WATCHDOG, STATUS_DEFINED, 0);
        1: service(2, OUT_ADMIT, ST_DONE | ST_TEST_ABORTED | ST_FABRIC_TIMEOUT, STATUS_DEFINED, 0);
        default: begin
          service(2, OUT_ADMIT, ST_DONE, STATUS_DEFINED, 1);
          if (fabric.first_addr != other_base) begin
            bench_fail($sformatf("first pattern read at %010x in the service after a PATTERN_BASE_LO write in TEST", fabric.first_addr));
          end
        end
      endcase
    end
    wr(address, restore);
  endtask

  // Cancel, release and command order in every phase
  task automatic run_cancel();
    logic [31:0] state;
    int cancel_latency;
    int window_delay;
    int durations;
    power_up();
    load_patterns(8, 1);

    progress("cancel in IDLE and RELEASE outside FENCED");
    clear_status();
    wr(REG_COMMAND, CMD_CANCEL);
    wr(REG_COMMAND, CMD_RELEASE);
    expect_status(32'h0, STATUS_DEFINED, "STATUS after cancel and release in IDLE");

    core_config[2].hold_dones = 1;
    wait_cycles(40);
    cancel_in_phase("DRAIN", 2);
    core_config[2].hold_dones = 0;
    core_config[3].hold_delay = 1000000;
    cancel_in_phase("HOLD", 3);
    core_config[3].hold_delay = 3;
    cancel_in_phase("SPILL", 0);
    cancel_in_phase("TEST", 1);
    cancel_in_phase("FILL", 2);
    cancel_in_phase("READBACK", 3);

    progress("RELEASE during a service");
    begin
      core_status_t earlier;
      earlier = core_status[0];
      clear_status();
      start_service(0);
      wait_count("spill", 0, COUNT_SPILL_BEATS, 100, 20000);
      wr(REG_COMMAND, CMD_RELEASE);
      end_service(0, earlier, OUT_ADMIT, ST_DONE, STATUS_DEFINED, 1, 1);
    end

    progress("cancel in ADMIT, swept across the end of readback");
    begin
      int admit_delay;
      int outcomes [2];
      core_status_t earlier;
      service(1, OUT_ADMIT, ST_DONE, STATUS_DEFINED, 1);
      admit_delay = int'(core_status[1].hold_drop_time - core_status[1].readback_last_time);
      core_config[1].hold_dones = 1;
      clear_status();
      start_service(1);
      wait_cycles(200);
      command_latency(1, cancel_latency);
      core_config[1].hold_dones = 0;
      progress($sformatf("readback to ADMIT %0d cycles, cancel to clamp %0d cycles", admit_delay, cancel_latency));
      outcomes[0] = 0;
      outcomes[1] = 0;
      for (int offset = -3; offset <= 6; offset++) begin
        logic [31:0] status;
        earlier = core_status[1];
        cancel_against_last_beat(1, 1, cancel_latency - admit_delay - offset);
        end_service(1, earlier, OUT_ADMIT, ST_DONE, ST_DONE | ST_CANCELLED | ST_TEST_ABORTED, 1, 1);
        rd(REG_STATUS, status);
        outcomes[status[17]]++;
      end
      progress($sformatf("%0d cancels ignored, %0d after the service", outcomes[1], outcomes[0]));
      if (outcomes[0] == 0 || outcomes[1] == 0) begin
        bench_fail("the sweep did not cross the end of the service");
      end
    end

    progress("cancel and settings swept across the end of SPILL into TEST");
    begin
      string setting_names [3] = '{"TEST_TIMEOUT", "FABRIC_TIMEOUT", "PATTERN_BASE"};
      int entry_delay;
      int cancelled;
      int aborted;
      int aborted_unshifted;
      int first_in_test [4];
      logic [39:0] other_base;
      core_status_t earlier;
      service(2, OUT_ADMIT, ST_DONE, STATUS_DEFINED, 1);
      entry_delay = int'(core_status[2].test_rise_time - core_status[2].spill_last_time);
      progress($sformatf("last spill beat to output hold %0d cycles", entry_delay));
      other_base = pattern_base + 40'h0010_0000;
      fabric.copy_pattern_set(other_base);
      cancelled = 0;
      aborted = 0;
      aborted_unshifted = 0;
      first_in_test = '{99, 99, 99, 99};

      // Each step moves the end of the spill one cycle earlier against the write
      for (int offset = -3; offset <= 12; offset++) begin
        int delay;
        int fail_pattern;
        delay = cancel_latency - entry_delay - offset;

        // Leave a first failing pattern from a service before
        fail_pattern = 1 + (offset + 3) % 7;
        core_config[2].flip_response = 1;
        core_config[2].flip_pattern = fail_pattern;
        core_config[2].flip_shift = 1;
        core_config[2].flip_channel = 0;
        service(2, OUT_FENCED, ST_DONE | ST_SIGNATURE_MISMATCH, STATUS_DEFINED, 1);
        core_config[2].flip_response = 0;
        release_fence(2);
        expect_reg(REG_FAIL_PATTERN, 32'h80000000 | 32'(fail_pattern), 32'h8000FFFF, "FAIL_PATTERN after a mismatch");

        earlier = core_status[2];
        cancel_against_last_beat(2, 0, delay);
        wait_cycles(40);
        if (core_status[2].tests_entered == earlier.tests_entered) begin
          // The cancel acted in SPILL, and FAIL_PATTERN keeps the earlier service's result
          end_service(2, earlier, OUT_RELEASED, ST_CANCELLED, STATUS_DEFINED, 0, 0);
          if (core_status[2].fills_started != earlier.fills_started || core_status[2].reset_pulses != earlier.reset_pulses) begin
            bench_fail("core reset or fill after a cancel in SPILL");
          end
          expect_reg(REG_FAIL_PATTERN, 32'h80000000 | 32'(fail_pattern), 32'h8000FFFF, "FAIL_PATTERN after a cancel in SPILL");
          cancelled++;
        end else begin
          // The cancel acted in TEST: the core reset sequence, FILL, READBACK and ADMIT follow
          end_service(2, earlier, OUT_ADMIT, ST_DONE | ST_TEST_ABORTED, STATUS_DEFINED, 1, 0);
          if (core_status[2].reset_pulses != earlier.reset_pulses + 1) begin
            bench_fail($sformatf("%0d core reset pulses after a cancel in TEST at step %0d of the sweep", core_status[2].reset_pulses - earlier.reset_pulses, offset));
          end
          expect_reg(REG_FAIL_PATTERN, 32'h0, 32'h8000FFFF, $sformatf("FAIL_PATTERN after a cancel in TEST at step %0d of the sweep", offset));
          if (core_status[2].shifts == earlier.shifts) begin
            aborted_unshifted++;
          end
          if (first_in_test[3] == 99) begin
            first_in_test[3] = offset;
          end
          aborted++;
        end

        // A setting written after TEST entry applies to the next service
        for (int setting = 0; setting < 3; setting++) begin
          bit applied;
          setting_against_last_beat(setting, delay, other_base, applied);
          if (!applied && first_in_test[setting] == 99) begin
            first_in_test[setting] = offset;
          end else if (applied && first_in_test[setting] != 99) begin
            bench_fail($sformatf("%s written at step %0d applied to its service, after one at step %0d did not", setting_names[setting], offset, first_in_test[setting]));
          end
        end
      end
      progress($sformatf("%0d cancels in SPILL, %0d in TEST of which %0d before the first shift", cancelled, aborted, aborted_unshifted));
      if (cancelled == 0 || aborted_unshifted == 0) begin
        bench_fail("the sweep did not cross the start of TEST");
      end

      // A COMMAND acts one cycle after a setting written by the same access, since the sequencer
      // decodes it from a register. TEST entry takes TEST_TIMEOUT in the cycle that decides a
      // CANCEL, and the pattern engine takes its settings one cycle later, with PHASE TEST.
      for (int setting = 0; setting < 3; setting++) begin
        int lag;
        lag = first_in_test[setting] - first_in_test[3];
        progress($sformatf("%s applies to the next service from step %0d, %0d steps after the first cancel in TEST", setting_names[setting], first_in_test[setting], lag));
        if (first_in_test[setting] == 99 || first_in_test[setting] == -3) begin
          bench_fail($sformatf("the %s sweep did not cross TEST entry", setting_names[setting]));
        end else if (lag < 1 || lag > ((setting == 0) ? 1 : 2)) begin
          bench_fail($sformatf("%s is taken %0d cycles after TEST entry", setting_names[setting], lag - 1));
        end
      end
    end

    progress("cancel in CLAMP: service held by the window after rst_n");
    core_config[1].hold_delay = 1000000;
    pulse_reset(RESET_CLK, reset_length(RESET_CLK));
    configure();
    start_service(1);
    wait_clamp(1, 4'b0001, 8000);
    window_delay = int'(core_status[1].clamp_rise_time - release_cycle);
    wr(REG_COMMAND, CMD_CANCEL);
    wait_cycles(40);
    durations = 0;
    for (int shift = 0; shift < 10; shift++) begin
      longint target;
      int duration;
      core_status_t earlier;
      earlier = core_status[1];
      clear_status();
      @(posedge reg_clk);
      wait_cycles(shift);
      pulse_reset(RESET_CLK, reset_length(RESET_CLK));
      configure();
      start_service(1);
      target = release_cycle + window_delay + 2 - cancel_latency;
      while (cycle < target - 1) begin
        @(posedge clk);
      end
      wr(REG_COMMAND, CMD_CANCEL);
      wait_cycles(40);
      if (core_status[1].clamp_rises != earlier.clamp_rises + 1 || clamp[1] != 4'b0000) begin
        bench_fail($sformatf("cancel in CLAMP: clamp %04b, %0d rises", clamp[1], core_status[1].clamp_rises - earlier.clamp_rises));
      end
      duration = int'(core_status[1].clamp_fall_time - core_status[1].clamp_rise_time);
      expect_status(ST_CANCELLED, STATUS_DEFINED, $sformatf("STATUS after a cancel %0d cycles into the service", duration));
      if (duration < 8) begin
        durations++;
      end
      wait_window_end();
    end
    progress($sformatf("%0d cancels landed in CLAMP", durations));
    if (durations == 0) begin
      bench_fail("no cancel landed in CLAMP");
    end
    core_config[1].hold_delay = 1;

    progress("SERVICE swept across the end of the window after rst_n");
    begin
      int service_latency;
      int held;
      int immediate;
      longint start;
      fork
        start_service(3);
        begin
          wait (reg_req == 1'b1);
          start = cycle;
          while (clamp[3] == 4'b0000) begin
            @(posedge clk);
          end
          service_latency = int'(cycle - start);
        end
      join
      wr(REG_COMMAND, CMD_CANCEL);
      wait_cycles(40);
      held = 0;
      immediate = 0;
      for (int shift = 0; shift < 10; shift++) begin
        longint target;
        longint deadline;
        int core;
        int other;
        int rise;
        core = 2 + (shift % 2);
        other = 5 - core;
        clear_status();
        @(posedge reg_clk);
        wait_cycles(shift);
        pulse_reset(RESET_CLK, reset_length(RESET_CLK));
        configure();
        target = release_cycle + window_delay - service_latency - 4;
        while (cycle < target - 1) begin
          @(posedge clk);
        end
        wr(REG_COMMAND, CMD_SERVICE | (32'(core) << 4));
        deadline = cycle + 2000;
        while (clamp[core] == 4'b0000 && clamp[other] == 4'b0000) begin
          @(posedge clk);
          if (cycle > deadline) begin
            bench_fail("no service started at the end of the window");
          end
        end
        wait_cycles(2);
        rise = int'(core_status[core].clamp_rise_time - release_cycle);
        if (clamp[core] == 4'b0000) begin
          bench_fail($sformatf("SERVICE of core %0d at the end of the window clamped core %0d", core, other));
        end else if (rise < window_delay) begin
          bench_fail($sformatf("SERVICE in the window clamped core %0d %0d cycles after rst_n, before the window ended", core, rise));
        end
        if (rise == window_delay) begin
          held++;
        end else begin
          immediate++;
        end
        wr(REG_COMMAND, CMD_CANCEL);
        wait_cycles(40);
        expect_status(ST_CANCELLED, STATUS_DEFINED, "STATUS after a cancel of the service at the end of the window");
      end
      progress($sformatf("%0d requests held to the end of the window, %0d accepted after it", held, immediate));
      if (held == 0 || immediate == 0) begin
        bench_fail("the sweep did not cross the end of the window");
      end
    end

    progress("cancel during the core reset after TEST");
    begin
      core_status_t earlier;
      earlier = core_status[3];
      clear_status();
      start_service(3);
      while (!core_reset[3]) begin
        @(posedge clk);
      end
      wr(REG_COMMAND, CMD_CANCEL);
      end_service(3, earlier, OUT_ADMIT, ST_DONE, STATUS_DEFINED & ~ST_CANCEL_IGNORED & ~ST_TEST_ABORTED, 1, 1);
    end

    progress("RELEASE, CANCEL and SERVICE in one write while fenced");
    core_config[0].flip_response = 1;
    core_config[0].flip_pattern = 0;
    core_config[0].flip_shift = 1;
    core_config[0].flip_channel = 0;
    service(0, OUT_FENCED, ST_DONE | ST_SIGNATURE_MISMATCH, STATUS_DEFINED, 1);
    core_config[0].flip_response = 0;
    wr(REG_COMMAND, CMD_CANCEL);
    begin
      core_status_t earlier;
      earlier = core_status[2];
      clear_status();
      wr(REG_COMMAND, CMD_RELEASE | CMD_CANCEL | CMD_SERVICE | (32'h2 << 4));
      end_service(2, earlier, OUT_ADMIT, ST_DONE, STATUS_DEFINED, 1, 1);
    end
    if (clamp[0] != 4'b0000) begin
      bench_fail("core 0 still fenced after RELEASE");
    end

    progress("SERVICE replaced, then withdrawn, inside the window after rst_n");
    begin
      core_status_t earlier;
      int rises;
      longint deadline;
      wait_window_end();
      earlier = core_status[3];
      rises = core_status[1].clamp_rises;
      pulse_reset(RESET_CLK, reset_length(RESET_CLK));
      configure();
      clear_status();
      start_service(2);
      start_service(3);
      deadline = cycle + 8000;
      while (clamp[2] == 4'b0000 && clamp[3] == 4'b0000) begin
        @(posedge clk);
        if (cycle > deadline) begin
          bench_fail("no service started after the window");
        end
      end
      if (clamp[2] != 4'b0000) begin
        bench_fail("a later SERVICE of core 3 in the window did not replace the held SERVICE of core 2");
      end
      end_service(3, earlier, OUT_ADMIT, ST_DONE, STATUS_DEFINED, 1, 1);
      pulse_reset(RESET_CLK, reset_length(RESET_CLK));
      configure();
      clear_status();
      start_service(1);
      wr(REG_COMMAND, CMD_CANCEL);
      wait_window_end();
      wait_cycles(200);
      if (core_status[1].clamp_rises != rises) begin
        bench_fail("CANCEL in the window did not withdraw the held SERVICE of core 1");
      end
      expect_status(32'h0, STATUS_DEFINED & ~ST_CANCELLED, "STATUS after a SERVICE withdrawn in the window");
    end
  endtask

  localparam logic [31:0] STATUS_REVISION1 = STATUS_DEFINED | ST_REFUSED_DISABLED;

  // Watch the outputs of the selected cores, which a refused SERVICE must leave alone
  bit [3:0] quiet_cores = '0;
  logic [299:0] quiet_pins [4];
  string quiet_what;

  function automatic logic [299:0] core_pins(int k);
    return {clamp[k], lost[k], core_reset[k], spill_start[k], spill_ready[k], fill_start[k], fill_valid[k],
            fill_data[k], test_shift[k], test_capture[k], test_in[k]};
  endfunction

  always @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (quiet_cores[k] && core_pins(k) != quiet_pins[k]) begin
        bench_fail($sformatf("%s: an output of core %0d moved (clamp %04b lost %0b)", quiet_what, k, clamp[k], lost[k]));
      end
    end
  end

  task automatic quiet_start(input logic [3:0] cores, input string what);
    for (int k = 0; k < 4; k++) begin
      quiet_pins[k] = core_pins(k);
    end
    quiet_what = what;
    quiet_cores = cores;
  endtask

  task automatic quiet_stop();
    quiet_cores = '0;
  endtask

  function automatic bit clamps_unchanged(core_status_t earlier [4]);
    for (int k = 0; k < 4; k++) begin
      if (core_status[k].clamp_rises != earlier[k].clamp_rises) begin
        return 0;
      end
    end
    return 1;
  endfunction

  // Send a command with a SERVICE that must be refused in IDLE, then check pins, record and STATUS
  task automatic refused_service(input logic [31:0] command, input logic [31:0] status_value, input string what);
    logic [31:0] state;
    logic [31:0] crc;
    logic [31:0] corrected;
    core_status_t earlier [4];
    rd(REG_STATE, state);
    rd(REG_IMAGE_CRC, crc);
    rd(REG_ECC_CORRECTED, corrected);
    earlier = core_status;
    clear_status();
    quiet_start(4'hF, what);
    wr(REG_COMMAND, command);

    // Read at once, since the bit must be set before the acknowledge
    expect_status(status_value, STATUS_REVISION1, $sformatf("STATUS after %s", what));
    wait_cycles(100);
    quiet_stop();
    if (!clamps_unchanged(earlier)) begin
      bench_fail($sformatf("%s raised a clamp", what));
    end
    expect_reg(REG_STATE, state, 32'h000003FF, $sformatf("PHASE, CORE, IMAGE_VALID, FENCED and LOST after %s", what));
    expect_reg(REG_IMAGE_CRC, crc, 32'hFFFFFFFF, $sformatf("IMAGE_CRC after %s", what));
    expect_reg(REG_ECC_CORRECTED, corrected, 32'hFFFFFFFF, $sformatf("ECC_CORRECTED after %s", what));
  endtask

  localparam int WINDOW_REFUSED = -1;
  localparam int WINDOW_WITHDRAWN = -2;

  // Hold SERVICE commands in the window after rst_n alone and check how they are judged at its end
  task automatic window_case(input string what, input logic [3:0] disabled, input logic [31:0] first, input logic [31:0] second, input int late_disable, input int outcome);
    core_status_t earlier [4];
    progress(what);
    wr(REG_CORE_DISABLE, 32'(disabled));
    pulse_reset(RESET_CLK, reset_length(RESET_CLK));
    configure();
    clear_status();
    expect_reg(REG_CORE_DISABLE, 32'(disabled), 32'hFFFFFFFF, "CORE_DISABLE after rst_n alone");
    earlier = core_status;
    if (outcome < 0) begin
      quiet_start(4'hF, what);
    end
    wr(REG_COMMAND, first);
    if (second != 0) begin
      wr(REG_COMMAND, second);
    end
    if (late_disable >= 0) begin
      wr(REG_CORE_DISABLE, 32'(late_disable));
    end
    expect_reg(REG_STATE, 32'h00001000, 32'h0000104F, "STATE with a SERVICE held in the window");
    expect_status(32'h0, STATUS_REVISION1, "STATUS with a SERVICE held in the window");
    if (outcome >= 0) begin
      wait_clamp(outcome, 4'b0001, 8000);
      if (core_status[outcome].clamp_rise_time - release_cycle < longint'(4096)) begin
        bench_fail($sformatf("held SERVICE of core %0d started %0d cycles after rst_n, inside the window", outcome, core_status[outcome].clamp_rise_time - release_cycle));
      end
      end_service(outcome, earlier[outcome], OUT_ADMIT, ST_DONE, STATUS_REVISION1, 1, 1);
      for (int k = 0; k < 4; k++) begin
        if (k != outcome && core_status[k].clamp_rises != earlier[k].clamp_rises) begin
          bench_fail($sformatf("core %0d clamped by a SERVICE held in the window", k));
        end
      end
    end else begin
      wait_window_end();
      wait_cycles(100);
      quiet_stop();
      if (!clamps_unchanged(earlier)) begin
        bench_fail($sformatf("%s: a clamp rose", what));
      end
      expect_status(outcome == WINDOW_REFUSED ? ST_REFUSED_DISABLED : 32'h0, STATUS_REVISION1, $sformatf("STATUS after %s", what));
      expect_reg(REG_STATE, 32'h0, 32'h0000104F, "STATE after the window");
    end
  endtask

  // Per-core service disable
  task automatic run_disable();
    logic [31:0] state;
    logic [31:0] corrected;
    core_status_t earlier;
    core_status_t previous [4];
    realtime start;
    int cycles;
    int cancel_latency;
    int window_delay;
    int in_clamp;
    power_up();
    load_patterns(2, 1);

    progress("ID and CORE_DISABLE access");
    expect_reg(REG_ID, 32'h49465314, 32'hFFFFFFFF, "ID of revision 1");
    expect_reg(REG_CORE_DISABLE, 32'h0, 32'hFFFFFFFF, "CORE_DISABLE after power-on");
    wr(REG_CORE_DISABLE, 32'hA5A5A5A6);
    expect_reg(REG_CORE_DISABLE, 32'h6, 32'hFFFFFFFF, "CORE_DISABLE after writing A5A5A5A6");
    wr(REG_CORE_DISABLE, 32'hFFFFFFF0);
    expect_reg(REG_CORE_DISABLE, 32'h0, 32'hFFFFFFFF, "CORE_DISABLE after writing FFFFFFF0");

    // Leave a record with IMAGE_VALID, CORE 2 and a corrected count to be kept
    progress("service of core 2 with one corrected error");
    wr(REG_ECC_INJECT, inject_word(1, 2, 5));
    service(2, OUT_ADMIT, ST_DONE | ST_ECC_CORRECTED, STATUS_REVISION1, 1);
    rd(REG_STATE, state);
    rd(REG_ECC_CORRECTED, corrected);
    if (!state[STATE_IMAGE_VALID] || state[5:4] != 2'd2 || corrected == 0) begin
      bench_fail($sformatf("record after the service of core 2: STATE %08x ECC_CORRECTED %0d", state, corrected));
    end

    progress("SERVICE of a disabled core in IDLE");
    wr(REG_CORE_DISABLE, 32'h2);
    refused_service(CMD_SERVICE | (32'h1 << 4), ST_REFUSED_DISABLED, "a SERVICE of disabled core 1 in IDLE");

    progress("REFUSED_DISABLED cleared by writing 1");
    wr(REG_STATUS, ~ST_REFUSED_DISABLED);
    expect_status(ST_REFUSED_DISABLED, 32'hFFFFFFFF, "STATUS after writing 0 to REFUSED_DISABLED");
    wr(REG_STATUS, ST_REFUSED_DISABLED);
    expect_status(32'h0, 32'hFFFFFFFF, "STATUS after writing 1 to REFUSED_DISABLED");

    progress("SERVICE of core 3 while core 1 is disabled");
    service(3, OUT_ADMIT, ST_DONE, STATUS_REVISION1, 1);
    expect_reg(REG_ECC_CORRECTED, 32'h0, 32'hFFFFFFFF, "ECC_CORRECTED after an accepted SERVICE");

    progress("CORE_DISABLE written in IDLE, then SERVICE of that core");
    wait_cycles(500);
    wr(REG_CORE_DISABLE, 32'hA);
    refused_service(CMD_SERVICE | (32'h3 << 4), ST_REFUSED_DISABLED, "a SERVICE of core 3 after its bit was written in IDLE");
    expect_reg(REG_CORE_DISABLE, 32'hA, 32'hFFFFFFFF, "CORE_DISABLE written in IDLE");
    wr(REG_CORE_DISABLE, 32'h2);
    service(3, OUT_ADMIT, ST_DONE, STATUS_REVISION1, 1);

    progress("CANCEL with SERVICE of a disabled core in IDLE");
    refused_service(CMD_CANCEL | CMD_SERVICE | (32'h1 << 4), ST_REFUSED_DISABLED, "CANCEL with SERVICE of disabled core 1 in IDLE");

    progress("SERVICE of a disabled core during BIST");
    previous = core_status;
    clear_status();
    wr(REG_COMMAND, CMD_BIST);
    start = master.ack_time;
    start_service(1);
    expect_status(ST_REFUSED_BIST, STATUS_REVISION1, "STATUS after a SERVICE of disabled core 1 during BIST");
    wait_bist_done(start, cycles);
    expect_status(ST_REFUSED_BIST, STATUS_REVISION1, "STATUS after BIST with a refused SERVICE");
    if (!clamps_unchanged(previous)) begin
      bench_fail("a SERVICE refused during BIST raised a clamp");
    end

    progress("SERVICE of a disabled core with BIST_START in IDLE");
    previous = core_status;
    clear_status();
    quiet_start(4'hF, "SERVICE of disabled core 1 with BIST_START");
    wr(REG_COMMAND, CMD_SERVICE | CMD_BIST | (32'h1 << 4));
    start = master.ack_time;
    expect_status(ST_REFUSED_DISABLED, STATUS_REVISION1, "STATUS after SERVICE of disabled core 1 with BIST_START");
    check_bist_running(start);
    wait_bist_done(start, cycles);
    quiet_stop();
    report_bist();
    expect_status(ST_REFUSED_DISABLED, STATUS_REVISION1, "STATUS after the BIST started with a refused SERVICE");
    if (!clamps_unchanged(previous)) begin
      bench_fail("a SERVICE refused with BIST_START raised a clamp");
    end

    // Slow the fabric so that TEST lasts over several register accesses
    progress("SERVICE of a disabled core in DRAIN and TEST, and the bit of the serviced core set in TEST");
    wr(REG_CORE_DISABLE, 32'h1);
    fabric.latency_min = 200;
    fabric.latency_max = 400;
    core_config[2].hold_dones = 1;
    wait_cycles(40);
    earlier = core_status[2];
    previous = core_status;
    clear_status();
    start_service(2);
    wait_clamp(2, 4'b0001, 5000);
    wait_cycles(30);
    expect_reg(REG_STATE, {26'b0, 2'd2, PHASE_DRAIN}, 32'h0000003F, "STATE before the SERVICE in DRAIN");
    wr(REG_COMMAND, CMD_SERVICE);
    expect_status(ST_REFUSED_BUSY, STATUS_REVISION1, "STATUS after a SERVICE of disabled core 0 in DRAIN");
    expect_reg(REG_STATE, {26'b0, 2'd2, PHASE_DRAIN}, 32'h0000003F, "STATE after the SERVICE in DRAIN");
    core_config[2].hold_dones = 0;
    wait_clamp(2, 4'b1111, 20000);
    expect_reg(REG_STATE, {26'b0, 2'd2, PHASE_TEST}, 32'h0000003F, "STATE before the SERVICE in TEST");
    clear_status();
    wr(REG_COMMAND, CMD_SERVICE);
    expect_status(ST_REFUSED_BUSY, STATUS_REVISION1, "STATUS after a SERVICE of disabled core 0 in TEST");
    wr(REG_CORE_DISABLE, 32'h5);
    expect_reg(REG_STATE, {26'b0, 2'd2, PHASE_TEST}, 32'h0000003F, "STATE after setting the bit of core 2 in TEST");
    end_service(2, earlier, OUT_ADMIT, ST_DONE | ST_REFUSED_BUSY, STATUS_REVISION1, 1, 1);
    check_signatures_passed();
    if (core_status[0].clamp_rises != previous[0].clamp_rises) begin
      bench_fail("core 0 clamped by a SERVICE refused as busy");
    end
    fabric.latency_min = 1;
    fabric.latency_max = 8;

    progress("SERVICE of a disabled core in FENCED");
    wr(REG_CORE_DISABLE, 32'h2);
    core_config[0].flip_response = 1;
    core_config[0].flip_pattern = 0;
    core_config[0].flip_shift = 1;
    core_config[0].flip_channel = 0;
    service(0, OUT_FENCED, ST_DONE | ST_SIGNATURE_MISMATCH, STATUS_REVISION1, 1);
    core_config[0].flip_response = 0;
    wr(REG_CORE_DISABLE, 32'h3);
    previous = core_status;
    clear_status();
    start_service(1);
    expect_status(ST_REFUSED_BUSY, STATUS_REVISION1, "STATUS after a SERVICE of disabled core 1 in FENCED");
    clear_status();
    start_service(0);
    expect_status(ST_REFUSED_BUSY, STATUS_REVISION1, "STATUS after a SERVICE of the fenced and disabled core 0");
    expect_reg(REG_STATE, {22'b0, 1'b0, 1'b1, 2'b0, 2'd0, PHASE_FENCED}, 32'h0000033F, "STATE after SERVICE commands in FENCED");

    progress("RELEASE with SERVICE of a disabled core in FENCED");
    clear_status();
    quiet_start(4'hE, "RELEASE with SERVICE of disabled core 1");
    wr(REG_COMMAND, CMD_RELEASE | CMD_SERVICE | (32'h1 << 4));
    expect_status(ST_REFUSED_DISABLED, STATUS_REVISION1, "STATUS after RELEASE with SERVICE of disabled core 1 in FENCED");
    wait_cycles(100);
    quiet_stop();
    expect_reg(REG_STATE, 32'h0, 32'h0000034F, "STATE after RELEASE with SERVICE of a disabled core");
    if (clamp[0] != 4'b0000 || lost[0]) begin
      bench_fail($sformatf("core 0 clamp %04b lost %0b after RELEASE with SERVICE", clamp[0], lost[0]));
    end
    if (!clamps_unchanged(previous)) begin
      bench_fail("RELEASE with SERVICE of a disabled core raised a clamp");
    end

    progress("CANCEL with SERVICE of a disabled core in DRAIN and SPILL");
    wr(REG_CORE_DISABLE, 32'h2);
    for (int pass = 0; pass < 2; pass++) begin
      earlier = core_status[2];
      previous = core_status;
      core_config[2].hold_dones = (pass == 0);
      wait_cycles(40);
      clear_status();
      start_service(2);
      if (pass == 0) begin
        wait_clamp(2, 4'b0001, 5000);
        wait_cycles(30);
        expect_reg(REG_STATE, {26'b0, 2'd2, PHASE_DRAIN}, 32'h0000003F, "STATE before CANCEL with SERVICE in DRAIN");
      end else begin
        wait_count("spill", 2, COUNT_SPILL_BEATS, 400, 20000);
      end
      quiet_start(4'hB, "CANCEL with SERVICE of disabled core 1");

      // Time the command to the clamp fall for the sweep across CLAMP below
      fork
        wr(REG_COMMAND, CMD_CANCEL | CMD_SERVICE | (32'h1 << 4));
        begin
          longint request;
          wait (reg_req == 1'b1);
          request = cycle;
          while (clamp[2] != 4'b0000) begin
            @(posedge clk);
          end
          cancel_latency = int'(cycle - request);
        end
      join
      expect_status(ST_CANCELLED | ST_REFUSED_DISABLED, STATUS_REVISION1, $sformatf("STATUS after CANCEL with SERVICE in %s", pass == 0 ? "DRAIN" : "SPILL"));
      core_config[2].hold_dones = 0;
      end_service(2, earlier, OUT_RELEASED, ST_CANCELLED | ST_REFUSED_DISABLED, STATUS_REVISION1, 0, 0);
      quiet_stop();
      expect_reg(REG_STATE, {24'b0, 2'b00, 2'd2, PHASE_IDLE}, 32'h000000FF, "STATE after CANCEL with SERVICE");
      if (core_status[1].clamp_rises != previous[1].clamp_rises) begin
        bench_fail("CANCEL with SERVICE of disabled core 1 clamped core 1");
      end
      if (core_status[2].fills_started != earlier.fills_started) begin
        bench_fail("fill after CANCEL with SERVICE");
      end
    end

    progress("resets on CORE_DISABLE: reg_rst_n alone");
    wr(REG_CORE_DISABLE, 32'h9);
    pulse_reset(RESET_REG, reset_length(RESET_REG));
    expect_reg(REG_CORE_DISABLE, 32'h9, 32'hFFFFFFFF, "CORE_DISABLE after reg_rst_n alone");
    refused_service(CMD_SERVICE | (32'h3 << 4), ST_REFUSED_DISABLED, "a SERVICE of disabled core 3 after reg_rst_n");

    window_case("rst_n alone keeps CORE_DISABLE, held SERVICE of disabled core 1 refused", 4'h2, CMD_SERVICE | (32'h1 << 4), 32'h0, -1, WINDOW_REFUSED);
    window_case("held SERVICE of core 1, its bit set before the window end", 4'h0, CMD_SERVICE | (32'h1 << 4), 32'h0, 32'h2, WINDOW_REFUSED);
    window_case("held SERVICE of disabled core 1, its bit cleared before the window end", 4'h2, CMD_SERVICE | (32'h1 << 4), 32'h0, 32'h0, 1);
    window_delay = int'(core_status[1].clamp_rise_time - release_cycle);
    window_case("held SERVICE of core 3 replaced by a SERVICE of disabled core 1", 4'h2, CMD_SERVICE | (32'h3 << 4), CMD_SERVICE | (32'h1 << 4), -1, WINDOW_REFUSED);
    window_case("held SERVICE of disabled core 1 replaced by a SERVICE of core 3", 4'h2, CMD_SERVICE | (32'h1 << 4), CMD_SERVICE | (32'h3 << 4), -1, 3);
    window_case("held SERVICE of disabled core 1 withdrawn by CANCEL", 4'h2, CMD_SERVICE | (32'h1 << 4), CMD_CANCEL, -1, WINDOW_WITHDRAWN);
    window_case("held SERVICE of core 3, then CANCEL with SERVICE of disabled core 1", 4'h2, CMD_SERVICE | (32'h3 << 4), CMD_CANCEL | CMD_SERVICE | (32'h1 << 4), -1, WINDOW_REFUSED);

    // Start CLAMP at a known cycle by holding a SERVICE to the window end
    progress("CANCEL with SERVICE of a disabled core, swept across CLAMP");
    core_config[2].hold_delay = 1000000;
    in_clamp = 0;
    for (int shift = 0; shift < 10; shift++) begin
      longint target;
      int duration;
      earlier = core_status[2];
      previous = core_status;
      @(posedge reg_clk);
      wait_cycles(shift);
      pulse_reset(RESET_CLK, reset_length(RESET_CLK));
      configure();
      clear_status();
      start_service(2);
      target = release_cycle + window_delay + 2 - cancel_latency;
      while (cycle < target - 1) begin
        @(posedge clk);
      end
      wr(REG_COMMAND, CMD_CANCEL | CMD_SERVICE | (32'h1 << 4));
      wait_cycles(40);
      if (core_status[2].clamp_rises != earlier.clamp_rises + 1 || clamp[2] != 4'b0000 || core_status[1].clamp_rises != previous[1].clamp_rises) begin
        bench_fail($sformatf("CANCEL with SERVICE near CLAMP: core 2 clamp %04b after %0d rises, core 1 %0d rises", clamp[2], core_status[2].clamp_rises - earlier.clamp_rises, core_status[1].clamp_rises - previous[1].clamp_rises));
      end
      duration = int'(core_status[2].clamp_fall_time - core_status[2].clamp_rise_time);
      expect_status(ST_CANCELLED | ST_REFUSED_DISABLED, STATUS_REVISION1, $sformatf("STATUS after CANCEL with SERVICE %0d cycles into the service", duration));
      if (duration < 8) begin
        in_clamp++;
      end
    end
    progress($sformatf("%0d of 10 commands landed in CLAMP", in_clamp));
    if (in_clamp == 0) begin
      bench_fail("no CANCEL with SERVICE landed in CLAMP");
    end
    core_config[2].hold_delay = 2;

    progress("resets on CORE_DISABLE: por_n");
    wr(REG_CORE_DISABLE, 32'hF);
    refused_service(CMD_SERVICE | (32'h0 << 4), ST_REFUSED_DISABLED, "a SERVICE of disabled core 0 before por_n");
    pulse_reset(RESET_POR, reset_length(RESET_POR));
    configure();
    expect_reg(REG_CORE_DISABLE, 32'h0, 32'hFFFFFFFF, "CORE_DISABLE after por_n");
    expect_status(32'h0, 32'hFFFFFFFF, "STATUS after por_n");
    service(1, OUT_ADMIT, ST_DONE, STATUS_REVISION1, 1);
    check_signatures_passed();
    expect_reg(REG_ID, 32'h49465314, 32'hFFFFFFFF, "ID at the end");
  endtask

  // Kit SRAM instance of each BIST_FAIL bit, named below the design
  function automatic string macro_site(int index);
    if (index < 10) begin
      return $sformatf("u_store.g_bank[%0d].u_bank.u_data%0d.u_macro", index / 2, index % 2);
    end else if (index < 15) begin
      return $sformatf("u_store.g_bank[%0d].u_bank.u_check.u_macro", index - 10);
    end else if (index < 17) begin
      return $sformatf("u_store.u_tag%0d.u_macro", index - 15);
    end else if (index < 21) begin
      return $sformatf("u_pattern.g_stim[%0d].u_stim.u_macro", index - 17);
    end
    return "u_pattern.u_sig.u_macro";
  endfunction

  function automatic string macro_type(int index);
    if (index >= 10 && index < 15) begin
      return "fakeram7_256x32";
    end else if (index == 15 || index == 16 || index == 21) begin
      return "fakeram_256x64";
    end
    return "fakeram_256x128";
  endfunction

  function automatic int macro_bits(int index);
    case (macro_type(index))
      "fakeram7_256x32": return 32;
      "fakeram_256x64": return 64;
      default: return 128;
    endcase
  endfunction

  // Stop unless a plant is bound into each of the 22 macros
  task automatic check_plant_sites();
    if (plant_sites.size() != 22) begin
      bench_fail($sformatf("%0d SRAM plants bound, 22 expected (build with tb/ifs_plant.sv)", plant_sites.size()));
      return;
    end
    for (int m = 0; m < 22; m++) begin
      if (!plant_types.exists(macro_site(m)) || plant_types[macro_site(m)] != macro_type(m)) begin
        bench_fail($sformatf("no %s plant at %s", macro_type(m), macro_site(m)));
        return;
      end
    end
    progress("a plant is bound into each of the 22 macros");
  endtask

  // Run BIST and read its results over the register port
  task automatic bist_for_results(output logic [31:0] fails, output int cycles);
    logic [31:0] state;
    realtime start;
    longint deadline;
    foreach (plant_sites[i]) begin
      plant_accesses[plant_sites[i]] = 0;
    end
    clear_status();
    plant_counting = 1;
    wr(REG_COMMAND, CMD_BIST);
    start = master.ack_time;
    deadline = cycle + 20000;
    do begin
      rd(REG_STATE, state);
      if (cycle > deadline) begin
        bench_fail("BIST_DONE never rose");
      end
    end while (!state[STATE_BIST_DONE]);
    cycles = int'((master.ack_time - start) / period_ns);
    plant_counting = 0;

    // BIST_DONE may lead the return to IDLE by a cycle
    if (state[3:0] == PHASE_BIST) begin
      rd(REG_STATE, state);
    end
    rd(REG_BIST_FAIL, fails);
    if (state[3:0] != PHASE_IDLE || state[STATE_BIST_FAIL] != (fails != 0) || state[STATE_IMAGE_VALID]) begin
      bench_fail($sformatf("STATE %08x with BIST_FAIL %08x after BIST", state, fails));
    end
    if (cycles < 2560 || cycles >= 4000) begin
      bench_fail($sformatf("BIST took %0d cycles, outside 2,560 to 3,999", cycles));
    end
    expect_status(32'h0, STATUS_DEFINED, "STATUS after BIST");
  endtask

  // Print one row for each macro, then hold BIST_FAIL to the planted macros
  task automatic report_macros(input string plant, input logic [31:0] fails, input int cycles, input logic [31:0] planted);
    for (int m = 0; m < 22; m++) begin
      $display("RESULT bist plant=%s macro=%0d site=%s type=%s result=%s expected=%s cycles=%0d accesses=%0d",
               plant, m, macro_site(m), macro_type(m), fails[m] ? "FAIL" : "PASS", planted[m] ? "FAIL" : "PASS",
               cycles, plant_accesses[macro_site(m)]);
    end
    for (int m = 0; m < 22; m++) begin
      if (plant_accesses[macro_site(m)] != 2560) begin
        bench_fail($sformatf("macro %0d (%s) saw %0d BIST accesses, March C- makes 2,560", m, macro_site(m), plant_accesses[macro_site(m)]));
      end
    end
    if (fails != planted) begin
      bench_fail($sformatf("BIST_FAIL reads %08x with plant %s, expected %08x", fails, plant, planted));
    end
  endtask

  // Stick one cell of a macro, at an address and bit that differ from macro to macro
  function automatic plant_stuck_t stuck_cell(int index);
    plant_stuck_t stuck;
    stuck.site = macro_site(index);
    stuck.address = (37 * index + 11) % 256;
    stuck.bit_index = (13 * index + 3) % macro_bits(index);
    stuck.value = 1'(index % 2);
    return stuck;
  endfunction

  task automatic run_bist_results();
    logic [31:0] fails;
    int cycles;
    power_up();
    check_plant_sites();
    progress("BIST with no fault planted");
    bist_for_results(fails, cycles);
    report_macros("none", fails, cycles, 32'h0);
    $display("FIGURE mbist_cycles %0d", cycles);

    // A flat netlist has no wrappers to bind the select check into
`ifdef IFS_FLAT_NETLIST
    if (select_checks == 0) begin
      progress("no BIST select check bound, as in a flat netlist");
    end else begin
      bench_fail($sformatf("%0d BIST select checks bound into a flat netlist", select_checks));
    end
`else
    if (select_checks != 22 || select_changes < 44) begin
      bench_fail($sformatf("%0d BIST select checks saw %0d select changes, 22 and 44 at least expected", select_checks, select_changes));
    end else begin
      progress($sformatf("BIST select checks in %0d wrappers saw %0d select changes", select_checks, select_changes));
    end
`endif
  endtask

  // One stuck cell in each selected macro in turn, then a clean BIST
  task automatic run_bist_plant();
    string which;
    int first;
    int last;
    int also;
    logic [31:0] fails;
    int cycles;
    power_up();
    check_plant_sites();
    if (!$value$plusargs("plant=%s", which)) begin
      bench_fail("+plant=N (0 to 21) or +plant=all is needed");
    end
    if (which == "all") begin
      first = 0;
      last = 21;
    end else begin
      first = which.atoi();
      last = first;
      if (first < 0 || first > 21 || $sformatf("%0d", first) != which) begin
        bench_fail($sformatf("+plant=%s is no macro index", which));
      end
    end
    if (!$value$plusargs("plant_also=%d", also)) begin
      also = -1;
    end
    for (int m = first; m <= last; m++) begin
      plant_stuck_t stuck;
      stuck = stuck_cell(m);
      plant_stucks.delete();
      plant_stucks.push_back(stuck);
      if (also >= 0) begin
        plant_stucks.push_back(stuck_cell(also));
      end
      progress($sformatf("BIST with bit %0d of word %0d stuck at %0b in macro %0d (%s)", stuck.bit_index, stuck.address, stuck.value, m, stuck.site));
      bist_for_results(fails, cycles);
      report_macros($sformatf("%0d:w%0d.b%0d=%0b", m, stuck.address, stuck.bit_index, stuck.value), fails, cycles, 32'h1 << m);
    end
    plant_stucks.delete();
    progress("BIST after the plants are removed");
    bist_for_results(fails, cycles);
    report_macros("removed", fails, cycles, 32'h0);
  endtask

  // Image beat held in a bank word: data beats 9g to 9g+7 in banks 0 to 3, register beats in bank 4
  function automatic int store_beat(int bank, int word);
    int data_beat;
    data_beat = 256 * bank + word;
    if (data_beat < 1024) begin
      return 9 * (data_beat / 8) + data_beat % 8;
    end
    if (data_beat >= 1024 + BEATS - 1152) begin
      bench_fail($sformatf("bank %0d word %0d holds no image beat", bank, word));
    end
    return 1152 + data_beat - 1024;
  endfunction

  function automatic int restored_differences(int core);
    int count;
    count = 0;
    for (int i = 0; i < BEATS; i++) begin
      if (image_restored[core][i] != stored_beat(i, image_saved[core][i])) begin
        count++;
      end
    end
    return count;
  endfunction

  // Print the outcome of one readback case at the registers and pins
  task automatic report_readback(input int core, input string name, input string plant, input string outcome);
    logic [31:0] state;
    logic [31:0] status;
    logic [31:0] corrected;
    rd(REG_STATE, state);
    rd(REG_STATUS, status);
    rd(REG_ECC_CORRECTED, corrected);
    if (corrected != 0) begin
      bench_fail($sformatf("ECC_CORRECTED reads %0d after the %s case of core %0d", corrected, name, core));
    end
    $display("RESULT readback core=%0d case=%s plant=%s outcome=%s state=%08x status=%08x clamp=%04b lost=%0b corrected=%0d differing=%0d",
             core, name, plant, outcome, state, status, clamp[core], lost[core], corrected, restored_differences(core));
  endtask

  task automatic readback_clean(int core);
    progress($sformatf("clean service of core %0d", core));
    service(core, OUT_ADMIT, ST_DONE, STATUS_DEFINED, 1);
    if (restored_differences(core) != 0) begin
      bench_fail($sformatf("core %0d restored %0d beats unlike its image", core, restored_differences(core)));
    end
    report_readback(core, "clean", "none", "ADMIT");
  endtask

  task automatic readback_mismatch(int core);
    int beat;
    beat = 97 + 311 * core;
    progress($sformatf("readback beat %0d of core %0d returned with bit 37 flipped", beat, core));
    core_config[core].corrupt_readback = 1;
    core_config[core].corrupt_beat = beat;
    service(core, OUT_LOST, ST_DONE | ST_READBACK_MISMATCH, STATUS_DEFINED, 1);
    core_config[core].corrupt_readback = 0;
    report_readback(core, "readback_mismatch", $sformatf("beat%0d.b37", beat), "LOST");
    release_fence(core);
  endtask

  // Flip stored bits while the core is in TEST, between its spill and its fill
  task automatic service_with_flips(int core, logic [31:0] status_value);
    core_status_t earlier;
    longint deadline;
    bit pending;
    earlier = core_status[core];
    clear_status();
    start_service(core);
    wait_clamp(core, 4'b1111, 100000);
    foreach (plant_flips[i]) begin
      plant_flips[i].done = 0;
    end
    deadline = cycle + 10;
    do begin
      @(posedge clk);
      pending = 0;
      foreach (plant_flips[i]) begin
        pending |= !plant_flips[i].done;
      end
      if (cycle > deadline) begin
        bench_fail("planted flips were not applied");
      end
    end while (pending);
    if (clamp[core] != 4'b1111) begin
      bench_fail($sformatf("core %0d left TEST before the flips were applied", core));
    end
    end_service(core, earlier, OUT_LOST, status_value, STATUS_DEFINED, 1, 1);
  endtask

  function automatic void plant_flip(int macro, int word, int bit_index);
    plant_flip_t flip;
    flip.site = macro_site(macro);
    flip.address = word;
    flip.bit_index = bit_index;
    flip.done = 1;
    plant_flips.push_back(flip);
  endfunction

  // Two data bits of one lane in one stored word, a double error
  task automatic readback_double(int core, int bits);
    int bank;
    int lane;
    int word;
    int beat;
    int first;
    int second;
    string plant;
    bank = (core == 3) ? 4 : core;
    lane = core;
    word = (29 + 61 * core) % ((bank == 4) ? 128 : 256);
    beat = store_beat(bank, word);
    first = 3 + 5 * core;
    second = 41 + 3 * core;
    plant_flips.delete();
    plant_flip(2 * bank + lane / 2, word, 64 * (lane % 2) + first);
    fill_error_mask[core][beat][64 * lane + first] = 1'b1;
    plant = $sformatf("%s.w%0d.b%0d", macro_site(2 * bank + lane / 2), word, 64 * (lane % 2) + first);
    if (bits > 1) begin
      plant_flip(2 * bank + lane / 2, word, 64 * (lane % 2) + second);
      fill_error_mask[core][beat][64 * lane + second] = 1'b1;
      plant = $sformatf("%s+b%0d", plant, 64 * (lane % 2) + second);
    end
    progress($sformatf("%0d stored bits of lane %0d flipped in bank %0d word %0d (beat %0d) of core %0d", bits, lane, bank, word, beat, core));
    service_with_flips(core, ST_DONE | ST_ECC_UNCORRECTABLE | ST_CRC_MISMATCH | ST_READBACK_MISMATCH);
    fill_error_mask[core][beat] = '0;
    plant_flips.delete();
    report_readback(core, "double_bit", plant, "LOST");
    release_fence(core);
  endtask

  // Data bit j and check bit 0 of a lane, for each j whose column lacks check bit 0
  // The syndrome is the column with bit 0 set, which a comparator that ignores syndrome bit 0
  // takes for a single error at bit j.
  task automatic readback_syndrome(int core);
    int word;
    int beat;
    int bank;
    bank = 1;
    word = 0;
    plant_flips.delete();
    for (int lane = 0; lane < 4; lane++) begin
      for (int j = 0; j < 64; j++) begin
        if (!hsiao_column(j)[0]) begin
          beat = store_beat(bank, word);
          plant_flip(2 * bank + lane / 2, word, 64 * (lane % 2) + j);
          plant_flip(10 + bank, word, 8 * lane);
          fill_error_mask[core][beat][64 * lane + j] = 1'b1;
          word++;
        end
      end
    end
    progress($sformatf("%0d double errors of a data bit and check bit 0 in bank %0d of core %0d", word, bank, core));
    service_with_flips(core, ST_DONE | ST_ECC_UNCORRECTABLE | ST_CRC_MISMATCH | ST_READBACK_MISMATCH);
    for (int i = 0; i < BEATS; i++) begin
      fill_error_mask[core][i] = '0;
    end
    plant_flips.delete();
    report_readback(core, "syndrome_sweep", $sformatf("bank%0d.w0-%0d.lanes0-3", bank, word - 1), "LOST");
    release_fence(core);
  endtask

  // Readback compare of each core: clean, a wrong readback beat, a double error in the store
  task automatic run_readback();
    string which;
    int only;
    int bits;
    power_up();
    load_patterns(2, 1);
    check_plant_sites();
    if (!$value$plusargs("case=%s", which)) begin
      which = "all";
    end
    if (!$value$plusargs("core=%d", only)) begin
      only = -1;
    end
    if (!$value$plusargs("plant_bits=%d", bits)) begin
      bits = 2;
    end
    if (which != "all" && which != "services" && which != "syndrome") begin
      bench_fail($sformatf("+case=%s is none of all, services and syndrome", which));
    end
    if (which != "syndrome") begin
      for (int k = 0; k < 4; k++) begin
        if (only < 0 || only == k) begin
          readback_clean(k);
          readback_mismatch(k);
          readback_double(k, bits);
        end
      end
    end
    if (which != "services") begin
      readback_syndrome(only < 0 ? 2 : only);
    end
  endtask

  // Check a time-out swept one cycle at a time across another event that ends the same phase
  // Each point gives the cycles from a fixed reference to the end of the phase. The first point
  // must end by the expiry and the last one by the other event, so their ends give the expiry's
  // offset and the other event's cycle, and the events meet where the two agree. This takes both
  // events to leave the phase by the same path, as two causes of a release or of an abort do.
  task automatic check_meeting(input string what, input int timeouts [$], input int ends [$], input logic [31:0] statuses [$],
                               input logic [31:0] expiry_bits, input logic [31:0] both_bits, input logic [31:0] other_bits,
                               input logic [31:0] care);
    int offset;
    int other;
    int meeting;
    offset = ends[0] - timeouts[0];
    other = ends[ends.size() - 1];
    meeting = other - offset;
    if (meeting <= timeouts[0] || meeting >= timeouts[timeouts.size() - 1]) begin
      bench_fail($sformatf("%s: the sweep of %0d to %0d misses the meeting at %0d", what, timeouts[0], timeouts[timeouts.size() - 1], meeting));
    end
    foreach (timeouts[i]) begin
      int expected_end;
      logic [31:0] expected;
      string order;
      expected_end = (timeouts[i] + offset < other) ? timeouts[i] + offset : other;
      if (ends[i] != expected_end) begin
        bench_fail($sformatf("%s: time-out %0d ended the phase after %0d cycles, %0d expected from the first and last points", what, timeouts[i], ends[i], expected_end));
      end
      if (timeouts[i] < meeting) begin
        expected = expiry_bits;
        order = "expiry first";
      end else if (timeouts[i] == meeting) begin
        expected = both_bits;
        order = "both in one cycle";
      end else begin
        expected = other_bits;
        order = "expiry later";
      end
      if (((statuses[i] ^ expected) & care) != 0) begin
        bench_fail($sformatf("%s: time-out %0d (%s): STATUS %08x, expected %08x under mask %08x", what, timeouts[i], order, statuses[i], expected, care));
      end
    end
    progress($sformatf("%s: the events meet at a time-out of %0d, STATUS %08x there", what, meeting, statuses[meeting - timeouts[0]]));
  endtask

  // SERVICE and CANCEL back to back while the core holds back cK_hold_ack
  task automatic drain_cancel_point(input int core, input int timeout, output int duration, output logic [31:0] status);
    core_status_t earlier;
    earlier = core_status[core];
    wr(REG_DRAIN_TIMEOUT, timeout);
    clear_status();
    start_service(core);
    wr(REG_COMMAND, CMD_CANCEL);
    wait_cycles(20);
    if (clamp[core] != 4'b0000 || core_status[core].clamp_rises != earlier.clamp_rises + 1) begin
      bench_fail($sformatf("drain time-out %0d with CANCEL: core %0d clamp %04b after %0d rises", timeout, core, clamp[core], core_status[core].clamp_rises - earlier.clamp_rises));
    end
    if (core_status[core].spills_started != earlier.spills_started) begin
      bench_fail($sformatf("drain time-out %0d with CANCEL: the spill started", timeout));
    end
    duration = int'(core_status[core].clamp_fall_time - core_status[core].clamp_rise_time);
    rd(REG_STATUS, status);
    expect_reg(REG_STATE, 32'h0, 32'h000000CF, $sformatf("STATE after drain time-out %0d with CANCEL", timeout));
  endtask

  // Check a TEST watchdog swept across the end of the run
  // The end of the run and the watchdog leave TEST by paths of different length, so the cycle in
  // which they meet cannot be told at the pins. Every point must set the watchdog's bits or end a
  // complete run without them, and the watchdog's points come first.
  task automatic check_run_end(input string what, input int timeouts [$], input int ends [$], input logic [31:0] statuses [$],
                               input bit finished [$], input logic [31:0] expiry_bits, input logic [31:0] other_bits,
                               input logic [31:0] care);
    int offset;
    int other;
    int last_expiry;
    offset = ends[0] - timeouts[0];
    other = ends[ends.size() - 1];
    last_expiry = -1;
    foreach (timeouts[i]) begin
      int bound;
      bound = (timeouts[i] + offset < other) ? timeouts[i] + offset : other;
      if (ends[i] > bound) begin
        bench_fail($sformatf("%s: time-out %0d ended TEST after %0d cycles, later than either cause alone (%0d)", what, timeouts[i], ends[i], bound));
      end
      if (((statuses[i] ^ expiry_bits) & care) == 0) begin
        if (last_expiry != i - 1) begin
          bench_fail($sformatf("%s: time-out %0d sets the watchdog's bits after a time-out that did not", what, timeouts[i]));
        end
        last_expiry = i;
      end else if (((statuses[i] ^ other_bits) & care) == 0) begin
        if (!finished[i]) begin
          bench_fail($sformatf("%s: time-out %0d: STATUS %08x without the watchdog's bits, and the run was not complete", what, timeouts[i], statuses[i]));
        end
      end else begin
        bench_fail($sformatf("%s: time-out %0d: STATUS %08x, expected %08x or %08x under mask %08x", what, timeouts[i], statuses[i], expiry_bits, other_bits, care));
      end
    end
    if (last_expiry < 0 || last_expiry == timeouts.size() - 1) begin
      bench_fail($sformatf("%s: the sweep of %0d to %0d does not cross the end of the run", what, timeouts[0], timeouts[timeouts.size() - 1]));
    end
    progress($sformatf("%s: the last time-out that sets the watchdog's bits is %0d, TEST then ends after %0d cycles", what, timeouts[last_expiry], ends[last_expiry]));
  endtask

  // Service with a TEST watchdog and a CANCEL at a fixed cycle of TEST
  // A negative delay leaves the CANCEL out.
  task automatic test_exit_point(input int core, input int timeout, input int cancel_delay, output int duration, output logic [31:0] status, output bit finished);
    core_status_t earlier;
    longint entry;
    longint leave;
    logic [31:0] low;
    logic [31:0] high;
    earlier = core_status[core];
    wr(REG_TEST_TIMEOUT, timeout);
    clear_status();
    fork
      start_service(core);
      begin
        while (clamp[core] != 4'b1111) begin
          @(posedge clk);
        end
        entry = cycle;
        fork
          begin
            while (!core_reset[core]) begin
              @(posedge clk);
            end
            leave = cycle;
          end
          begin
            if (cancel_delay >= 0) begin
              wait_cycles(cancel_delay);
              wr(REG_COMMAND, CMD_CANCEL);
            end
          end
        join
      end
    join
    duration = int'(leave - entry);
    end_service(core, earlier, OUT_ADMIT, ST_DONE, ST_DONE, 1, 0);
    rd(REG_STATUS, status);

    // Take the run as complete when every pattern was shifted and the last signature compared
    rd(REG_MISR_LO, low);
    rd(REG_MISR_HI, high);
    finished = core_status[core].patterns_checked == pattern_count && core_status[core].unload_complete && {high, low} == signature[pattern_count - 1];
  endtask

  // Sweep TEST_TIMEOUT across a CANCEL at a fixed cycle of TEST, or across the end of the run
  task automatic test_exit_sweep(input string what, input int core, input int first, input int last, input int cancel_delay,
                                 input logic [31:0] expiry_bits, input logic [31:0] both_bits, input logic [31:0] other_bits,
                                 input logic [31:0] care);
    int timeouts [$];
    int ends [$];
    logic [31:0] statuses [$];
    bit finished [$];
    progress($sformatf("%s: TEST_TIMEOUT from %0d to %0d", what, first, last));
    for (int timeout = first; timeout <= last; timeout++) begin
      int duration;
      logic [31:0] status;
      bit complete;
      test_exit_point(core, timeout, cancel_delay, duration, status, complete);
      progress($sformatf("TEST_TIMEOUT %0d: TEST ended after %0d cycles, STATUS %08x, run %s", timeout, duration, status, complete ? "complete" : "cut short"));
      timeouts.push_back(timeout);
      ends.push_back(duration);
      statuses.push_back(status);
      finished.push_back(complete);
    end
    if (cancel_delay >= 0) begin
      check_meeting(what, timeouts, ends, statuses, expiry_bits, both_bits, other_bits, care);
    end else begin
      check_run_end(what, timeouts, ends, statuses, finished, expiry_bits, other_bits, care);
    end
  endtask

  localparam int MISMATCH_REACH = 12;

  // Reset around and after the compare of a mismatching signature
  // Each service resumes from the record. The compare follows the last unload shift of its group
  // by the two-cycle channel round trip, so a reset from MISMATCH_REACH cycles after that shift on
  // must find the mismatch in the record. A reset 8 shifts before the end of the unload comes
  // before the compare and must admit the core. One near the compare may do either, but no later
  // reset may admit it again.
  task automatic reset_after_mismatch(int core);
    int length;
    int targets [$];
    int delays [$];
    int first_fenced;
    int admitted;
    length = 32 * stimulus_per_pattern;
    targets.push_back(2 * length - 8);
    delays.push_back(0);
    for (int ahead = 3; ahead > 0; ahead--) begin
      targets.push_back(2 * length - ahead);
      delays.push_back(0);
    end
    for (int delay = 0; delay <= MISMATCH_REACH; delay++) begin
      targets.push_back(2 * length);
      delays.push_back(delay);
    end
    targets.push_back(2 * length);
    delays.push_back(150);
    targets.push_back(3 * length + 20);
    delays.push_back(0);
    targets.push_back(pattern_count * length + length / 2);
    delays.push_back(0);
    core_config[core].flip_response = 1;
    core_config[core].flip_pattern = 0;
    core_config[core].flip_shift = 5;
    core_config[core].flip_channel = 7;
    first_fenced = -1;
    admitted = 0;
    foreach (targets[i]) begin
      core_status_t earlier;
      logic [31:0] state;
      int shifts;
      string point;
      point = $sformatf("rst_n %0d cycles after shift %0d of TEST", delays[i], targets[i]);
      earlier = core_status[core];
      clear_status();
      fork
        start_service(core);
        begin
          wait_count("test", core, COUNT_SHIFTS, earlier.shifts + targets[i], 40000);
          wait_cycles(delays[i]);
          pulse_reset(RESET_CLK, reset_length(RESET_CLK));
          shifts = core_status[core].shifts;
        end
      join
      wr(REG_BRIDGE_STATUS, 32'h1);
      snapshot_valid = 0;
      configure();
      wait_end(state, 400000);
      point = $sformatf("%s (%0d shifts at the pins)", point, shifts - earlier.shifts);
      if (state[3:0] == PHASE_FENCED) begin
        end_service(core, earlier, OUT_FENCED, ST_DONE | ST_SIGNATURE_MISMATCH | ST_RESET_RESUME, STATUS_DEFINED & ~ST_TEST_ABORTED, 1, 0);
        if (shifts - earlier.shifts < 2 * length) begin
          bench_fail($sformatf("%s: fenced before the unload of signature 0 was complete", point));
        end
        if (first_fenced < 0) begin
          first_fenced = i;
        end
        progress($sformatf("%s: FENCED with SIGNATURE_MISMATCH", point));
        release_fence(core);
      end else begin
        if (targets[i] > 2 * length || (targets[i] == 2 * length && delays[i] >= MISMATCH_REACH) || first_fenced >= 0) begin
          bench_fail($sformatf("%s, after signature 0 mismatched: STATE %08x, the core was not fenced", point, state));
        end
        end_service(core, earlier, OUT_ADMIT, ST_DONE | ST_RESET_RESUME, STATUS_DEFINED & ~ST_TEST_ABORTED, 1, 0);
        progress($sformatf("%s: admitted, as for a reset before the compare", point));
        admitted++;
      end
      if (i == 0 && admitted == 0) begin
        bench_fail($sformatf("%s, before the unload of signature 0 ended: the core was fenced", point));
      end
      if (core_status[core].shifts != shifts) begin
        bench_fail($sformatf("%s: TEST ran again after the reset", point));
      end
      if (core_status[core].reset_pulses == earlier.reset_pulses) begin
        bench_fail($sformatf("%s: no core reset before the resumed fill", point));
      end
      wait_window_end();
    end
    core_config[core].flip_response = 0;
    progress($sformatf("the first reset that found the mismatch fell %0d cycles after shift %0d, the last unload shift of signature 0 is %0d",
                       delays[first_fenced], targets[first_fenced], 2 * length));
  endtask

  // BIST_START swept across the end of the resume window with a SERVICE held
  // Each BIST_START must either run BIST or be refused with REFUSED_BIST, and exactly one of BIST
  // and the held SERVICE of core 0 runs.
  task automatic bist_at_window_end();
    int window_delay;
    int bist_runs;
    int bist_refused;
    logic [31:0] state;
    progress("BIST_START swept across the end of the window with a SERVICE held");
    pulse_reset(RESET_CLK, reset_length(RESET_CLK));
    configure();
    start_service(0);
    wait_clamp(0, 4'b0001, 8000);
    window_delay = int'(core_status[0].clamp_rise_time - release_cycle);
    wr(REG_COMMAND, CMD_CANCEL);
    wait_cycles(40);
    bist_runs = 0;
    bist_refused = 0;
    for (int base = -24; base <= -4; base += 10) begin
      for (int shift = 0; shift < 10; shift++) begin
        longint window_end;
        longint request;
        int offset;
        int rises;
        int cycles;
        realtime start;
        clear_status();
        @(posedge reg_clk);
        wait_cycles(shift);
        pulse_reset(RESET_CLK, reset_length(RESET_CLK));
        configure();
        rises = core_status[0].clamp_rises;
        start_service(0);
        window_end = release_cycle + window_delay;
        while (cycle < window_end + base) begin
          @(posedge clk);
        end
        fork
          wr(REG_COMMAND, CMD_BIST);
          begin
            wait (reg_req == 1'b1);
            request = cycle;
          end
        join
        start = master.ack_time;
        offset = int'(request - window_end);
        while (cycle < window_end + 40) begin
          @(posedge clk);
        end
        rd(REG_STATE, state);
        if (state[3:0] == PHASE_BIST) begin
          wait_bist_done(start, cycles);
          if (core_status[0].clamp_rises != rises) begin
            bench_fail($sformatf("BIST_START %0d cycles from the window end: BIST ran and the held SERVICE clamped core 0", offset));
          end
          expect_status(ST_REFUSED_BIST, STATUS_DEFINED, $sformatf("STATUS after BIST_START %0d cycles from the window end, BIST run and the held SERVICE refused", offset));
          progress($sformatf("BIST_START %0d cycles from the window end: BIST ran, the held SERVICE was refused", offset));
          bist_runs++;
        end else if (core_status[0].clamp_rises == rises + 1) begin
          expect_status(ST_REFUSED_BIST, ST_REFUSED_BIST | ST_DONE | ST_CANCELLED, $sformatf("STATUS after BIST_START %0d cycles from the window end, the held SERVICE accepted", offset));
          wr(REG_COMMAND, CMD_CANCEL);
          wait_cycles(40);
          expect_reg(REG_STATE, 32'h0, (32'h1 << STATE_BIST_DONE) | 32'h4F, $sformatf("STATE after BIST_START %0d cycles from the window end and a CANCEL of the service", offset));
          progress($sformatf("BIST_START %0d cycles from the window end: refused, the held SERVICE ran", offset));
          bist_refused++;
        end else begin
          bench_fail($sformatf("BIST_START %0d cycles from the window end: neither BIST nor the held SERVICE runs (STATE %08x)", offset, state));
        end
      end
    end
    progress($sformatf("%0d BIST runs and %0d BIST_START refusals around the window end", bist_runs, bist_refused));
  endtask

  // Data beat of an image beat, counting line and register beats only
  function automatic int data_beat(int beat);
    if (beat >= 1152) begin
      return beat - 128;
    end
    return 8 * (beat / 9) + beat % 9;
  endfunction

  localparam int INJECT_REACH = 48;

  // Second ECC_INJECT write swept across the first flip of a spill
  // The first injection flips the first data beat. The write wins in the flip's cycle, and an
  // armed injection lands on the next data beat, so the double error in lane 2 loses the state
  // wherever the write falls. A write before the flip replaces the first injection, whose single
  // error is then never made.
  task automatic inject_at_flip(int core);
    int requests [$];
    int beats [$];
    int first_beat;
    int last_beat;
    core_config[core].traffic = 0;
    wait_cycles(200);
    for (int i = 0; i < INJECT_REACH; i++) begin
      fill_error_mask[core][i][64 * 2 + 30 +: 2] = 2'b11;
    end
    for (int delay = 22; delay <= 45; delay++) begin
      core_status_t earlier;
      longint holds;
      longint request;
      longint spill;
      logic [31:0] data;
      int beat;
      int differing;
      core_config[core].hold_delay = delay;
      earlier = core_status[core];
      clear_status();
      wr(REG_ECC_INJECT, inject_word(1, 1, 10));
      fork
        start_service(core);
        begin
          while (clamp[core] != 4'b0111) begin
            @(posedge clk);
          end
          holds = cycle;
          while (cycle < holds + 20) begin
            @(posedge clk);
          end
          fork
            wr(REG_ECC_INJECT, inject_word(2, 2, 30));
            begin
              wait (reg_req == 1'b1);
              request = cycle;
            end
          join
        end
        begin
          while (!spill_start[core]) begin
            @(posedge clk);
          end
          spill = cycle;
        end
      join
      progress($sformatf("second ECC_INJECT written %0d cycles after the spill start", int'(request - spill)));
      end_service(core, earlier, OUT_LOST, ST_DONE | ST_ECC_UNCORRECTABLE | ST_CRC_MISMATCH | ST_READBACK_MISMATCH,
                  STATUS_DEFINED & ~ST_ECC_CORRECTED, 1, 1);
      beat = -1;
      differing = 0;
      for (int i = 0; i < BEATS; i++) begin
        logic [255:0] difference;
        difference = image_restored[core][i] ^ stored_beat(i, image_saved[core][i]);
        if (difference != '0) begin
          differing++;
          beat = i;
          if (difference != (256'h3 << (64 * 2 + 30))) begin
            bench_fail($sformatf("ECC_INJECT written %0d cycles after the spill start: beat %0d restored with xor %h", int'(request - spill), i, difference));
          end
        end
      end
      if (differing != 1 || (beat < 1152 && beat % 9 == 8)) begin
        bench_fail($sformatf("ECC_INJECT written %0d cycles after the spill start: %0d beats restored with the double error, the last beat %0d", int'(request - spill), differing, beat));
      end
      rd(REG_ECC_CORRECTED, data);
      if (data != ((data_beat(beat) == 0) ? 32'd0 : 32'd2)) begin
        bench_fail($sformatf("ECC_INJECT written %0d cycles after the spill start, double error in data beat %0d: ECC_CORRECTED %0d", int'(request - spill), data_beat(beat), data));
      end
      expect_status(ST_DONE | ST_ECC_UNCORRECTABLE | ST_CRC_MISMATCH | ST_READBACK_MISMATCH | ((data_beat(beat) == 0) ? 32'h0 : ST_ECC_CORRECTED),
                    STATUS_DEFINED, $sformatf("STATUS with the double error in data beat %0d", data_beat(beat)));
      expect_reg(REG_ECC_INJECT, 32'h0, 32'h1, $sformatf("ECC_INJECT ARM after the double error in data beat %0d", data_beat(beat)));
      progress($sformatf("double error in data beat %0d, state lost", data_beat(beat)));
      requests.push_back(int'(request - spill));
      beats.push_back(data_beat(beat));
      release_fence(core);
    end

    // Later writes land on later beats, at most one data beat a cycle at full rate
    first_beat = INJECT_REACH;
    last_beat = 0;
    foreach (requests[i]) begin
      foreach (requests[j]) begin
        if (requests[j] > requests[i] && (beats[j] < beats[i] || beats[j] - beats[i] > requests[j] - requests[i])) begin
          bench_fail($sformatf("ECC_INJECT written %0d cycles after the spill start lands on data beat %0d, and %0d cycles after on data beat %0d",
                               requests[i], beats[i], requests[j], beats[j]));
        end
      end
      first_beat = (beats[i] < first_beat) ? beats[i] : first_beat;
      last_beat = (beats[i] > last_beat) ? beats[i] : last_beat;
    end
    if (first_beat != 0 || last_beat < 2) begin
      bench_fail($sformatf("the second ECC_INJECT landed on data beats %0d to %0d, which does not cross the first flip", first_beat, last_beat));
    end
    progress($sformatf("second ECC_INJECT written %0d to %0d cycles after the spill start landed on data beats %0d to %0d",
                       requests[requests.size() - 1], requests[0], first_beat, last_beat));
    for (int i = 0; i < INJECT_REACH; i++) begin
      fill_error_mask[core][i] = '0;
    end
    default_cores();
  endtask

  // Procedure server, so that each long check is built once
  localparam int OP_EXPECT_REG = 0;
  localparam int OP_CONFIGURE = 1;
  localparam int OP_WAIT_END = 2;
  localparam int OP_END_SERVICE = 3;
  localparam int OP_SERVICE = 4;
  localparam int OP_CHECK_SIGNATURES = 5;
  localparam int OP_RELEASE_FENCE = 6;
  localparam int OP_RESET_IN_PHASE = 7;
  localparam int OP_CANCEL_IN_PHASE = 8;

  int server_op;
  bit server_pending;
  int server_int [5];
  logic [31:0] server_word [3];
  string server_text;
  core_status_t server_status;

  task automatic call(int op);
    server_op = op;
    server_pending = 1;
    wait (!server_pending);
  endtask

  initial begin
    server_pending = 0;
    forever begin
      wait (server_pending);
      case (server_op)
        OP_EXPECT_REG: do_expect_reg(server_word[0][7:0], server_word[1], server_word[2], server_text);
        OP_CONFIGURE: do_configure();
        OP_WAIT_END: do_wait_end(server_word[0], server_int[0]);
        OP_END_SERVICE: do_end_service(server_int[0], server_status, server_int[1], server_word[0], server_word[1], server_int[2] != 0, server_int[3] != 0);
        OP_SERVICE: do_service(server_int[0], server_int[1], server_word[0], server_word[1], server_int[3] != 0);
        OP_CHECK_SIGNATURES: do_check_signatures_passed();
        OP_RELEASE_FENCE: do_release_fence(server_int[0]);
        OP_RESET_IN_PHASE: do_reset_in_phase(server_text, server_int[0], server_int[1], server_int[2] != 0);
        OP_CANCEL_IN_PHASE: do_cancel_in_phase(server_text, server_int[0]);
        default: bench_fail("unknown server operation");
      endcase
      server_pending = 0;
    end
  end

  task automatic expect_reg(input logic [7:0] address, input logic [31:0] value, input logic [31:0] mask, input string what);
    server_word[0] = {24'b0, address};
    server_word[1] = value;
    server_word[2] = mask;
    server_text = what;
    call(OP_EXPECT_REG);
  endtask

  task automatic expect_status(input logic [31:0] value, input logic [31:0] care, input string what);
    expect_reg(REG_STATUS, value, care, what);
  endtask

  task automatic configure();
    call(OP_CONFIGURE);
  endtask

  task automatic wait_end(output logic [31:0] state, input int limit);
    server_int[0] = limit;
    call(OP_WAIT_END);
    state = server_word[0];
  endtask

  task automatic end_service(input int core, input core_status_t earlier, input int outcome, input logic [31:0] status_value, input logic [31:0] status_care, input bit restored, input bit complete_test);
    server_int[0] = core;
    server_status = earlier;
    server_int[1] = outcome;
    server_word[0] = status_value;
    server_word[1] = status_care;
    server_int[2] = int'(restored);
    server_int[3] = int'(complete_test);
    call(OP_END_SERVICE);
  endtask

  task automatic service(input int core, input int outcome, input logic [31:0] status_value, input logic [31:0] status_care, input bit complete_test);
    server_int[0] = core;
    server_int[1] = outcome;
    server_word[0] = status_value;
    server_word[1] = status_care;
    server_int[3] = int'(complete_test);
    call(OP_SERVICE);
  endtask

  task automatic check_signatures_passed();
    call(OP_CHECK_SIGNATURES);
  endtask

  task automatic release_fence(int core);
    server_int[0] = core;
    call(OP_RELEASE_FENCE);
  endtask

  task automatic reset_in_phase(input string phase_name, input int core, input int kind, input bit resume);
    server_text = phase_name;
    server_int[0] = core;
    server_int[1] = kind;
    server_int[2] = int'(resume);
    call(OP_RESET_IN_PHASE);
  endtask

  task automatic cancel_in_phase(input string phase_name, input int core);
    server_text = phase_name;
    server_int[0] = core;
    call(OP_CANCEL_IN_PHASE);
  endtask
  // Select the run
  task automatic finish_run();
    wait_cycles(20);
`ifdef IFS_SELECT_CHECK
    // make bench binds the BIST select check into every wrapper
    if (select_checks != 22) begin
      bench_fail($sformatf("%0d BIST select checks bound, 22 expected", select_checks));
    end
    progress($sformatf("BIST select checks in %0d wrappers saw %0d select changes", select_checks, select_changes));
`endif
    progress($sformatf("done at cycle %0d", cycle));
    $display("BENCH PASS");
    $finish(0);
  endtask

  initial begin
    watchdog_cycles = 0;
    #1;
    crc32_self_test();
    progress($sformatf("seed %0d, clk period %0.3f ns", seed, period_ns));
    case (test_name)
      "workload": watchdog_cycles = 200000;
      "bist": watchdog_cycles = 600000;
      "drain": watchdog_cycles = 400000;
      "resets": watchdog_cycles = 800000;
      "transfer": watchdog_cycles = 800000;
      "registers": watchdog_cycles = 200000;
      "ecc": watchdog_cycles = 800000;
      "patterns": watchdog_cycles = 600000;
      "fabric": watchdog_cycles = 400000;
      "cancel": watchdog_cycles = 800000;
      "disable": watchdog_cycles = 400000;
      "bist_results": watchdog_cycles = 100000;
      "bist_plant": watchdog_cycles = 400000;
      "readback": watchdog_cycles = 800000;
      default: bench_fail($sformatf("unknown test %s", test_name));
    endcase
  end

  // Each run is its own process, to keep the generated code small
  initial begin
    #2;
    if (test_name == "workload") begin
      run_workload();
      finish_run();
    end
  end

  initial begin
    #2;
    if (test_name == "bist") begin
      run_bist();
      finish_run();
    end
  end

  initial begin
    #2;
    if (test_name == "drain") begin
      run_drain();
      finish_run();
    end
  end

  initial begin
    #2;
    if (test_name == "resets") begin
      run_resets();
      finish_run();
    end
  end

  initial begin
    #2;
    if (test_name == "transfer") begin
      run_transfer();
      finish_run();
    end
  end

  initial begin
    #2;
    if (test_name == "registers") begin
      run_registers();
      finish_run();
    end
  end

  initial begin
    #2;
    if (test_name == "ecc") begin
      run_ecc();
      finish_run();
    end
  end

  initial begin
    #2;
    if (test_name == "patterns") begin
      run_patterns();
      finish_run();
    end
  end

  initial begin
    #2;
    if (test_name == "fabric") begin
      run_fabric();
      finish_run();
    end
  end

  initial begin
    #2;
    if (test_name == "cancel") begin
      run_cancel();
      finish_run();
    end
  end

  initial begin
    #2;
    if (test_name == "disable") begin
      run_disable();
      finish_run();
    end
  end

  initial begin
    #2;
    if (test_name == "bist_results") begin
      run_bist_results();
      finish_run();
    end
  end

  initial begin
    #2;
    if (test_name == "bist_plant") begin
      run_bist_plant();
      finish_run();
    end
  end

  initial begin
    #2;
    if (test_name == "readback") begin
      run_readback();
      finish_run();
    end
  end

endmodule
