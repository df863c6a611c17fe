// Sequencer mutant miter

module sequencer_mutant (
  input  logic        clk,
  input  logic        rst,
  input  logic        rec_rst,
  input  logic        cmd_service,
  input  logic [1:0]  cmd_core,
  input  logic        cmd_cancel,
  input  logic        cmd_bist,
  input  logic        cmd_release,
  input  logic [31:0] cfg_drain_timeout,
  input  logic [31:0] cfg_test_timeout,
  input  logic [3:0]  sb_empty,
  input  logic [3:0]  hold_ack,
  input  logic [3:0]  protocol_error,
  input  logic        spill_done,
  input  logic [31:0] image_crc,
  input  logic        fill_primed,
  input  logic        fill_done,
  input  logic        fill_crc_ok,
  input  logic        ecc_corrected,
  input  logic        ecc_uncorrectable,
  input  logic        readback_done,
  input  logic        readback_ok,
  input  logic        test_done,
  input  logic        test_sig_fail,
  input  logic        test_fabric_error,
  input  logic        test_fabric_timeout,
  input  logic        bist_done,
  input  logic [3:0]  core_disable
);

  // Outputs of each copy
  logic [3:0]  original_phase;
  logic [1:0]  original_core;
  logic [3:0]  original_sel;
  logic [15:0] original_clamp;
  logic [3:0]  original_lost;
  logic [3:0]  original_core_reset;
  logic        original_spill_start;
  logic        original_fill_start;
  logic        original_resume_window;
  logic        original_image_valid;
  logic [31:0] original_image_crc_q;
  logic        original_fenced;
  logic        original_dp_spill_begin;
  logic        original_dp_fill_begin;
  logic        original_dp_readback_begin;
  logic        original_dp_abort;
  logic        original_test_entry;
  logic        original_test_start;
  logic        original_test_abort;
  logic        original_bist_start;
  logic        original_service_start;
  logic [17:0] original_status_set;
  logic [3:0]  original_status_protocol_cores;
  logic        original_refused_disabled;

  logic [3:0]  mutant_phase;
  logic [1:0]  mutant_core;
  logic [3:0]  mutant_sel;
  logic [15:0] mutant_clamp;
  logic [3:0]  mutant_lost;
  logic [3:0]  mutant_core_reset;
  logic        mutant_spill_start;
  logic        mutant_fill_start;
  logic        mutant_resume_window;
  logic        mutant_image_valid;
  logic [31:0] mutant_image_crc_q;
  logic        mutant_fenced;
  logic        mutant_dp_spill_begin;
  logic        mutant_dp_fill_begin;
  logic        mutant_dp_readback_begin;
  logic        mutant_dp_abort;
  logic        mutant_test_entry;
  logic        mutant_test_start;
  logic        mutant_test_abort;
  logic        mutant_bist_start;
  logic        mutant_service_start;
  logic [17:0] mutant_status_set;
  logic [3:0]  mutant_status_protocol_cores;
  logic        mutant_refused_disabled;

  // Both copies on the same inputs
  ifs_sequencer original (
    .*,
    .phase                 (original_phase),
    .core                  (original_core),
    .sel                   (original_sel),
    .clamp                 (original_clamp),
    .lost                  (original_lost),
    .core_reset            (original_core_reset),
    .spill_start           (original_spill_start),
    .fill_start            (original_fill_start),
    .resume_window         (original_resume_window),
    .image_valid           (original_image_valid),
    .image_crc_q           (original_image_crc_q),
    .fenced                (original_fenced),
    .dp_spill_begin        (original_dp_spill_begin),
    .dp_fill_begin         (original_dp_fill_begin),
    .dp_readback_begin     (original_dp_readback_begin),
    .dp_abort              (original_dp_abort),
    .test_entry            (original_test_entry),
    .test_start            (original_test_start),
    .test_abort            (original_test_abort),
    .bist_start            (original_bist_start),
    .service_start         (original_service_start),
    .status_set            (original_status_set),
    .status_protocol_cores (original_status_protocol_cores),
    .refused_disabled      (original_refused_disabled)
  );

  ifs_sequencer_mutant mutant (
    .*,
    .phase                 (mutant_phase),
    .core                  (mutant_core),
    .sel                   (mutant_sel),
    .clamp                 (mutant_clamp),
    .lost                  (mutant_lost),
    .core_reset            (mutant_core_reset),
    .spill_start           (mutant_spill_start),
    .fill_start            (mutant_fill_start),
    .resume_window         (mutant_resume_window),
    .image_valid           (mutant_image_valid),
    .image_crc_q           (mutant_image_crc_q),
    .fenced                (mutant_fenced),
    .dp_spill_begin        (mutant_dp_spill_begin),
    .dp_fill_begin         (mutant_dp_fill_begin),
    .dp_readback_begin     (mutant_dp_readback_begin),
    .dp_abort              (mutant_dp_abort),
    .test_entry            (mutant_test_entry),
    .test_start            (mutant_test_start),
    .test_abort            (mutant_test_abort),
    .bist_start            (mutant_bist_start),
    .service_start         (mutant_service_start),
    .status_set            (mutant_status_set),
    .status_protocol_cores (mutant_status_protocol_cores),
    .refused_disabled      (mutant_refused_disabled)
  );

  // First cycle
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // Start both copies from one power-up state, under both resets
  // The flops that no reset reaches power up at any value, but at the same value in both copies.
  always_comb begin
    if (!started) begin
      assume (rst);
      assume (rec_rst);
      assume (original.state_q == mutant.state_q);
      assume (original.count_q == mutant.count_q);
      assume (original.watchdog_q == mutant.watchdog_q);
      assume (original.lost_flag_q == mutant.lost_flag_q);
      assume (original.cmd_q == mutant.cmd_q);
      assume (original.cmd_core_q == mutant.cmd_core_q);
      assume (original.por_seen_q == mutant.por_seen_q);
      assume (original.window_q == mutant.window_q);
      assume (original.window_count_q == mutant.window_count_q);
      assume (original.wait_service_q == mutant.wait_service_q);
      assume (original.wait_core_q == mutant.wait_core_q);
      assume (original.rec_phase_q == mutant.rec_phase_q);
      assume (original.rec_core_q == mutant.rec_core_q);
      assume (original.rec_clamp_q == mutant.rec_clamp_q);
      assume (original.rec_lost_q == mutant.rec_lost_q);
      assume (original.rec_image_valid_q == mutant.rec_image_valid_q);
      assume (original.rec_crc_q == mutant.rec_crc_q);
      assume (original.rec_fenced_q == mutant.rec_fenced_q);
      assume (original.rec_sig_q == mutant.rec_sig_q);
      assume (original.commit_phase_we == mutant.commit_phase_we);
      assume (original.commit_phase == mutant.commit_phase);
      assume (original.commit_core_we == mutant.commit_core_we);
      assume (original.commit_core == mutant.commit_core);
      assume (original.commit_clamp_we == mutant.commit_clamp_we);
      assume (original.commit_clamp == mutant.commit_clamp);
      assume (original.commit_lost_we == mutant.commit_lost_we);
      assume (original.commit_lost == mutant.commit_lost);
      assume (original.commit_image_valid_we == mutant.commit_image_valid_we);
      assume (original.commit_image_valid == mutant.commit_image_valid);
      assume (original.commit_crc_we == mutant.commit_crc_we);
      assume (original.commit_crc == mutant.commit_crc);
      assume (original.commit_fenced_we == mutant.commit_fenced_we);
      assume (original.commit_fenced == mutant.commit_fenced);
      assume (original.commit_sig_we == mutant.commit_sig_we);
      assume (original.commit_sig == mutant.commit_sig);
      assume (original.commit_status == mutant.commit_status);
      assume (original.commit_protocol == mutant.commit_protocol);
      assume (original.dp_spill_begin == mutant.dp_spill_begin);
      assume (original.dp_fill_begin == mutant.dp_fill_begin);
      assume (original.dp_readback_begin == mutant.dp_readback_begin);
      assume (original.dp_abort == mutant.dp_abort);
      assume (original.test_entry == mutant.test_entry);
      assume (original.test_start == mutant.test_start);
      assume (original.test_abort == mutant.test_abort);
      assume (original.bist_start == mutant.bist_start);
      assume (original.service_start == mutant.service_start);
      assume (original.spill_start == mutant.spill_start);
      assume (original.fill_start == mutant.fill_start);
      assume (original.core_reset == mutant.core_reset);
    end
  end

  // Every output equal in every cycle
  always_comb begin
    output_phase: assert (original_phase == mutant_phase);
    output_core: assert (original_core == mutant_core);
    output_sel: assert (original_sel == mutant_sel);
    output_clamp: assert (original_clamp == mutant_clamp);
    output_lost: assert (original_lost == mutant_lost);
    output_core_reset: assert (original_core_reset == mutant_core_reset);
    output_spill_start: assert (original_spill_start == mutant_spill_start);
    output_fill_start: assert (original_fill_start == mutant_fill_start);
    output_resume_window: assert (original_resume_window == mutant_resume_window);
    output_image_valid: assert (original_image_valid == mutant_image_valid);
    output_image_crc_q: assert (original_image_crc_q == mutant_image_crc_q);
    output_fenced: assert (original_fenced == mutant_fenced);
    output_dp_spill_begin: assert (original_dp_spill_begin == mutant_dp_spill_begin);
    output_dp_fill_begin: assert (original_dp_fill_begin == mutant_dp_fill_begin);
    output_dp_readback_begin: assert (original_dp_readback_begin == mutant_dp_readback_begin);
    output_dp_abort: assert (original_dp_abort == mutant_dp_abort);
    output_test_entry: assert (original_test_entry == mutant_test_entry);
    output_test_start: assert (original_test_start == mutant_test_start);
    output_test_abort: assert (original_test_abort == mutant_test_abort);
    output_bist_start: assert (original_bist_start == mutant_bist_start);
    output_service_start: assert (original_service_start == mutant_service_start);
    output_status_set: assert (original_status_set == mutant_status_set);
    output_status_protocol_cores: assert (original_status_protocol_cores == mutant_status_protocol_cores);
    output_refused_disabled: assert (original_refused_disabled == mutant_refused_disabled);
  end

  // Codes of the sequencer's states and record phases
  // A wrong code here can only make the proof fail, because every invariant below is proved.
  localparam logic [4:0] StateResume = 5'd0;
  localparam logic [4:0] StateIdle   = 5'd1;
  localparam logic [4:0] StateBist   = 5'd2;
  localparam logic [3:0] PhaseIdle   = 4'd0;
  localparam logic [3:0] PhaseBist   = 4'd1;

  // Record phase and idle states
  logic [3:0] phase_ahead;
  logic       record_idle;
  logic       state_idle;

  assign phase_ahead = original.commit_phase_we ? original.commit_phase : original.rec_phase_q;
  assign record_idle = (original.rec_phase_q == PhaseIdle || original.rec_phase_q == PhaseBist)
                       && (!original.commit_phase_we || original.commit_phase == PhaseIdle
                           || original.commit_phase == PhaseBist);
  assign state_idle = original.state_q == StateResume || original.state_q == StateIdle
                      || original.state_q == StateBist;

  // Hold every other flop equal, so that induction needs no reachable start
  always_comb begin
    if (started) begin
      equal_state: assert (original.state_q == mutant.state_q);
      equal_count: assert (original.count_q == mutant.count_q);
      equal_watchdog: assert (original.watchdog_q == mutant.watchdog_q);
      equal_lost_flag: assert (original.lost_flag_q == mutant.lost_flag_q);
      equal_cmd: assert (original.cmd_q == mutant.cmd_q);
      equal_cmd_core: assert (original.cmd_core_q == mutant.cmd_core_q);
      equal_por_seen: assert (original.por_seen_q == mutant.por_seen_q);
      equal_window: assert (original.window_q == mutant.window_q);
      equal_window_count: assert (original.window_count_q == mutant.window_count_q);
      equal_wait_service: assert (original.wait_service_q == mutant.wait_service_q);
      equal_wait_core: assert (original.wait_core_q == mutant.wait_core_q);
      equal_rec_phase: assert (original.rec_phase_q == mutant.rec_phase_q);
      equal_rec_core: assert (original.rec_core_q == mutant.rec_core_q);
      equal_rec_clamp: assert (original.rec_clamp_q == mutant.rec_clamp_q);
      equal_rec_lost: assert (original.rec_lost_q == mutant.rec_lost_q);
      equal_rec_image_valid: assert (original.rec_image_valid_q == mutant.rec_image_valid_q);
      equal_rec_crc: assert (original.rec_crc_q == mutant.rec_crc_q);
      equal_rec_fenced: assert (original.rec_fenced_q == mutant.rec_fenced_q);
      equal_commit_phase_we: assert (original.commit_phase_we == mutant.commit_phase_we);
      equal_commit_phase: assert (original.commit_phase == mutant.commit_phase);
      equal_commit_core_we: assert (original.commit_core_we == mutant.commit_core_we);
      equal_commit_core: assert (original.commit_core == mutant.commit_core);
      equal_commit_clamp_we: assert (original.commit_clamp_we == mutant.commit_clamp_we);
      equal_commit_clamp: assert (original.commit_clamp == mutant.commit_clamp);
      equal_commit_lost_we: assert (original.commit_lost_we == mutant.commit_lost_we);
      equal_commit_lost: assert (original.commit_lost == mutant.commit_lost);
      equal_commit_image_valid_we: assert (original.commit_image_valid_we == mutant.commit_image_valid_we);
      equal_commit_image_valid: assert (original.commit_image_valid == mutant.commit_image_valid);
      equal_commit_crc_we: assert (original.commit_crc_we == mutant.commit_crc_we);
      equal_commit_crc: assert (original.commit_crc == mutant.commit_crc);
      equal_commit_fenced_we: assert (original.commit_fenced_we == mutant.commit_fenced_we);
      equal_commit_fenced: assert (original.commit_fenced == mutant.commit_fenced);
      equal_commit_sig: assert (original.commit_sig == mutant.commit_sig);
      equal_commit_status: assert (original.commit_status == mutant.commit_status);
      equal_commit_protocol: assert (original.commit_protocol == mutant.commit_protocol);
      equal_dp_spill_begin: assert (original.dp_spill_begin == mutant.dp_spill_begin);
      equal_dp_fill_begin: assert (original.dp_fill_begin == mutant.dp_fill_begin);
      equal_dp_readback_begin: assert (original.dp_readback_begin == mutant.dp_readback_begin);
      equal_dp_abort: assert (original.dp_abort == mutant.dp_abort);
      equal_test_entry: assert (original.test_entry == mutant.test_entry);
      equal_test_start: assert (original.test_start == mutant.test_start);
      equal_test_abort: assert (original.test_abort == mutant.test_abort);
      equal_bist_start: assert (original.bist_start == mutant.bist_start);
      equal_service_start: assert (original.service_start == mutant.service_start);
      equal_spill_start: assert (original.spill_start == mutant.spill_start);
      equal_fill_start: assert (original.fill_start == mutant.fill_start);
      equal_core_reset: assert (original.core_reset == mutant.core_reset);

      // IDLE is entered only with a commit of the IDLE phase, and nothing else is committed there
      idle_phase: assert (original.state_q != StateIdle || phase_ahead == PhaseIdle);

      // A write of rec_sig_q that only the mutant makes comes from IDLE with an idle record
      extra_write: assert (original.commit_sig_we == mutant.commit_sig_we
                           || (!original.commit_sig_we && original.state_q == StateIdle
                               && !original.commit_phase_we && original.rec_phase_q == PhaseIdle));

      // The copies of rec_sig_q differ only before a write that both make, or while no service runs
      // READBACK reads rec_sig_q, and no service reaches it before its acceptance writes it.
      stale_sig: assert (original.rec_sig_q == mutant.rec_sig_q
                         || (original.commit_sig_we && mutant.commit_sig_we)
                         || (state_idle && record_idle));
    end
  end

  // Reach the mutant's own write, and a service accepted after it
  always_comb begin
    if (started) begin
      stale_sig_reached: cover (original.rec_sig_q != mutant.rec_sig_q);
      stale_sig_service: cover (original.rec_sig_q != mutant.rec_sig_q && original.service_start);
    end
  end

endmodule
