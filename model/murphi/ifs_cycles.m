-- Core port and sequencer, cycle level

const
  CLAMP_WAIT: 8;
  CORE_STOP: 4;
  SNOOP_LAG: 4;
  ACK_FALL: 4;
  ABANDON: 4;
  START_GAP: 8;
  BEATS: 3;

type
  id_t: 0..1;
  count_t: 0..15;
  index_t: 0..BEATS;
  phase_t: enum { IDLE, CLAMP, DRAIN, HOLD, SPILL, TEST, READBACK, ADMIT };
  transfer_t: enum { X_IDLE, X_SEND, X_DONE, X_ABANDON };

var
  -- sequencer registers
  phase: phase_t;
  count: count_t;
  stop_q: boolean;
  hold_q: boolean;
  start_q: boolean;
  gap: count_t;
  beats: index_t;
  expected_tag: boolean;

  -- core port registers
  stop_pin: boolean;
  hold_pin: boolean;
  start_pin: boolean;
  ready_pin: boolean;
  issue_r: boolean;
  issue_id_r: id_t;
  done_r: boolean;
  done_id_r: id_t;
  scoreboard: array [id_t] of boolean;
  empty_q: boolean;
  ack_r: boolean;

  -- core and interconnect
  outstanding: array [id_t] of boolean;
  stop_cycles: count_t;
  hold_cycles: count_t;
  release_cycles: count_t;
  snoop_pending: boolean;
  snoop_closed: boolean;
  ack_pin: boolean;
  transfer: transfer_t;
  transfer_tag: boolean;
  transfer_index: index_t;
  abandon: count_t;

function saturate(n: count_t; limit: count_t): count_t;
begin
  if n >= limit then
    return limit;
  else
    return n + 1;
  end;
end;

procedure release_all();
begin
  stop_q := false;
  hold_q := false;
  start_q := false;
  undefine count;
  beats := 0;
  phase := IDLE;
end;

-- Core, interconnect and software choices for one cycle:
-- issue (0 none, 1 + ID), done (0 none, 1 + ID), snoop (0 none, 1 deliver, 2 complete, 3 close),
-- hold_ack, spill_valid, internal ready, software (0 none, 1 service, 2 cancel, 3 drain time-out).
ruleset issue: 0..2; done: 0..2; snoop: 0..3; ack: boolean; valid: boolean; ready: boolean; software: 0..3 do
  rule "clock"
    -- core issue duty
    (issue = 0 | ((!outstanding[issue - 1] | done = issue) & (!stop_pin | stop_cycles < CORE_STOP)))
    & (done = 0 | outstanding[done - 1])
    -- interconnect snoop and hold_ack duties
    & (snoop != 1 | (!snoop_pending & !snoop_closed & (!hold_pin | hold_cycles < SNOOP_LAG)))
    & (snoop != 2 | snoop_pending)
    & (snoop != 3 | (hold_pin & !snoop_closed))
    & (!ack | (hold_pin & (snoop_closed | hold_cycles >= SNOOP_LAG) & !snoop_pending & snoop != 1)
              | (ack_pin & !hold_pin & release_cycles < ACK_FALL))
    -- core sends only inside a transfer
    & (!valid | transfer = X_SEND | (transfer = X_ABANDON & abandon < ABANDON))
    & (!ready | start_q)
    & (software != 1 | phase = IDLE)
    & (software != 2 | phase = CLAMP | phase = DRAIN | phase = HOLD | phase = SPILL)
    & (software != 3 | phase = DRAIN | phase = HOLD)
  ==>
  var
    taken: boolean;
    empty: boolean;
  begin
    -- check the frozen core from the spill decision to the readback
    if phase = SPILL | phase = TEST | phase = READBACK then
      assert issue = 0 & snoop != 1 & !snoop_pending "core state changed after the spill started";
      assert !outstanding[0] & !outstanding[1] "spill with a transaction outstanding";
    end;

    -- take a spill beat at the pins
    taken := valid & ready_pin;
    if taken then
      assert transfer_tag = expected_tag "beat of an abandoned transfer accepted";
      assert transfer_index = beats "beat out of order";
      beats := beats + 1;
    end;

    -- advance the core's transfer
    switch transfer
    case X_IDLE:
      if start_pin then
        transfer := X_SEND;
        transfer_tag := !transfer_tag;
        transfer_index := 0;
      end;
    case X_SEND:
      if taken then
        transfer_index := transfer_index + 1;
      end;
      if !start_pin then
        transfer := X_ABANDON;
        abandon := 0;
      elsif transfer_index = BEATS then
        transfer := X_DONE;
        undefine transfer_index;
      end;
    case X_DONE:
      if !start_pin then
        transfer := X_IDLE;
      end;
    case X_ABANDON:
      if taken then
        transfer_index := transfer_index + 1;
      end;
      abandon := saturate(abandon, ABANDON);
      if abandon >= ABANDON | transfer_index = BEATS then
        transfer := X_IDLE;
        undefine transfer_index;
        undefine abandon;
      end;
    end;

    -- update the core's outstanding IDs
    if done != 0 then
      outstanding[done - 1] := false;
    end;
    if issue != 0 then
      outstanding[issue - 1] := true;
    end;
    if snoop = 1 then
      snoop_pending := true;
    elsif snoop = 2 then
      snoop_pending := false;
    elsif snoop = 3 then
      snoop_closed := true;
    end;

    -- age the pin-side counters
    if stop_pin then
      stop_cycles := saturate(stop_cycles, CORE_STOP);
    else
      stop_cycles := 0;
    end;
    if hold_pin then
      hold_cycles := saturate(hold_cycles, SNOOP_LAG);
      release_cycles := 0;
    else
      hold_cycles := 0;
      snoop_closed := false;
      release_cycles := saturate(release_cycles, ACK_FALL);
    end;

    -- scoreboard from the input registers
    empty := !scoreboard[0] & !scoreboard[1];
    if done_r & !scoreboard[done_id_r] then
      error "protocol error: done without issue";
    end;
    if issue_r & scoreboard[issue_id_r] & !(done_r & done_id_r = issue_id_r) then
      error "protocol error: ID issued twice";
    end;
    if done_r then
      scoreboard[done_id_r] := false;
    end;
    if issue_r then
      scoreboard[issue_id_r] := true;
    end;
    empty_q := empty;

    -- sequencer
    if start_q then
      gap := 0;
    else
      gap := saturate(gap, START_GAP);
    end;
    switch phase
    case IDLE:
      if software = 1 then
        stop_q := true;
        count := 0;
        phase := CLAMP;
      end;
    case CLAMP:
      if software = 2 then
        release_all();
      elsif count = CLAMP_WAIT - 1 then
        undefine count;
        phase := DRAIN;
      else
        count := count + 1;
      end;
    case DRAIN:
      if software = 2 | software = 3 then
        release_all();
      elsif empty_q then
        hold_q := true;
        phase := HOLD;
      end;
    case HOLD:
      if software = 2 | software = 3 then
        release_all();
      elsif ack_r & !empty_q then
        hold_q := false;
        phase := DRAIN;
      elsif ack_r & gap >= START_GAP then
        start_q := true;
        beats := 0;
        expected_tag := !expected_tag;
        phase := SPILL;
      end;
    case SPILL:
      if software = 2 then
        release_all();
      elsif beats = BEATS then
        start_q := false;
        beats := 0;
        phase := TEST;
      end;
    case TEST:
      if gap >= START_GAP then
        start_q := true;
        beats := 0;
        expected_tag := !expected_tag;
        phase := READBACK;
      end;
    case READBACK:
      if beats = BEATS then
        start_q := false;
        beats := 0;
        hold_q := false;
        count := 0;
        phase := ADMIT;
      end;
    case ADMIT:
      if count = 1 then
        stop_q := false;
        undefine count;
        phase := IDLE;
      else
        count := count + 1;
      end;
    end;

    -- core port output and input registers
    ready_pin := start_q & ready & beats < BEATS;
    start_pin := start_q;
    hold_pin := hold_q;
    stop_pin := stop_q;
    issue_r := issue != 0;
    if issue != 0 then
      issue_id_r := issue - 1;
    else
      undefine issue_id_r;
    end;
    done_r := done != 0;
    if done != 0 then
      done_id_r := done - 1;
    else
      undefine done_id_r;
    end;
    ack_r := ack;
    ack_pin := ack;
  end;
end;

startstate
begin
  phase := IDLE;
  undefine count;
  stop_q := false;
  hold_q := false;
  start_q := false;
  gap := START_GAP;
  beats := 0;
  expected_tag := false;
  stop_pin := false;
  hold_pin := false;
  start_pin := false;
  ready_pin := false;
  issue_r := false;
  undefine issue_id_r;
  done_r := false;
  undefine done_id_r;
  for i: id_t do
    scoreboard[i] := false;
    outstanding[i] := false;
  end;
  empty_q := true;
  ack_r := false;
  stop_cycles := 0;
  hold_cycles := 0;
  release_cycles := ACK_FALL;
  snoop_pending := false;
  snoop_closed := false;
  ack_pin := false;
  transfer := X_IDLE;
  transfer_tag := false;
  undefine transfer_index;
  undefine abandon;
end;

invariant "holds only under issue stop"
  (hold_q -> stop_q) & (hold_pin -> stop_pin);

invariant "start only while held"
  start_q -> (hold_q & stop_q);

invariant "image transfer only in its phases"
  start_q -> (phase = SPILL | phase = READBACK);

liveness "service can finish"
  phase = IDLE;
