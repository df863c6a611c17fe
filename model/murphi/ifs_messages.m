-- Service protocol, message level

const
  HOLD_ACK_WAIT: true;
  LOST_ERROR: true;
  FENCE_ISSUE_STOP_ONLY: true;
  RESET_RESUMES: true;

type
  core_t: 0..1;
  value_t: 0..1;
  line_t: enum { L_I, L_S, L_M, L_IS, L_IM, L_SM, L_MI, L_II, L_SCAN, L_BAD };
  request_kind_t: enum { GETS, GETM, PUTM };
  snoop_kind_t: enum { FWD_S, FWD_M, INV };
  reply_kind_t: enum { SNP_ACK, SNP_DATA };
  response_kind_t: enum { DATA_S, DATA_M, WB_ACK, RSP_ERR };
  phase_t: enum { IDLE, CLAMP, DRAIN, HOLD, SPILL, TEST, CORE_RESET, FILL, READBACK, ADMIT, FENCED };

  request_t: record
    valid: boolean;
    kind: request_kind_t;
    data: value_t;
  end;

  snoop_t: record
    valid: boolean;
    kind: snoop_kind_t;
  end;

  reply_t: record
    valid: boolean;
    kind: reply_kind_t;
    data: value_t;
  end;

  response_t: record
    valid: boolean;
    kind: response_kind_t;
    data: value_t;
  end;

  cache_t: record
    state: line_t;
    data: value_t;
    outstanding: boolean;
  end;

var
  -- cores and channels
  cache: array [core_t] of cache_t;
  request: array [core_t] of request_t;
  snoop: array [core_t] of snoop_t;
  reply: array [core_t] of reply_t;
  response: array [core_t] of response_t;
  latest: value_t;

  -- interconnect home of the line
  memory: value_t;
  owned: boolean;
  owner: core_t;
  sharer: array [core_t] of boolean;
  busy: boolean;
  requester: core_t;
  snoop_waiting: boolean;
  snoop_kind: snoop_kind_t;

  -- sequencer, core port and service record of core 0
  phase: phase_t;
  issue_stop: boolean;
  snoop_hold: boolean;
  inbound_hold: boolean;
  lost: boolean;
  stop_seen: boolean;
  halted: boolean;
  tracked: boolean;
  window: boolean;
  image_valid: boolean;
  image_state: line_t;
  image_data: value_t;
  corrupt: boolean;
  mismatch: boolean;

function hold_ack(): boolean;
begin
  return snoop_hold & inbound_hold & !snoop[0].valid & !reply[0].valid;
end;

function can_issue(c: core_t): boolean;
begin
  return !cache[c].outstanding & (c = 1 | (!stop_seen & !halted));
end;

function executes(c: core_t): boolean;
begin
  return c = 1 | !halted;
end;

procedure respond(c: core_t; kind: response_kind_t; data: value_t);
begin
  assert !response[c].valid "response slot busy";
  response[c].valid := true;
  response[c].kind := kind;
  response[c].data := data;
end;

procedure respond_empty(c: core_t; kind: response_kind_t);
begin
  assert !response[c].valid "response slot busy";
  response[c].valid := true;
  response[c].kind := kind;
  undefine response[c].data;
end;

procedure send_request(c: core_t; kind: request_kind_t);
begin
  request[c].valid := true;
  request[c].kind := kind;
  cache[c].outstanding := true;
  if c = 0 then
    if tracked then
      error "protocol error: ID issued twice";
    end;
    tracked := true;
  end;
end;

procedure send_reply(c: core_t; kind: reply_kind_t);
begin
  assert !reply[c].valid "reply slot busy";
  reply[c].valid := true;
  reply[c].kind := kind;
  if kind = SNP_DATA then
    reply[c].data := cache[c].data;
  else
    undefine reply[c].data;
  end;
end;

procedure complete(c: core_t);
begin
  cache[c].outstanding := false;
  if c = 0 then
    if tracked then
      tracked := false;
    elsif !window then
      error "protocol error: done without issue";
    end;
  end;
end;

procedure release_clamps();
begin
  issue_stop := false;
  snoop_hold := false;
  inbound_hold := false;
end;

procedure clear_line(c: core_t; state: line_t);
begin
  cache[c].state := state;
  undefine cache[c].data;
end;

-- Cores

ruleset c: core_t do

  rule "load miss"
    cache[c].state = L_I & can_issue(c)
  ==>
  begin
    send_request(c, GETS);
    undefine request[c].data;
    cache[c].state := L_IS;
  end;

  rule "store miss"
    (cache[c].state = L_I | cache[c].state = L_S) & can_issue(c)
  ==>
  begin
    send_request(c, GETM);
    undefine request[c].data;
    if cache[c].state = L_I then
      cache[c].state := L_IM;
    else
      cache[c].state := L_SM;
    end;
  end;

  rule "store hit"
    cache[c].state = L_M & executes(c)
  ==>
  begin
    latest := 1 - latest;
    cache[c].data := latest;
  end;

  rule "evict modified"
    cache[c].state = L_M & can_issue(c)
  ==>
  begin
    send_request(c, PUTM);
    request[c].data := cache[c].data;
    cache[c].state := L_MI;
  end;

  rule "evict shared"
    cache[c].state = L_S & executes(c)
  ==>
  begin
    clear_line(c, L_I);
  end;

  rule "take response"
    response[c].valid
  ==>
  var
    kind: response_kind_t;
  begin
    kind := response[c].kind;
    switch cache[c].state
    case L_IS:
      if kind = DATA_S then
        cache[c].state := L_S;
        cache[c].data := response[c].data;
      elsif kind = RSP_ERR then
        clear_line(c, L_I);
      else
        error "unexpected response in IS";
      end;
    case L_IM, L_SM:
      if kind = DATA_M then
        cache[c].state := L_M;
        cache[c].data := response[c].data;
      elsif kind = RSP_ERR then
        clear_line(c, L_I);
      else
        error "unexpected response in IM";
      end;
    case L_MI, L_II:
      if kind = WB_ACK then
        clear_line(c, L_I);
      else
        error "unexpected response in MI";
      end;
    else
      error "unexpected response";
    end;
    complete(c);
    response[c].valid := false;
    undefine response[c].kind;
    undefine response[c].data;
  end;

  rule "take snoop"
    snoop[c].valid & !reply[c].valid
  ==>
  begin
    switch cache[c].state
    case L_SCAN:
      error "snoop reached a core under test";
    case L_BAD:
      error "snoop answered from a lost line";
    end;
    switch snoop[c].kind
    case INV:
      if cache[c].state = L_M then
        error "invalidate to a modified owner";
      end;
      if cache[c].state = L_S then
        clear_line(c, L_I);
      elsif cache[c].state = L_SM then
        clear_line(c, L_IM);
      end;
      send_reply(c, SNP_ACK);
    case FWD_S:
      if cache[c].state = L_M then
        send_reply(c, SNP_DATA);
        cache[c].state := L_S;
      elsif cache[c].state = L_MI then
        send_reply(c, SNP_DATA);
        cache[c].state := L_II;
      else
        error "forward to a core without the line";
      end;
    case FWD_M:
      if cache[c].state = L_M then
        send_reply(c, SNP_DATA);
        clear_line(c, L_I);
      elsif cache[c].state = L_MI then
        send_reply(c, SNP_DATA);
        cache[c].state := L_II;
      else
        error "forward to a core without the line";
      end;
    end;
    snoop[c].valid := false;
    undefine snoop[c].kind;
  end;

end;

-- Interconnect

ruleset c: core_t do

  rule "home takes request"
    request[c].valid & !busy
  ==>
  var
    o: core_t;
  begin
    o := 1 - c;
    switch request[c].kind
    case PUTM:
      if owned & owner = c then
        assert request[c].data = latest "stale write-back";
        memory := request[c].data;
        owned := false;
        undefine owner;
      end;
      respond_empty(c, WB_ACK);
    case GETS:
      if owned & owner = o then
        busy := true;
        requester := c;
        snoop_waiting := true;
        snoop_kind := FWD_S;
      else
        sharer[c] := true;
        respond(c, DATA_S, memory);
      end;
    case GETM:
      if owned & owner = o then
        busy := true;
        requester := c;
        snoop_waiting := true;
        snoop_kind := FWD_M;
      elsif sharer[o] then
        busy := true;
        requester := c;
        snoop_waiting := true;
        snoop_kind := INV;
      else
        owned := true;
        owner := c;
        sharer[c] := false;
        respond(c, DATA_M, memory);
      end;
    end;
    request[c].valid := false;
    undefine request[c].kind;
    undefine request[c].data;
  end;

end;

-- Retry a held snoop by leaving it in the home. A snoop to a lost core ends in an error.
rule "home delivers snoop"
  busy & snoop_waiting
  & !snoop[1 - requester].valid & !response[1 - requester].valid
  & (requester = 0 | !snoop_hold | (lost & LOST_ERROR))
==>
var
  target: core_t;
begin
  target := 1 - requester;
  if target = 0 & lost & LOST_ERROR then
    respond_empty(requester, RSP_ERR);
    busy := false;
    undefine requester;
    undefine snoop_kind;
  else
    snoop[target].valid := true;
    snoop[target].kind := snoop_kind;
  end;
  snoop_waiting := false;
end;

rule "home takes snoop reply"
  busy & reply[1 - requester].valid
==>
var
  target: core_t;
begin
  target := 1 - requester;
  switch snoop_kind
  case FWD_S:
    assert reply[target].kind = SNP_DATA "forward answered without data";
    assert reply[target].data = latest "stale snoop data";
    memory := reply[target].data;
    owned := false;
    undefine owner;
    sharer[target] := true;
    sharer[requester] := true;
    respond(requester, DATA_S, reply[target].data);
  case FWD_M:
    assert reply[target].kind = SNP_DATA "forward answered without data";
    owner := requester;
    sharer[target] := false;
    sharer[requester] := false;
    respond(requester, DATA_M, reply[target].data);
  case INV:
    sharer[target] := false;
    sharer[requester] := false;
    owned := true;
    owner := requester;
    respond(requester, DATA_M, memory);
  end;
  reply[target].valid := false;
  undefine reply[target].kind;
  undefine reply[target].data;
  busy := false;
  undefine requester;
  undefine snoop_kind;
end;

-- Sequencer for core 0

rule "core 0 samples issue stop"
  stop_seen != issue_stop
==>
begin
  stop_seen := issue_stop;
end;

rule "core 0 resumes"
  halted & !issue_stop & !snoop_hold & !inbound_hold
==>
begin
  halted := false;
end;

rule "service request"
  phase = IDLE & !window
==>
begin
  issue_stop := true;
  corrupt := false;
  mismatch := false;
  phase := CLAMP;
end;

-- The 8-cycle clamp wait is abstracted to the core having seen issue stop.
rule "clamp wait ends"
  phase = CLAMP & stop_seen
==>
begin
  phase := DRAIN;
end;

rule "drained, raise holds"
  phase = DRAIN & !tracked
==>
begin
  snoop_hold := true;
  inbound_hold := true;
  phase := HOLD;
end;

rule "hold acknowledged"
  phase = HOLD & (hold_ack() | !HOLD_ACK_WAIT)
==>
begin
  if tracked then
    snoop_hold := false;
    inbound_hold := false;
    phase := DRAIN;
  else
    phase := SPILL;
  end;
end;

rule "drain timeout"
  phase = DRAIN | phase = HOLD
==>
begin
  release_clamps();
  phase := IDLE;
end;

rule "cancel"
  phase = CLAMP | phase = DRAIN | phase = HOLD | phase = SPILL
==>
begin
  release_clamps();
  image_valid := false;
  undefine image_state;
  undefine image_data;
  phase := IDLE;
end;

rule "spill"
  phase = SPILL
==>
begin
  assert !cache[0].outstanding "spill at an undrained boundary";
  assert cache[0].state = L_I | cache[0].state = L_S | cache[0].state = L_M "spill of a transient line";
  halted := true;
  image_valid := true;
  image_state := cache[0].state;
  if cache[0].state = L_I then
    undefine image_data;
  else
    image_data := cache[0].data;
  end;
  phase := TEST;
end;

ruleset fail: boolean do
  rule "scan test"
    phase = TEST & cache[0].state != L_SCAN
  ==>
  begin
    clear_line(0, L_SCAN);
    mismatch := fail;
    phase := CORE_RESET;
  end;
end;

rule "core reset"
  phase = CORE_RESET
==>
begin
  clear_line(0, L_I);
  phase := FILL;
end;

ruleset bad: boolean do
  rule "fill"
    phase = FILL
  ==>
  begin
    assert image_valid "fill without an image";
    if bad then
      clear_line(0, L_BAD);
      corrupt := true;
    else
      cache[0].state := image_state;
      if image_state = L_I then
        undefine cache[0].data;
      else
        cache[0].data := image_data;
      end;
    end;
    phase := READBACK;
  end;
end;

rule "readback"
  phase = READBACK
==>
begin
  if corrupt then
    phase := FENCED;
    if LOST_ERROR then
      lost := true;
    else
      snoop_hold := false;
      inbound_hold := false;
    end;
  else
    assert cache[0].state = image_state "restored state differs from the saved line";
    assert cache[0].state = L_I | cache[0].data = image_data "restored data differs from the saved line";
    if mismatch then
      phase := FENCED;
      if FENCE_ISSUE_STOP_ONLY then
        snoop_hold := false;
        inbound_hold := false;
      end;
    else
      snoop_hold := false;
      inbound_hold := false;
      phase := ADMIT;
    end;
  end;
end;

rule "admit"
  phase = ADMIT
==>
begin
  issue_stop := false;
  phase := IDLE;
end;

-- Reset of the clk domain alone keeps the service record.
rule "rst_n alone"
  true
==>
begin
  tracked := false;
  window := true;
  switch phase
  case CLAMP, DRAIN, HOLD, SPILL:
    release_clamps();
    image_valid := false;
    undefine image_state;
    undefine image_data;
    phase := IDLE;
  case TEST, CORE_RESET, FILL, READBACK:
    if RESET_RESUMES then
      corrupt := false;
      phase := CORE_RESET;
    else
      release_clamps();
      phase := IDLE;
    end;
  end;
end;

-- The window outlasts every transaction that the reset left untracked.
rule "stray-done window ends"
  window & !(cache[0].outstanding & !tracked)
==>
begin
  window := false;
end;

startstate
begin
  for c: core_t do
    cache[c].state := L_I;
    undefine cache[c].data;
    cache[c].outstanding := false;
    request[c].valid := false;
    undefine request[c].kind;
    undefine request[c].data;
    snoop[c].valid := false;
    undefine snoop[c].kind;
    reply[c].valid := false;
    undefine reply[c].kind;
    undefine reply[c].data;
    response[c].valid := false;
    undefine response[c].kind;
    undefine response[c].data;
    sharer[c] := false;
  end;
  latest := 0;
  memory := 0;
  owned := false;
  undefine owner;
  busy := false;
  undefine requester;
  snoop_waiting := false;
  undefine snoop_kind;
  phase := IDLE;
  issue_stop := false;
  snoop_hold := false;
  inbound_hold := false;
  lost := false;
  stop_seen := false;
  halted := false;
  tracked := false;
  window := false;
  image_valid := false;
  undefine image_state;
  undefine image_data;
  corrupt := false;
  mismatch := false;
end;

-- Ownership

invariant "at most one modified owner"
  !(cache[0].state = L_M & cache[1].state = L_M);

invariant "modified excludes shared"
  forall c: core_t do
    cache[c].state = L_M -> cache[1 - c].state != L_S
  end;

invariant "saved modified line has no other copy"
  (image_valid & image_state = L_M & (phase = TEST | phase = CORE_RESET | phase = FILL))
  -> (cache[1].state != L_M & cache[1].state != L_S);

-- Data

invariant "copies hold the latest data"
  forall c: core_t do
    (cache[c].state = L_S | cache[c].state = L_M) -> cache[c].data = latest
  end;

invariant "saved line stays current"
  (image_valid & (image_state = L_S | image_state = L_M)
   & (phase = TEST | phase = CORE_RESET | phase = FILL | phase = READBACK))
  -> image_data = latest;

invariant "memory current without an owner"
  !owned -> memory = latest;

-- Order

invariant "holds only under issue stop"
  (snoop_hold | inbound_hold) -> issue_stop;

invariant "lost keeps the holds"
  lost -> (snoop_hold & inbound_hold & phase = FENCED);

invariant "core under test is held"
  (phase = TEST | phase = CORE_RESET | phase = FILL | phase = READBACK)
  -> (issue_stop & snoop_hold & inbound_hold & halted);

-- Deadlock

liveness "other core completes"
  !cache[1].outstanding;

liveness "service finishes"
  phase = IDLE | phase = FENCED;
