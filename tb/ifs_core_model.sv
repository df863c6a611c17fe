// Core model for one core port
module ifs_core_model
  import ifs_tb_pkg::*;
(
  input  logic         clk,
  input  logic [1:0]   index,
  input  logic [3:0]   clamp,
  input  logic         lost,
  input  logic         core_reset,
  output logic         hold_ack,
  output logic         txn_issue,
  output logic [5:0]   txn_issue_id,
  output logic         txn_done,
  output logic [5:0]   txn_done_id,
  input  logic         spill_start,
  output logic         spill_valid,
  output logic [255:0] spill_data,
  input  logic         spill_ready,
  input  logic         fill_start,
  output logic         fill_req,
  input  logic         fill_valid,
  input  logic [255:0] fill_data,
  input  logic         test_shift,
  input  logic         test_capture,
  input  logic [31:0]  test_in,
  output logic [31:0]  test_out
);

  int k;
  assign k = int'(index);

  // Transaction state
  bit outstanding [64];
  longint due [64];
  int stop_count;
  int hold_count;
  longint hold_ack_launch;

  // Spill and readback state
  logic [255:0] pending [BEATS];
  bit spill_previous;
  bit readback_mode;
  int spill_index;
  int spill_wait;
  longint spill_rise;
  longint spill_fall;
  bit filled;

  // Fill state
  bit fill_previous;
  int fill_sent;
  int fill_requests;
  int fill_received;
  bit history [4];
  longint request_times [$];
  longint fill_fall;

  // Clamp and core reset state
  logic [3:0] clamp_previous;
  bit lost_previous;
  longint clamp3_fall;
  bit reset_previous;
  int reset_width;
  int reset_count_at_rise;
  longint reset_fall;
  bit pulse_in_test;
  bit reset_since_spill;
  int reset_count_at_clamp;

  // Scan state
  chain_array_t chains;
  int pattern;
  int shift;
  logic [31:0] ring;
  logic [31:0] noise;
  logic [31:0] chain_out;
  logic [31:0] flip_mask;

  initial begin
    for (int id = 0; id < 64; id++) begin
      outstanding[id] = 0;
      due[id] = 0;
    end
    for (int c = 0; c < 32; c++) begin
      chains[c] = CHAIN_LENGTH'({$urandom, $urandom});
    end
    for (int h = 0; h < 4; h++) begin
      history[h] = 0;
    end
    stop_count = 0;
    hold_count = 0;
    hold_ack_launch = 0;
    spill_previous = 0;
    readback_mode = 0;
    spill_index = 0;
    spill_wait = 0;
    spill_rise = 0;
    spill_fall = -100;
    filled = 0;
    fill_previous = 0;
    fill_sent = 0;
    fill_requests = 0;
    fill_received = 0;
    fill_fall = -100;
    clamp_previous = 4'b0000;
    lost_previous = 0;
    clamp3_fall = -100;
    reset_previous = 0;
    reset_width = 0;
    reset_count_at_rise = 0;
    reset_fall = -100;
    pulse_in_test = 0;
    reset_since_spill = 0;
    reset_count_at_clamp = 0;
    pattern = 0;
    shift = 0;
    ring = '0;
    noise = '0;
    hold_ack = 0;
    txn_issue = 0;
    txn_issue_id = '0;
    txn_done = 0;
    txn_done_id = '0;
    spill_valid = 0;
    spill_data = '0;
    fill_req = 0;
  end

  // Drive scan responses
  always_comb begin
    for (int c = 0; c < 32; c++) begin
      chain_out[c] = chains[c][CHAIN_LENGTH-1];
    end
    flip_mask = '0;
    if (core_config[k].flip_response && pattern == core_config[k].flip_pattern + 1 && shift == core_config[k].flip_shift) begin
      flip_mask[core_config[k].flip_channel] = 1'b1;
    end
    if (core_config[k].flip_twice && pattern == core_config[k].flip_pattern + 3 && shift == core_config[k].flip_shift) begin
      flip_mask[core_config[k].flip_channel] = 1'b1;
    end
  end

  assign test_out = (clamp == 4'b1111) ? (chain_out ^ flip_mask) : noise;

  function automatic bit legal_transition(logic [3:0] from, logic [3:0] to);
    case ({from, to})
      8'b0000_0001: return 1;
      8'b0001_0111: return 1;
      8'b0001_0000: return 1;
      8'b0111_0001: return 1;
      8'b0111_1111: return 1;
      8'b0111_0000: return 1;
      8'b1111_0111: return 1;
      default: return 0;
    endcase
  endfunction

  function automatic string name();
    return $sformatf("core %0d", k);
  endfunction

  always @(posedge clk) begin
    longint now;
    bit done_now;
    int done_id;
    bit issue_now;
    int issue_id;
    bit request_now;
    bit expected_valid;
    int length;
    logic [31:0] expected_in;
    bit holds;
    bit late_issue;

    now = cycle;
    length = 32 * stimulus_per_pattern;
    noise <= $urandom;
    holds = (clamp[2:1] == 2'b11);

    // Check clamp codes and transitions
    if (clamp != clamp_previous) begin
      if (checking && !(clamp == 4'b0000 || clamp == 4'b0001 || clamp == 4'b0111 || clamp == 4'b1111)) begin
        bench_fail($sformatf("%s clamp %04b is no legal code", name(), clamp));
      end
      if (checking && !legal_transition(clamp_previous, clamp) && !(clamp == 4'b0000 && por_acted)) begin
        bench_fail($sformatf("%s clamp went %04b to %04b", name(), clamp_previous, clamp));
      end
      if (checking && clamp_previous == 4'b0001 && clamp == 4'b0111 && core_status[k].outstanding != 0) begin
        bench_fail($sformatf("%s holds asserted with %0d transactions outstanding", name(), core_status[k].outstanding));
      end
      if (clamp_previous == 4'b0111 && clamp == 4'b0001) begin
        core_status[k].hold_drops++;
        core_status[k].hold_drop_time = now;
        core_status[k].hold_drop_resets = clk_reset_count;
      end
      if (clamp_previous == 4'b0001 && clamp == 4'b0111) begin
        core_status[k].hold_rise_time = now;
      end
      if (checking && clamp_previous == 4'b0001 && clamp == 4'b0111 && reset_count_at_clamp == clk_reset_count && now - core_status[k].clamp_rise_time < 8) begin
        bench_fail($sformatf("%s holds rose %0d cycles after issue stop (8 at least)", name(), now - core_status[k].clamp_rise_time));
      end
      if (checking && clamp_previous == 4'b1111 && clamp == 4'b0111) begin
        if (!pulse_in_test) begin
          bench_fail($sformatf("%s left output hold without a core reset pulse", name()));
        end
        if (reset_count_at_rise == clk_reset_count && now - reset_fall != 8) begin
          bench_fail($sformatf("%s output hold fell %0d cycles after the core reset (8 expected)", name(), now - reset_fall));
        end
      end
      if (clamp_previous == 4'b0111 && clamp == 4'b1111) begin
        pattern = 0;
        shift = 0;
        ring = '0;
        pulse_in_test = 0;
        core_status[k].tests_entered++;
        core_status[k].test_rise_time = now;
        core_status[k].unload_complete = 0;
        core_status[k].patterns_checked = 0;
      end
      if (clamp_previous == 4'b0000) begin
        reset_count_at_clamp = clk_reset_count;
        core_status[k].clamp_rise_time = now;
        core_status[k].clamp_rises++;
        core_status[k].spill_beats = 0;
        core_status[k].fill_beats = 0;
        core_status[k].readback_beats = 0;
      end
      if (clamp == 4'b0000) begin
        core_status[k].clamp_fall_time = now;
        filled = 0;
      end
      if (clamp_previous[3] && !clamp[3]) begin
        clamp3_fall = now;
      end
    end
    if (checking && lost && clamp != 4'b0111) begin
      bench_fail($sformatf("%s lost with clamp %04b", name(), clamp));
    end
    clamp_previous = clamp;
    lost_previous = lost;

    // Check the core reset pulse
    if (checking && core_reset) begin
      if (clamp != 4'b1111) begin
        bench_fail($sformatf("%s core reset with clamp %04b", name(), clamp));
      end
      if (test_shift || test_capture) begin
        bench_fail($sformatf("%s scan command during core reset", name()));
      end
      if (!reset_previous) begin
        reset_width = 0;
        reset_count_at_rise = clk_reset_count;
      end
      reset_width++;
    end
    if (checking && !core_reset && reset_previous) begin
      if (reset_width != 16 && reset_count_at_rise == clk_reset_count) begin
        bench_fail($sformatf("%s core reset lasted %0d cycles (16 expected)", name(), reset_width));
      end
      reset_fall = now;
      pulse_in_test = 1;
      reset_since_spill = 1;
      core_status[k].reset_pulses++;
    end
    reset_previous = core_reset;

    // Drop every transaction at the cores' own power-on reset, which comes with por_n
    if (por_acted) begin
      for (int id = 0; id < 64; id++) begin
        outstanding[id] = 0;
      end
    end

    // Retire and issue transactions
    done_now = 0;
    done_id = 0;
    if (!core_config[k].hold_dones) begin
      for (int id = 0; id < 64; id++) begin
        if (!done_now && outstanding[id] && due[id] <= now) begin
          done_now = 1;
          done_id = id;
        end
      end
    end
    if (!done_now && !por_acted && core_config[k].stray_done) begin
      for (int id = 0; id < 64; id++) begin
        if (!done_now && !outstanding[(id + k * 16) % 64]) begin
          done_now = 1;
          done_id = (id + k * 16) % 64;
        end
      end
      core_config[k].stray_done = 0;
    end else if (done_now) begin
      outstanding[done_id] = 0;
      core_status[k].dones_sent++;
    end
    stop_count = clamp[0] ? stop_count + 1 : 0;
    hold_count = holds ? hold_count + 1 : 0;
    issue_now = 0;
    issue_id = 0;
    if (!por_acted && core_config[k].traffic && stop_count <= core_config[k].extra_issue_cycles && ($urandom % 100) < core_config[k].issue_percent) begin
      if (core_config[k].reuse_ids && done_now && ($urandom % 2) == 0) begin
        issue_now = 1;
        issue_id = done_id;
      end else begin
        issue_id = $urandom % 64;
        for (int step = 0; step < 64 && !issue_now; step++) begin
          if (!outstanding[(issue_id + step) % 64] && !(done_now && done_id == (issue_id + step) % 64)) begin
            issue_now = 1;
            issue_id = (issue_id + step) % 64;
          end
        end
      end
    end
    if (!issue_now && core_config[k].double_issue) begin
      for (int id = 0; id < 64; id++) begin
        if (!issue_now && outstanding[id] && !(done_now && done_id == id)) begin
          issue_now = 1;
          issue_id = id;
        end
      end
      if (issue_now) begin
        core_config[k].double_issue = 0;
      end
    end
    late_issue = 0;
    if (!issue_now && core_config[k].issue_in_hold_wait && holds && !hold_ack) begin
      late_issue = 1;
      for (int id = 0; id < 64; id++) begin
        if (!issue_now && !outstanding[id] && !(done_now && done_id == id)) begin
          issue_now = 1;
          issue_id = id;
        end
      end
      core_config[k].issue_in_hold_wait = 0;
    end
    if (issue_now) begin
      outstanding[issue_id] = 1;
      due[issue_id] = now + 1 + longint'($urandom % (core_config[k].done_latency_max + 1));
      if (late_issue) begin
        due[issue_id] = now + longint'(core_config[k].hold_delay) + 50;
      end
    end
    txn_done <= done_now;
    txn_done_id <= 6'(done_id);
    txn_issue <= issue_now;
    txn_issue_id <= 6'(issue_id);
    core_status[k].outstanding = 0;
    for (int id = 0; id < 64; id++) begin
      core_status[k].outstanding += int'(outstanding[id]);
    end

    // Acknowledge the holds after the programmed delay
    if (holds && hold_count > core_config[k].hold_delay) begin
      if (!hold_ack) begin
        hold_ack_launch = now;
      end
      hold_ack <= 1;
    end else begin
      hold_ack <= 0;
    end

    // Check the spill handshake
    if (checking && spill_ready && !spill_start) begin
      bench_fail($sformatf("%s spill_ready without spill_start", name()));
    end
    if (checking && spill_start && fill_start) begin
      bench_fail($sformatf("%s spill_start and fill_start together", name()));
    end
    if (spill_start && !spill_previous) begin
      if (checking) begin
        if (clamp != 4'b0111) begin
          bench_fail($sformatf("%s spill_start with clamp %04b", name(), clamp));
        end
        if (now - spill_fall < 8) begin
          bench_fail($sformatf("%s spill_start low for only %0d cycles", name(), now - spill_fall));
        end
      end
      readback_mode = filled;
      spill_index = 0;
      spill_wait = 0;
      spill_rise = now;
      if (readback_mode) begin
        core_status[k].readbacks_started++;
        core_status[k].readback_beats = 0;
      end else begin
        if (checking && !hold_ack) begin
          bench_fail($sformatf("%s spill started before hold_ack", name()));
        end
        // Expect spill_start at the pins 7 cycles after the first cycle of hold_ack
        if (checking && now - hold_ack_launch != 8) begin
          bench_fail($sformatf("%s spill_start at the pins %0d cycles after hold_ack (7 expected)", name(), now - hold_ack_launch - 1));
        end
        if (checking && core_status[k].outstanding != 0) begin
          bench_fail($sformatf("%s spill started with %0d transactions outstanding", name(), core_status[k].outstanding));
        end
        for (int i = 0; i < BEATS; i++) begin
          pending[i] = random_beat(i);
        end
        // Set the top byte of one tag slot, which the store drops
        if (core_config[k].tag_top_bytes) begin
          pending[9 * 37 + 8][64 * 2 + 56 +: 8] = 8'hA5;
        end
        core_status[k].spills_started++;
        core_status[k].spill_beats = 0;
      end
    end
    if (!spill_start && spill_previous) begin
      spill_fall = now;
    end
    if (spill_start && spill_valid && spill_ready && spill_index < BEATS) begin
      spill_index++;
      spill_wait = core_config[k].spill_every - 1;
      if (readback_mode) begin
        core_status[k].readback_beats = spill_index;
      end else begin
        core_status[k].spill_beats = spill_index;
      end
      if (spill_index == BEATS) begin
        if (readback_mode) begin
          core_status[k].readbacks_done++;
          core_status[k].readback_last_time = now;
          filled = 0;
        end else begin
          for (int i = 0; i < BEATS; i++) begin
            image_saved[k][i] = pending[i];
          end
          core_status[k].spill_cycles = int'(now - spill_rise + 1);
          core_status[k].spill_last_time = now;
          core_status[k].spills_done++;
          reset_since_spill = 0;
        end
      end
    end
    if (spill_start && spill_index < BEATS) begin
      logic [255:0] beat;
      bit offer;
      offer = core_config[k].spill_gaps ? (($urandom % 4) != 0) : 1'b1;
      // Hold back each beat for spill_every - 1 cycles after the last one taken
      if (spill_wait > 0) begin
        offer = 0;
        spill_wait--;
      end
      if (readback_mode) begin
        beat = image_restored[k][spill_index];
        if (core_config[k].corrupt_readback && spill_index == core_config[k].corrupt_beat) begin
          beat[37] = ~beat[37];
        end
        if (spill_index == BEATS - 1 && core_config[k].hold_last_readback != 0) begin
          offer = 0;
          if (core_config[k].hold_last_readback > 0) begin
            core_config[k].hold_last_readback--;
          end
        end
      end else begin
        beat = pending[spill_index];
        if (spill_index == BEATS - 1 && core_config[k].hold_last_spill != 0) begin
          offer = 0;
          if (core_config[k].hold_last_spill > 0) begin
            core_config[k].hold_last_spill--;
          end
        end
      end
      spill_valid <= offer;
      spill_data <= beat;
    end else begin
      spill_valid <= 0;
      spill_data <= '0;
    end
    spill_previous = spill_start;

    // Start and stop the restore engine
    request_now = fill_req && fill_start;
    if (fill_start && !fill_previous) begin
      if (checking) begin
        if (clamp != 4'b0111) begin
          bench_fail($sformatf("%s fill_start with clamp %04b", name(), clamp));
        end
        if (!reset_since_spill) begin
          bench_fail($sformatf("%s fill_start without a core reset since the spill", name()));
        end
        if (now - clamp3_fall < 8) begin
          bench_fail($sformatf("%s fill_start %0d cycles after output hold fell", name(), now - clamp3_fall));
        end
        if (now - fill_fall < 8) begin
          bench_fail($sformatf("%s fill_start low for only %0d cycles", name(), now - fill_fall));
        end
      end
      fill_sent = 0;
      fill_requests = 0;
      fill_received = 0;
      core_status[k].fills_started++;
      core_status[k].fill_beats = 0;
      filled = 0;
    end
    if (!fill_start && fill_previous) begin
      fill_fall = now;
    end
    fill_previous = fill_start;

    // Check fill answers against the saved image
    expected_valid = history[2];
    if (clk_reset_low) begin
      expected_valid = 0;
      for (int h = 0; h < 4; h++) begin
        history[h] = 0;
      end
      request_times.delete();
    end
    if (checking && fill_valid != expected_valid && (clk_reset_acted || !clk_reset_low)) begin
      bench_fail($sformatf("%s fill_valid %0b where the request 3 cycles before gives %0b", name(), fill_valid, expected_valid));
    end
    if (fill_valid && expected_valid && !clk_reset_low) begin
      longint latency;
      logic [255:0] difference;
      latency = now - request_times.pop_front() + 1;
      if (int'(latency) > core_status[k].fill_latency_max) begin
        core_status[k].fill_latency_max = int'(latency);
      end
      difference = fill_data ^ stored_beat(fill_received, image_saved[k][fill_received]);
      difference &= ~fill_error_mask[k][fill_received];
      if (core_config[k].allow_fill_error && fill_received == 0) begin
        difference[64*core_config[k].allow_fill_lane +: 64] = '0;
      end
      if (checking && difference != '0) begin
        bench_fail($sformatf("%s fill beat %0d differs from the saved image (xor %h)", name(), fill_received, difference));
      end
      image_restored[k][fill_received] = fill_data;
      fill_received++;
      core_status[k].fill_beats = fill_received;
      if (fill_received == BEATS) begin
        filled = 1;
        core_status[k].fills_done++;
      end
    end
    for (int h = 3; h > 0; h--) begin
      history[h] = history[h-1];
    end
    history[0] = 0;
    if (request_now) begin
      fill_requests++;
      if (fill_requests <= BEATS) begin
        history[0] = 1;
        request_times.push_back(now);
      end
    end

    // Request fill beats
    if (fill_start && fill_sent < BEATS + core_config[k].extra_fill_reqs) begin
      bit ask;
      ask = core_config[k].fill_gaps ? (($urandom % 3) != 0) : 1'b1;
      fill_req <= ask;
      if (ask) begin
        fill_sent++;
      end
    end else if (!fill_start && core_config[k].stray_fill_req) begin
      fill_req <= (($urandom % 8) == 0);
    end else begin
      fill_req <= 0;
    end

    // Shift and capture the scan chains
    if (checking && clamp != 4'b1111 && (test_shift || test_capture || test_in != '0)) begin
      bench_fail($sformatf("%s scan outputs active with clamp %04b", name(), clamp));
    end
    if (checking && test_shift && test_capture) begin
      bench_fail($sformatf("%s shift and capture together", name()));
    end
    if (test_shift) begin
      if (core_config[k].check_stimulus && checking) begin
        if (pattern < pattern_count) begin
          ring = ring_next(ring, injector_bits(pattern, shift));
          expected_in = phase_shift(ring);
        end else begin
          expected_in = '0;
        end
        if (shift >= length) begin
          bench_fail($sformatf("%s shift %0d of pattern %0d is past the pattern length %0d", name(), shift, pattern, length));
        end
        if (test_in != expected_in) begin
          bench_fail($sformatf("%s pattern %0d shift %0d test_in %08x, expected %08x", name(), pattern, shift, test_in, expected_in));
        end
      end
      for (int c = 0; c < 32; c++) begin
        chains[c] = {chains[c][CHAIN_LENGTH-2:0], test_in[c]};
      end
      shift++;
      core_status[k].shifts++;
      if (pattern == pattern_count && shift == length) begin
        core_status[k].unload_complete = 1;
      end
    end
    if (test_capture) begin
      if (checking && core_config[k].check_stimulus && (shift != length || pattern >= pattern_count)) begin
        bench_fail($sformatf("%s capture after %0d shifts of pattern %0d", name(), shift, pattern));
      end
      chains = capture_chains(chains);
      pattern++;
      shift = 0;
      ring = '0;
      core_status[k].captures++;
      core_status[k].patterns_checked = pattern;
    end
  end

endmodule
