-- Credit engine pipeline

const
  SLOTS: 9;
  LATENCY: 15;
  ACCOUNTS: 2;
  ORDER_LANES: 2;
  HISTORY: 4;
  HOST_SLOT: 8;

  -- Configuration 1: order paths in slots 0 and 2 and a fill path in slot
  -- 5, presented at any time. Configuration 2: the order path in slot 0
  -- presented at its traffic bound with result timing, the host in slot 8
  -- and errors in stored words. The Makefile runs 2 without undo requests.
  CONFIG: 1;
  UNDO_REQUESTS: true;

  -- Traffic bound: lane 0 fills at most RUN_MAX of its order slots in a row.
  RUN_LIMITED: true;
  RUN_MAX: 2;

  -- Set to 1..5 to remove one forwarding path (bug variant).
  DROP_FORWARD: 0;

type
  account_t: 0..ACCOUNTS-1;
  lane_t: 0..ORDER_LANES-1;
  slot_t: 0..SLOTS-1;
  stage_t: 0..5;
  history_index_t: 1..HISTORY;
  headroom_t: -2..1;
  age_t: 0..LATENCY;
  source_t: 0..5;

  record_t: record
    headroom: headroom_t;
    locked: boolean;
  end;

  ecc_t: enum { CLEAN, SINGLE, DOUBLE };
  kind_t: enum { ORDER, UNDO, RELEASE, HOST_READ, HOST_WRITE, HOST_ADD, HOST_CLEAR };

  request_t: record
    valid: boolean;
    kind: kind_t;
    account: account_t;
  end;

  -- data is the stored word from stage 1 on and the result in stage 5
  token_t: record
    valid: boolean;
    kind: kind_t;
    lane: lane_t;
    account: account_t;
    data: record_t;
    ecc: ecc_t;
    source: source_t;
    accept: boolean;
  end;

  history_t: record
    valid: boolean;
    account: account_t;
    data: record_t;
  end;

  -- outstanding order of a lane, oldest first
  pending_t: record
    age: age_t;
    done: boolean;
    accept: boolean;
  end;

var
  slot: slot_t;
  order_in: array[lane_t] of request_t;
  order_hold: array[lane_t] of request_t;
  undo_hold: request_t;
  release_hold: request_t;
  host_hold: request_t;
  stage: array[stage_t] of token_t;
  history: array[history_index_t] of history_t;
  memory: array[account_t] of record_t;
  memory_ecc: array[account_t] of ecc_t;
  accept_hold: array[lane_t] of boolean;
  pending: array[lane_t] of array[0..1] of pending_t;
  pending_count: array[lane_t] of 0..2;
  run: 0..RUN_MAX;
  undo_wait: 0..RUN_MAX;

-- Record arithmetic, headroom modulo 4

function add_headroom(h: headroom_t; d: -1..1): headroom_t;
begin
  if h + d > 1 then return h + d - 4; end;
  if h + d < -2 then return h + d + 4; end;
  return h + d;
end;

procedure apply(var r: record_t; k: kind_t; var accept: boolean);
begin
  accept := false;
  switch k
  case ORDER:
    accept := !r.locked & 1 <= r.headroom;
    if accept then
      r.headroom := add_headroom(r.headroom, -1);
    end;
  case UNDO, RELEASE, HOST_ADD:
    r.headroom := add_headroom(r.headroom, 1);
  case HOST_READ:
  case HOST_WRITE:
    r.headroom := 1;
    r.locked := false;
  case HOST_CLEAR:
    r.locked := false;
  endswitch;
end;

-- Wheel

function slot_of_lane(l: lane_t): slot_t;
begin
  if CONFIG = 1 then return 2 * l; end;
  return l;
end;

function lane_of_slot(s: slot_t): lane_t;
begin
  if CONFIG = 1 then return s / 2; end;
  return s;
end;

function release_slot(): slot_t;
begin
  return 5;
end;

function may_present(l: lane_t): boolean;
begin
  if order_in[l].valid then return false; end;
  if CONFIG = 1 then
    if order_hold[l].valid then return false; end;
  else
    if l != 0 then return false; end;
    if pending_count[l] > 0 then
      if pending[l][pending_count[l] - 1].age < SLOTS then return false; end;
    end;
  end;
  return l != 0 | !RUN_LIMITED | run < RUN_MAX;
end;

function quiet(a: account_t): boolean;
begin
  for s: stage_t do
    if stage[s].valid then
      if stage[s].account = a then return false; end;
    end;
  end;
  for h: history_index_t do
    if history[h].valid then
      if history[h].account = a then return false; end;
    end;
  end;
  return true;
end;

-- Forwarding distances each configuration reaches
function source_reached(x: source_t): boolean;
begin
  if CONFIG = 1 then return x >= 2; end;
  return x = 1;
end;

procedure clear_token(var t: token_t);
begin
  undefine t;
  t.valid := false;
end;

procedure clear_request(var r: request_t);
begin
  undefine r;
  r.valid := false;
end;

procedure clear_history(var h: history_t);
begin
  undefine h;
  h.valid := false;
end;

startstate
begin
  slot := 0;
  for l: lane_t do
    clear_request(order_in[l]);
    clear_request(order_hold[l]);
    undefine accept_hold[l];
    undefine pending[l];
    pending_count[l] := 0;
  end;
  clear_request(undo_hold);
  clear_request(release_hold);
  clear_request(host_hold);
  for s: stage_t do clear_token(stage[s]); end;
  for h: history_index_t do clear_history(history[h]); end;
  for a: account_t do
    memory[a].headroom := 1;
    memory[a].locked := false;
    memory_ecc[a] := CLEAN;
  end;
  run := 0;
  undo_wait := 0;
end;

-- Requests presented in the current cycle

ruleset l: lane_t; a: account_t do
  rule "lane presents order"
    may_present(l)
  ==>
  begin
    order_in[l].valid := true;
    order_in[l].kind := ORDER;
    order_in[l].account := a;
    if CONFIG = 2 then
      pending[l][pending_count[l]].age := 0;
      pending[l][pending_count[l]].done := false;
      pending_count[l] := pending_count[l] + 1;
    end;
  end;
end;

ruleset a: account_t do
  rule "lane 0 presents undo"
    UNDO_REQUESTS & !undo_hold.valid
  ==>
  begin
    undo_hold.valid := true;
    undo_hold.kind := UNDO;
    undo_hold.account := a;
  end;

  rule "lane 1 presents release"
    CONFIG = 1 & !release_hold.valid
  ==>
  begin
    release_hold.valid := true;
    release_hold.kind := RELEASE;
    release_hold.account := a;
  end;
end;

ruleset a: account_t; k: kind_t do
  rule "host presents request"
    CONFIG = 2 & !host_hold.valid &
    (k = HOST_READ | k = HOST_WRITE | k = HOST_CLEAR)
  ==>
  begin
    host_hold.valid := true;
    host_hold.kind := k;
    host_hold.account := a;
  end;
end;

-- A stored word takes an error while no request for it is in flight.
ruleset a: account_t; e: ecc_t do
  rule "stored word takes an error"
    CONFIG = 2 & e != CLEAN & memory_ecc[a] = CLEAN & quiet(a)
  ==>
  begin
    memory_ecc[a] := e;
  end;
end;

-- One core clock edge

rule "clock"
  true
==>
var
  next_stage: array[stage_t] of token_t;
  next_history: array[history_index_t] of history_t;
  issue: request_t;
  issued_order: boolean;
  presented: array[lane_t] of boolean;
  r: record_t;
  accept: boolean;
  a: account_t;
  l: lane_t;
  t: token_t;
  marked: boolean;
  waited_undo: boolean;
  overlapped: boolean;
  late_order: boolean;
begin
  waited_undo := false;
  overlapped := false;
  late_order := false;
  for i: lane_t do presented[i] := order_in[i].valid; end;

  -- Deliver results at the fixed latency
  for i: lane_t do
    if pending_count[i] > 0 then
      if pending[i][0].age = LATENCY - 1 then
        assert pending[i][0].done "order result not ready at its fixed latency";
        assert accept_hold[i] = pending[i][0].accept "order result belongs to another order";
        overlapped := pending_count[i] = 2;
        pending[i][0] := pending[i][1];
        undefine pending[i][1];
        pending_count[i] := pending_count[i] - 1;
        if pending_count[i] = 0 then undefine accept_hold[i]; end;
      end;
    end;
  end;

  -- Read the table before this edge's write lands
  clear_token(next_stage[1]);
  if stage[0].valid then
    next_stage[1] := stage[0];
    next_stage[1].data := memory[stage[0].account];
    next_stage[1].ecc := memory_ecc[stage[0].account];
  end;
  next_stage[2] := stage[1];
  next_stage[3] := stage[2];

  -- Select the forwarding source one stage ahead
  clear_token(next_stage[4]);
  t := stage[3];
  if t.valid then
    next_stage[4] := t;
    a := t.account;
    if DROP_FORWARD != 1 & stage[4].valid & stage[4].account = a then
      next_stage[4].source := 1;
    elsif DROP_FORWARD != 2 & stage[5].valid & stage[5].account = a then
      next_stage[4].source := 2;
    elsif DROP_FORWARD != 3 & history[1].valid & history[1].account = a then
      next_stage[4].source := 3;
    elsif DROP_FORWARD != 4 & history[2].valid & history[2].account = a then
      next_stage[4].source := 4;
    elsif DROP_FORWARD != 5 & history[3].valid & history[3].account = a then
      next_stage[4].source := 5;
    else
      next_stage[4].source := 0;
    end;
  end;

  -- Compute with the selected record
  clear_token(next_stage[5]);
  t := stage[4];
  if t.valid then
    switch t.source
    case 0:
      r := t.data;
      if t.ecc = DOUBLE then r.locked := true; end;
    case 1: r := stage[5].data;
    case 2: r := history[1].data;
    case 3: r := history[2].data;
    case 4: r := history[3].data;
    case 5: r := history[4].data;
    endswitch;
    apply(r, t.kind, accept);
    cover "forwarding from s5" t.source = 1 | !source_reached(1);
    cover "forwarding from h1" t.source = 2 | !source_reached(2);
    cover "forwarding from h2" t.source = 3 | !source_reached(3);
    cover "forwarding from h3" t.source = 4 | !source_reached(4);
    cover "forwarding from h4" t.source = 5 | !source_reached(5);
    cover "order accepted" t.kind = ORDER & accept;
    cover "order refused" t.kind = ORDER & !accept;
    cover "double error locks the account"
      CONFIG != 2 | (t.source = 0 & t.ecc = DOUBLE & t.kind = ORDER & !accept);
    cover "single error corrected" CONFIG != 2 | (t.source = 0 & t.ecc = SINGLE);
    next_stage[5] := t;
    next_stage[5].data := r;
    undefine next_stage[5].ecc;
    undefine next_stage[5].source;
    if t.kind = ORDER then
      next_stage[5].accept := accept;
    end;
    if t.kind = ORDER & CONFIG = 2 then
      accept_hold[t.lane] := accept;
      marked := false;
      for i: 0..1 do
        if i < pending_count[t.lane] & !marked then
          if !pending[t.lane][i].done then
            pending[t.lane][i].done := true;
            pending[t.lane][i].accept := accept;
            marked := true;
          end;
        end;
      end;
    end;
  end;

  -- Write back, checked against the stored record taken sequentially
  clear_history(next_history[1]);
  t := stage[5];
  if t.valid then
    r := memory[t.account];
    if memory_ecc[t.account] = DOUBLE then r.locked := true; end;
    apply(r, t.kind, accept);
    assert t.data = r "table after a write differs from the sequential reference";
    if t.kind = ORDER then
      assert t.accept = accept "order result differs from the sequential reference";
    end;
    memory[t.account] := t.data;
    memory_ecc[t.account] := CLEAN;
    next_history[1].valid := true;
    next_history[1].account := t.account;
    next_history[1].data := t.data;
  end;
  for h: history_index_t do
    if h > 1 then next_history[h] := history[h - 1]; end;
  end;

  -- Issue the request that owns this slot
  clear_request(issue);
  issued_order := false;
  for i: lane_t do
    if slot = slot_of_lane(i) then
      if order_in[i].valid then
        issue := order_in[i];
        clear_request(order_in[i]);
        issued_order := true;
      elsif order_hold[i].valid then
        if CONFIG = 2 then
          late_order := pending[i][pending_count[i] - 1].age = SLOTS - 1;
        end;
        issue := order_hold[i];
        clear_request(order_hold[i]);
        issued_order := true;
      elsif i = 0 & undo_hold.valid then
        waited_undo := undo_wait = RUN_MAX;
        issue := undo_hold;
        clear_request(undo_hold);
      end;
    end;
  end;
  if CONFIG = 1 & slot = release_slot() & release_hold.valid then
    issue := release_hold;
    clear_request(release_hold);
  end;
  if CONFIG = 2 & slot = HOST_SLOT & host_hold.valid then
    issue := host_hold;
    clear_request(host_hold);
  end;
  clear_token(next_stage[0]);
  if issue.valid then
    next_stage[0].valid := true;
    next_stage[0].kind := issue.kind;
    next_stage[0].account := issue.account;
    if issue.kind = ORDER then
      next_stage[0].lane := lane_of_slot(slot);
    end;
  end;

  -- Count lane 0 order slots lost by a waiting undo
  if slot = slot_of_lane(0) then
    if issued_order & undo_hold.valid then
      assert undo_wait < RUN_MAX "undo waits longer than the traffic bound allows";
      undo_wait := undo_wait + 1;
    else
      undo_wait := 0;
    end;
    if issued_order then
      if run < RUN_MAX then run := run + 1; end;
    else
      run := 0;
    end;
  end;

  -- Park orders that missed their slot
  for i: lane_t do
    if order_in[i].valid then
      assert !order_hold[i].valid "order hold overwritten";
      order_hold[i] := order_in[i];
      clear_request(order_in[i]);
    end;
    for j: 0..1 do
      if j < pending_count[i] then
        pending[i][j].age := pending[i][j].age + 1;
      end;
    end;
  end;

  cover "undo issued after waiting" !UNDO_REQUESTS | waited_undo;
  cover "result delivered while the next order waits" CONFIG != 2 | overlapped;
  cover "order issued after waiting eight cycles" CONFIG != 2 | late_order;

  stage := next_stage;
  history := next_history;
  slot := (slot + 1) % SLOTS;
end;

-- Properties

invariant "undo waits only for orders"
  undo_wait > 0 -> undo_hold.valid;

invariant "an order waits at most one turn of the wheel"
  forall i: lane_t do
    (CONFIG = 2 & order_hold[i].valid) -> pending[i][pending_count[i] - 1].age < SLOTS
  endforall;
