// Testbench shared models
package ifs_tb_pkg;

  localparam int BEATS = 1280;
  localparam int CHAIN_LENGTH = 24;
  localparam int FILL_LATENCY = 4;

  // Phase codes
  localparam logic [3:0] PHASE_IDLE = 4'd0;
  localparam logic [3:0] PHASE_BIST = 4'd1;
  localparam logic [3:0] PHASE_CLAMP = 4'd2;
  localparam logic [3:0] PHASE_DRAIN = 4'd3;
  localparam logic [3:0] PHASE_SPILL = 4'd4;
  localparam logic [3:0] PHASE_TEST = 4'd5;
  localparam logic [3:0] PHASE_FILL = 4'd6;
  localparam logic [3:0] PHASE_READBACK = 4'd7;
  localparam logic [3:0] PHASE_ADMIT = 4'd8;
  localparam logic [3:0] PHASE_FENCED = 4'd9;

  // Register addresses
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_COMMAND = 8'h01;
  localparam logic [7:0] REG_STATE = 8'h02;
  localparam logic [7:0] REG_STATUS = 8'h03;
  localparam logic [7:0] REG_PATTERN_BASE_LO = 8'h04;
  localparam logic [7:0] REG_PATTERN_BASE_HI = 8'h05;
  localparam logic [7:0] REG_DRAIN_TIMEOUT = 8'h06;
  localparam logic [7:0] REG_TEST_TIMEOUT = 8'h07;
  localparam logic [7:0] REG_FABRIC_TIMEOUT = 8'h08;
  localparam logic [7:0] REG_ECC_INJECT = 8'h09;
  localparam logic [7:0] REG_ECC_CORRECTED = 8'h0A;
  localparam logic [7:0] REG_IMAGE_CRC = 8'h0B;
  localparam logic [7:0] REG_BIST_FAIL = 8'h0C;
  localparam logic [7:0] REG_MISR_LO = 8'h0D;
  localparam logic [7:0] REG_MISR_HI = 8'h0E;
  localparam logic [7:0] REG_FAIL_PATTERN = 8'h0F;
  localparam logic [7:0] REG_SCRATCH = 8'h10;
  localparam logic [7:0] REG_CYCLES = 8'h11;
  localparam logic [7:0] REG_CORE_DISABLE = 8'h12;
  localparam logic [7:0] REG_BRIDGE_STATUS = 8'h3F;

  // Command bits
  localparam logic [31:0] CMD_SERVICE = 32'h1;
  localparam logic [31:0] CMD_CANCEL = 32'h2;
  localparam logic [31:0] CMD_BIST = 32'h4;
  localparam logic [31:0] CMD_RELEASE = 32'h8;

  // State bits
  localparam int STATE_BUSY = 6;
  localparam int STATE_IMAGE_VALID = 7;
  localparam int STATE_FENCED = 8;
  localparam int STATE_LOST = 9;
  localparam int STATE_BIST_DONE = 10;
  localparam int STATE_BIST_FAIL = 11;
  localparam int STATE_RESUME_WINDOW = 12;

  // Status bits
  localparam logic [31:0] ST_DONE = 32'h1 << 0;
  localparam logic [31:0] ST_REFUSED_BIST = 32'h1 << 1;
  localparam logic [31:0] ST_REFUSED_BUSY = 32'h1 << 2;
  localparam logic [31:0] ST_DRAIN_TIMEOUT = 32'h1 << 3;
  localparam logic [31:0] ST_PROTOCOL_ERROR = 32'h1 << 4;
  localparam logic [31:0] ST_CANCELLED = 32'h1 << 5;
  localparam logic [31:0] ST_TEST_ABORTED = 32'h1 << 6;
  localparam logic [31:0] ST_FABRIC_ERROR = 32'h1 << 7;
  localparam logic [31:0] ST_FABRIC_TIMEOUT = 32'h1 << 8;
  localparam logic [31:0] ST_TEST_WATCHDOG = 32'h1 << 9;
  localparam logic [31:0] ST_SIGNATURE_MISMATCH = 32'h1 << 10;
  localparam logic [31:0] ST_ECC_CORRECTED = 32'h1 << 11;
  localparam logic [31:0] ST_ECC_UNCORRECTABLE = 32'h1 << 12;
  localparam logic [31:0] ST_CRC_MISMATCH = 32'h1 << 13;
  localparam logic [31:0] ST_READBACK_MISMATCH = 32'h1 << 14;
  localparam logic [31:0] ST_RESET_RELEASE = 32'h1 << 15;
  localparam logic [31:0] ST_RESET_RESUME = 32'h1 << 16;
  localparam logic [31:0] ST_CANCEL_IGNORED = 32'h1 << 17;
  localparam logic [31:0] ST_REFUSED_DISABLED = 32'h1 << 18;
  localparam logic [31:0] ST_PROTOCOL_CORES = 32'hF << 24;

  // Core model settings, one entry per core
  typedef struct {
    bit traffic;
    int issue_percent;
    int done_latency_max;
    int extra_issue_cycles;
    bit reuse_ids;
    bit hold_dones;
    bit stray_done;
    bit double_issue;
    bit issue_in_hold_wait;
    int hold_delay;
    bit spill_gaps;
    bit fill_gaps;
    bit stray_fill_req;
    int extra_fill_reqs;
    bit corrupt_readback;
    int corrupt_beat;
    bit flip_response;
    int flip_pattern;
    int flip_shift;
    int flip_channel;
    bit flip_twice;
    bit check_stimulus;
    bit allow_fill_error;
    int allow_fill_lane;
    int hold_last_readback;
    int hold_last_spill;
    int spill_every;
    bit tag_top_bytes;
  } core_config_t;

  // Core model counters, read by the test sequences
  typedef struct {
    int outstanding;
    int spills_started;
    int spills_done;
    int spill_beats;
    int spill_cycles;
    int fills_started;
    int fills_done;
    int fill_beats;
    int fill_latency_max;
    int readbacks_started;
    int readbacks_done;
    int readback_beats;
    int shifts;
    int captures;
    int patterns_checked;
    bit unload_complete;
    int reset_pulses;
    int tests_entered;
    int dones_sent;
    longint readback_last_time;
    longint spill_last_time;
    longint test_rise_time;
    longint clamp_rise_time;
    longint clamp_fall_time;
    longint hold_drop_time;
    int clamp_rises;
    int hold_drops;
    int hold_drop_resets;
    longint hold_rise_time;
  } core_status_t;

  core_config_t core_config [4];
  core_status_t core_status [4];
  logic [255:0] image_saved [4][BEATS];
  logic [255:0] image_restored [4][BEATS];
  logic [31:0] image_crc [4];

  // Pattern set
  int pattern_count;
  int stimulus_per_pattern;
  logic [127:0] stimulus [];
  logic [63:0] signature [];

  // Reset and checking state, kept by the top
  bit checking;
  bit clk_reset_low;
  bit clk_reset_acted;
  bit por_acted;
  int clk_reset_count;
  int reset_events;
  longint cycle;

  // Fill bits that may differ from the saved image, set where a planted error is not corrected
  logic [255:0] fill_error_mask [4][BEATS];

  // Faults planted in the SRAM models by the plant modules bound into them
  typedef struct {
    string site;
    int address;
    int bit_index;
    bit done;
  } plant_flip_t;

  typedef struct {
    string site;
    int address;
    int bit_index;
    bit value;
  } plant_stuck_t;

  string plant_sites [$];
  string plant_types [string];
  int plant_accesses [string];
  bit plant_counting;
  plant_stuck_t plant_stucks [$];
  plant_flip_t plant_flips [$];

  // Select checks bound into the SRAM wrappers, and the select changes that they saw
  int select_checks;
  int select_changes;

  // Name an instance by its path below the design, without the bound module's own name
  function automatic string design_site(string hierarchy, string bound);
    string site;
    int start;
    site = "";
    for (int i = 0; i < hierarchy.len(); i++) begin
      if (hierarchy[i] != "\\" && hierarchy[i] != " ") begin
        site = {site, string'(hierarchy[i])};
      end
    end
    start = 0;
    for (int i = 0; i + 4 <= site.len(); i++) begin
      if (site.substr(i, i + 3) == "dut.") begin
        start = i + 4;
        break;
      end
    end
    site = site.substr(start, site.len() - 1);
    if (site.len() > bound.len() + 1 && site.substr(site.len() - bound.len() - 1, site.len() - 1) == {".", bound}) begin
      site = site.substr(0, site.len() - bound.len() - 2);
    end
    return site;
  endfunction

  // Name a macro by its path below the design, the same in the RTL and in a flat netlist
  function automatic string plant_register(string hierarchy, string macro);
    string site;
    site = design_site(hierarchy, "u_plant");
    plant_sites.push_back(site);
    plant_types[site] = macro;
    plant_accesses[site] = 0;
    return site;
  endfunction

  // Column of data bit j in the Hsiao code of the specification
  function automatic logic [7:0] hsiao_column(int bit_index);
    int found;
    if (bit_index >= 56) begin
      return 8'((16'h1F1F << (bit_index - 56)) >> 8);
    end
    found = 0;
    for (int value = 0; value < 256; value++) begin
      if ($countones(8'(value)) == 3) begin
        if (found == bit_index) begin
          return 8'(value);
        end
        found++;
      end
    end
    return 8'h00;
  endfunction

  // Report a failure and stop
  function automatic void bench_fail(string message);
    $display("[%0t] ERROR %s", $time, message);
    $display("BENCH FAIL");
    $finish(0);
  endfunction

  function automatic void check_state_word(logic [31:0] state);
    if (state[3:0] > PHASE_FENCED) begin
      bench_fail($sformatf("STATE phase code %0d", state[3:0]));
    end
    if (state[STATE_BUSY] != (state[3:0] != PHASE_IDLE)) begin
      bench_fail($sformatf("STATE %08x: BUSY disagrees with the phase", state));
    end
    if (state[STATE_FENCED] != (state[3:0] == PHASE_FENCED)) begin
      bench_fail($sformatf("STATE %08x: FENCED disagrees with the phase", state));
    end
    if (state[STATE_LOST] && !state[STATE_FENCED]) begin
      bench_fail($sformatf("STATE %08x: LOST without FENCED", state));
    end
    if (state[31:13] != '0) begin
      bench_fail($sformatf("STATE %08x: reserved bits set", state));
    end
  endfunction

  function automatic logic [31:0] crc32_update(logic [31:0] crc, logic [255:0] beat, int bits);
    logic [31:0] value;
    value = crc;
    for (int b = 0; b < bits; b++) begin
      value = (value >> 1) ^ (((value[0] ^ beat[b]) == 1'b1) ? 32'hEDB88320 : 32'h0);
    end
    return value;
  endfunction

  function automatic logic [31:0] crc32_image(int core);
    logic [31:0] crc;
    crc = 32'hFFFFFFFF;
    for (int i = 0; i < BEATS; i++) begin
      crc = crc32_update(crc, image_saved[core][i], 256);
    end
    return crc ^ 32'hFFFFFFFF;
  endfunction

  // Check the CRC against the zlib check value of "123456789"
  function automatic void crc32_self_test();
    logic [255:0] text;
    logic [31:0] crc;
    text = '0;
    for (int b = 0; b < 9; b++) begin
      text[8*b +: 8] = 8'h31 + 8'(b);
    end
    crc = crc32_update(32'hFFFFFFFF, text, 72) ^ 32'hFFFFFFFF;
    if (crc != 32'hCBF43926) begin
      bench_fail($sformatf("CRC-32 model gives %08x for the check string", crc));
    end
  endfunction

  function automatic logic [255:0] random_beat(int index);
    logic [255:0] beat;
    for (int w = 0; w < 8; w++) begin
      beat[32*w +: 32] = $urandom;
    end
    if (index < 1152 && (index % 9) == 8) begin
      for (int slot = 0; slot < 4; slot++) begin
        beat[64*slot + 56 +: 8] = 8'h00;
      end
    end
    return beat;
  endfunction

  // Clear the top byte of each tag slot, which the store does not keep
  function automatic logic [255:0] stored_beat(int index, logic [255:0] beat);
    logic [255:0] value;
    value = beat;
    if (index < 1152 && (index % 9) == 8) begin
      for (int slot = 0; slot < 4; slot++) begin
        value[64*slot + 56 +: 8] = 8'h00;
      end
    end
    return value;
  endfunction

  // Decompressor ring generator and phase shifter
  function automatic logic [31:0] ring_next(logic [31:0] ring, logic [3:0] inject);
    logic feedback;
    logic [31:0] next;
    feedback = ring[31] ^ ring[21] ^ ring[1] ^ ring[0];
    next = {ring[30:0], feedback};
    next[0] = next[0] ^ inject[0];
    next[8] = next[8] ^ inject[1];
    next[16] = next[16] ^ inject[2];
    next[24] = next[24] ^ inject[3];
    return next;
  endfunction

  function automatic logic [31:0] phase_shift(logic [31:0] ring);
    logic [31:0] channels;
    for (int c = 0; c < 32; c++) begin
      channels[c] = ring[c] ^ ring[(c + 5) % 32] ^ ring[(c + 18) % 32];
    end
    return channels;
  endfunction

  function automatic logic [3:0] injector_bits(int pattern, int shift);
    logic [127:0] word;
    word = stimulus[pattern * stimulus_per_pattern + shift / 32];
    return word[4 * (shift % 32) +: 4];
  endfunction

  function automatic logic [63:0] misr_next(logic [63:0] misr, logic [31:0] responses);
    logic [63:0] next;
    next = {misr[62:0], 1'b0};
    if (misr[63]) begin
      next = next ^ 64'h1B;
    end
    return next ^ {32'b0, responses};
  endfunction

  // Capture function of the core model's chains
  typedef logic [CHAIN_LENGTH-1:0] chain_array_t [32];

  function automatic chain_array_t capture_chains(chain_array_t chains);
    chain_array_t next;
    for (int c = 0; c < 32; c++) begin
      logic [CHAIN_LENGTH-1:0] rotated;
      logic [31:0] salt;
      rotated = {chains[c][CHAIN_LENGTH-2:0], chains[c][CHAIN_LENGTH-1]};
      salt = 32'h9E3779B1 * (c + 1);
      next[c] = rotated ^ chains[(c + 1) % 32] ^ (chains[(c + 7) % 32] & chains[(c + 13) % 32]) ^ salt[CHAIN_LENGTH-1:0];
    end
    return next;
  endfunction

  // Build stimulus and expected signatures
  task automatic build_pattern_set(int patterns, int words_per_pattern);
    chain_array_t chains;
    logic [31:0] ring;
    logic [31:0] test_in;
    logic [31:0] test_out;
    logic [63:0] misr;
    int length;
    pattern_count = patterns;
    stimulus_per_pattern = words_per_pattern;
    length = 32 * words_per_pattern;
    stimulus = new[patterns * words_per_pattern];
    signature = new[patterns];
    for (int w = 0; w < patterns * words_per_pattern; w++) begin
      stimulus[w] = {$urandom, $urandom, $urandom, $urandom};
    end
    for (int c = 0; c < 32; c++) begin
      chains[c] = CHAIN_LENGTH'({$urandom, $urandom});
    end
    for (int p = 0; p <= patterns; p++) begin
      ring = '0;
      misr = '0;
      for (int j = 0; j < length; j++) begin
        if (p < patterns) begin
          ring = ring_next(ring, injector_bits(p, j));
          test_in = phase_shift(ring);
        end else begin
          test_in = '0;
        end
        for (int c = 0; c < 32; c++) begin
          test_out[c] = chains[c][CHAIN_LENGTH-1];
          chains[c] = {chains[c][CHAIN_LENGTH-2:0], test_in[c]};
        end
        misr = misr_next(misr, test_out);
      end
      if (p > 0) begin
        signature[p-1] = misr;
      end
      if (p < patterns) begin
        chains = capture_chains(chains);
      end
    end
  endtask

  function automatic int pattern_words();
    return 1 + pattern_count * stimulus_per_pattern + (pattern_count + 1) / 2;
  endfunction

  function automatic logic [127:0] pattern_word(int index);
    logic [127:0] word;
    int first_signature;
    int s;
    word = '0;
    first_signature = 1 + pattern_count * stimulus_per_pattern;
    if (index == 0) begin
      word[15:0] = 16'(pattern_count);
      word[23:16] = 8'(stimulus_per_pattern);
    end else if (index < first_signature) begin
      word = stimulus[index - 1];
    end else begin
      s = 2 * (index - first_signature);
      if (s < pattern_count) begin
        word[63:0] = signature[s];
      end
      if (s + 1 < pattern_count) begin
        word[127:64] = signature[s + 1];
      end
    end
    return word;
  endfunction

endpackage
