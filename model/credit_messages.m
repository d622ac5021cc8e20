-- Credit and open-order messages

const
  LANES: 2;
  TOKENS: 2;
  ACCOUNTS: 1;
  LIMIT_MAX: 2;
  NOTIONAL_MAX: 2;
  WIRE_DEPTH: 2;
  REPLY_DEPTH: 2;
  -- The count stops at DUPLICATE_MAX (15 in the product) and the entry
  -- turns sticky. The two-lane run sets STICKY false, so clients never
  -- send a duplicate beyond the count. The one-lane run lets it stop, and
  -- its clients reuse no token while rejects of its duplicates are due.
  DUPLICATE_MAX: 1;
  STICKY: false;

  -- Set true for the rule without neutered-only entries.
  PLAIN_REJECT: false;

  -- Set false to undo a neutered frame without counting it as a reject.
  UNDO_AS_REJECT: true;

type
  lane_t: scalarset(LANES);
  token_t: scalarset(TOKENS);
  account_t: scalarset(ACCOUNTS);
  money_t: -8..8;
  notional_t: 0..NOTIONAL_MAX;
  limit_t: 0..LIMIT_MAX;
  duplicate_t: 0..DUPLICATE_MAX;
  wire_index_t: 0..WIRE_DEPTH-1;
  wire_count_t: 0..WIRE_DEPTH;
  reply_index_t: 0..REPLY_DEPTH-1;
  reply_count_t: 0..REPLY_DEPTH;
  stray_t: 0..WIRE_DEPTH+REPLY_DEPTH;

  decision_t: enum { CHARGED, NEUTERED_NEW, NEUTERED_DUPLICATE, NEUTERED_BARE };
  reply_kind_t: enum { ACK, FILL, CANCEL, REJECT };

  credit_t: record
    limit: limit_t;
    open: money_t;
    filled: money_t;
    headroom: money_t;
    locked: boolean;
  end;

  entry_t: record
    live: boolean;
    account: account_t;
    open: money_t;
    acknowledged: boolean;
    duplicates: duplicate_t;
    neutered_only: boolean;
    sticky: boolean;
  end;

  -- decision is the undo list record, kept until the frame leaves
  frame_t: record
    token: token_t;
    account: account_t;
    quantity: notional_t;
    decision: decision_t;
  end;

  -- quantity is not sent by the venue; it marks what a reject answers
  reply_t: record
    kind: reply_kind_t;
    token: token_t;
    released: notional_t;
    filled: notional_t;
    quantity: notional_t;
  end;

  resting_t: record
    live: boolean;
    remaining: notional_t;
  end;

var
  credit: array[account_t] of credit_t;
  entry: array[lane_t] of array[token_t] of entry_t;
  wire: array[lane_t] of array[wire_index_t] of frame_t;
  wire_count: array[lane_t] of wire_count_t;
  book: array[lane_t] of array[token_t] of resting_t;
  reply: array[lane_t] of array[reply_index_t] of reply_t;
  reply_count: array[lane_t] of reply_count_t;
  -- rejects and undos still due to duplicates of a freed sticky entry
  strays: array[lane_t] of array[token_t] of stray_t;

-- Ghost sums for the invariants

function outstanding(l: lane_t; t: token_t): boolean;
begin
  for i: wire_index_t do
    if i < wire_count[l] then
      if wire[l][i].token = t then return true; end;
    end;
  end;
  for i: reply_index_t do
    if i < reply_count[l] then
      if reply[l][i].token = t then return true; end;
    end;
  end;
  return book[l][t].live;
end;

function live_orders(l: lane_t; t: token_t): 0..WIRE_DEPTH+1;
var n: 0..WIRE_DEPTH+1;
begin
  n := 0;
  for i: wire_index_t do
    if i < wire_count[l] then
      if wire[l][i].token = t & wire[l][i].quantity > 0 then n := n + 1; end;
    end;
  end;
  if book[l][t].live then n := n + 1; end;
  return n;
end;

function releasable(l: lane_t; t: token_t): money_t;
var n: money_t;
begin
  n := 0;
  for i: wire_index_t do
    if i < wire_count[l] then
      if wire[l][i].token = t then n := n + wire[l][i].quantity; end;
    end;
  end;
  if book[l][t].live then n := n + book[l][t].remaining; end;
  for i: reply_index_t do
    if i < reply_count[l] then
      if reply[l][i].token = t then
        switch reply[l][i].kind
        case FILL, CANCEL:
          n := n + reply[l][i].released;
        case REJECT:
          n := n + reply[l][i].quantity;
        else
        endswitch;
      end;
    end;
  end;
  return n;
end;

function entries_open(a: account_t): money_t;
var n: money_t;
begin
  n := 0;
  for l: lane_t do
    for t: token_t do
      if entry[l][t].live then
        if entry[l][t].account = a then n := n + entry[l][t].open; end;
      end;
    end;
  end;
  return n;
end;

-- Table helpers

procedure free_entry(l: lane_t; t: token_t);
begin
  entry[l][t].live := false;
  undefine entry[l][t].account;
  undefine entry[l][t].open;
  undefine entry[l][t].acknowledged;
  undefine entry[l][t].duplicates;
  undefine entry[l][t].neutered_only;
  undefine entry[l][t].sticky;
end;

procedure release(a: account_t; released: money_t; filled: money_t);
begin
  credit[a].open := credit[a].open - released;
  credit[a].filled := credit[a].filled + filled;
  credit[a].headroom := credit[a].headroom + released - filled;
end;

-- Duplicates of token t still on the wire or rejected in the reply queue
function duplicates_due(l: lane_t; t: token_t): stray_t;
var n: stray_t;
begin
  n := 0;
  for i: wire_index_t do
    if i < wire_count[l] then
      if wire[l][i].token = t then n := n + 1; end;
    end;
  end;
  for i: reply_index_t do
    if i < reply_count[l] then
      if reply[l][i].token = t & reply[l][i].kind = REJECT then n := n + 1; end;
    end;
  end;
  return n;
end;

-- An order that ends while neutered duplicates are outstanding hands its
-- entry to one of them, so the remaining rejects still find it. A sticky
-- count no longer tells how many are due, so that entry is freed and its
-- duplicates' rejects meet no entry.
procedure close_order(l: lane_t; t: token_t);
begin
  cover "entry handed to a duplicate" entry[l][t].duplicates > 0;
  cover "sticky entry freed with rejects due" !STICKY | (entry[l][t].sticky & duplicates_due(l, t) > 0);
  if entry[l][t].sticky then
    strays[l][t] := duplicates_due(l, t);
    free_entry(l, t);
  elsif entry[l][t].duplicates > 0 then
    entry[l][t].duplicates := entry[l][t].duplicates - 1;
    entry[l][t].neutered_only := true;
    entry[l][t].acknowledged := false;
    entry[l][t].open := 0;
  else
    free_entry(l, t);
  end;
end;

-- Rejects are counted, not matched to orders. The undo of a neutered
-- frame counts as the reject the venue will never send.
procedure take_reject(l: lane_t; t: token_t);
begin
  cover "deferred release of a rejected order"
    entry[l][t].duplicates = 0 & !entry[l][t].neutered_only & entry[l][t].open > 0 &
    releasable(l, t) = 0;
  cover "reject meets a sticky entry" !STICKY | entry[l][t].sticky;
  if entry[l][t].sticky then
    -- a sticky entry ignores rejects
  elsif entry[l][t].duplicates > 0 then
    entry[l][t].duplicates := entry[l][t].duplicates - 1;
  else
    assert !entry[l][t].acknowledged "reject of an acknowledged order";
    release(entry[l][t].account, entry[l][t].open, 0);
    free_entry(l, t);
  end;
end;

-- Queue helpers

procedure send_frame(l: lane_t; t: token_t; a: account_t; q: notional_t; d: decision_t);
begin
  wire[l][wire_count[l]].token := t;
  wire[l][wire_count[l]].account := a;
  wire[l][wire_count[l]].quantity := q;
  wire[l][wire_count[l]].decision := d;
  wire_count[l] := wire_count[l] + 1;
end;

procedure pop_frame(l: lane_t);
begin
  for i: wire_index_t do
    if i < WIRE_DEPTH - 1 then
      wire[l][i] := wire[l][i + 1];
    end;
  end;
  wire_count[l] := wire_count[l] - 1;
  undefine wire[l][wire_count[l]];
end;

procedure send_reply(l: lane_t; k: reply_kind_t; t: token_t; released: notional_t; filled: notional_t; q: notional_t);
begin
  reply[l][reply_count[l]].kind := k;
  reply[l][reply_count[l]].token := t;
  if k = FILL | k = CANCEL then
    reply[l][reply_count[l]].released := released;
  end;
  if k = FILL then
    reply[l][reply_count[l]].filled := filled;
  end;
  if k = REJECT then
    reply[l][reply_count[l]].quantity := q;
  end;
  reply_count[l] := reply_count[l] + 1;
end;

procedure pop_reply(l: lane_t);
begin
  for i: reply_index_t do
    if i < REPLY_DEPTH - 1 then
      reply[l][i] := reply[l][i + 1];
    end;
  end;
  reply_count[l] := reply_count[l] - 1;
  undefine reply[l][reply_count[l]];
end;

startstate
begin
  for a: account_t do
    credit[a].limit := 2;
    credit[a].open := 0;
    credit[a].filled := 0;
    credit[a].headroom := 2;
    credit[a].locked := false;
  end;
  for l: lane_t do
    for t: token_t do
      free_entry(l, t);
      strays[l][t] := 0;
      book[l][t].live := false;
      undefine book[l][t].remaining;
    end;
    undefine wire[l];
    wire_count[l] := 0;
    undefine reply[l];
    reply_count[l] := 0;
  end;
end;

-- Order path decision

ruleset l: lane_t; t: token_t; a: account_t; n: 1..NOTIONAL_MAX do
  rule "order"
    wire_count[l] < WIRE_DEPTH & strays[l][t] = 0 &
    (STICKY | !entry[l][t].live | entry[l][t].duplicates < DUPLICATE_MAX)
  ==>
  begin
    if entry[l][t].live then
      cover "duplicate of a charged order" !entry[l][t].neutered_only;
      cover "duplicate of a neutered order" entry[l][t].neutered_only;
      if entry[l][t].duplicates = DUPLICATE_MAX then
        entry[l][t].sticky := true;
      else
        entry[l][t].duplicates := entry[l][t].duplicates + 1;
      end;
      send_frame(l, t, a, 0, NEUTERED_DUPLICATE);
    elsif !credit[a].locked & n <= credit[a].headroom then
      credit[a].open := credit[a].open + n;
      credit[a].headroom := credit[a].headroom - n;
      assert credit[a].headroom >= 0 "passing order leaves headroom negative";
      entry[l][t].live := true;
      entry[l][t].account := a;
      entry[l][t].open := n;
      entry[l][t].acknowledged := false;
      entry[l][t].duplicates := 0;
      entry[l][t].neutered_only := false;
      entry[l][t].sticky := false;
      send_frame(l, t, a, n, CHARGED);
    elsif PLAIN_REJECT then
      send_frame(l, t, a, 0, NEUTERED_BARE);
    else
      entry[l][t].live := true;
      entry[l][t].account := a;
      entry[l][t].open := 0;
      entry[l][t].acknowledged := false;
      entry[l][t].duplicates := 0;
      entry[l][t].neutered_only := true;
      entry[l][t].sticky := false;
      send_frame(l, t, a, 0, NEUTERED_NEW);
    end;
  end;
end;

-- Stomp undo

ruleset l: lane_t do
  rule "stomp"
    wire_count[l] > 0
  ==>
  var f: frame_t;
  begin
    f := wire[l][0];
    pop_frame(l);
    if f.decision != NEUTERED_BARE & strays[l][f.token] > 0 then
      assert !entry[l][f.token].live & f.decision = NEUTERED_DUPLICATE "stray duplicate meets an entry";
      strays[l][f.token] := strays[l][f.token] - 1;
      f.decision := NEUTERED_BARE;
    end;
    if f.decision != NEUTERED_BARE then
      assert entry[l][f.token].live "undo meets no entry";
    end;
    switch f.decision
    case CHARGED:
      cover "stomp of a charged order with a duplicate behind it"
        entry[l][f.token].duplicates > 0;
      assert !entry[l][f.token].neutered_only & entry[l][f.token].open = f.quantity
        "undo meets a changed entry";
      release(f.account, f.quantity, 0);
      close_order(l, f.token);
    case NEUTERED_NEW, NEUTERED_DUPLICATE:
      cover "undo frees a sticky neutered entry" !STICKY | (f.decision = NEUTERED_NEW & entry[l][f.token].sticky);
      if f.decision = NEUTERED_NEW & entry[l][f.token].sticky then
        -- the undo of its own order frees a sticky entry
        strays[l][f.token] := duplicates_due(l, f.token);
        free_entry(l, f.token);
      elsif UNDO_AS_REJECT then
        take_reject(l, f.token);
      elsif entry[l][f.token].duplicates > 0 then
        entry[l][f.token].duplicates := entry[l][f.token].duplicates - 1;
      else
        free_entry(l, f.token);
      end;
    else
    endswitch;
  end;
end;

-- Venue takes the next frame

ruleset l: lane_t do
  rule "venue acknowledges"
    wire_count[l] > 0 & reply_count[l] < REPLY_DEPTH & wire[l][0].quantity > 0
  ==>
  var f: frame_t;
  begin
    f := wire[l][0];
    pop_frame(l);
    assert !book[l][f.token].live "venue holds two live orders with one token";
    book[l][f.token].live := true;
    book[l][f.token].remaining := f.quantity;
    send_reply(l, ACK, f.token, 0, 0, 0);
  end;

  rule "venue rejects"
    wire_count[l] > 0 & reply_count[l] < REPLY_DEPTH
  ==>
  var f: frame_t;
  begin
    f := wire[l][0];
    pop_frame(l);
    send_reply(l, REJECT, f.token, 0, 0, f.quantity);
  end;
end;

-- Venue works a resting order

ruleset l: lane_t; t: token_t; r: 1..NOTIONAL_MAX; x: 0..1 do
  rule "venue fills"
    book[l][t].live & r <= book[l][t].remaining & x <= r & reply_count[l] < REPLY_DEPTH
  ==>
  begin
    -- x is the price improvement, so filled notional is below released
    send_reply(l, FILL, t, r, r - x, 0);
    book[l][t].remaining := book[l][t].remaining - r;
    if book[l][t].remaining = 0 then
      book[l][t].live := false;
      undefine book[l][t].remaining;
    end;
  end;
end;

ruleset l: lane_t; t: token_t do
  rule "venue cancels"
    book[l][t].live & reply_count[l] < REPLY_DEPTH
  ==>
  begin
    send_reply(l, CANCEL, t, book[l][t].remaining, 0, 0);
    book[l][t].live := false;
    undefine book[l][t].remaining;
  end;
end;

-- Fill path takes the next venue message

ruleset l: lane_t do
  rule "fill path"
    reply_count[l] > 0
  ==>
  var m: reply_t;
      t: token_t;
  begin
    m := reply[l][0];
    t := m.token;
    pop_reply(l);
    switch m.kind
    case ACK:
      assert entry[l][t].live "acknowledgement meets no entry";
      assert !entry[l][t].neutered_only & !entry[l][t].acknowledged
        "unexpected acknowledgement";
      entry[l][t].acknowledged := true;

    case FILL:
      assert entry[l][t].live "fill meets no entry";
      assert !entry[l][t].neutered_only & entry[l][t].acknowledged &
             m.released <= entry[l][t].open "unexpected fill";
      cover "partial fill" m.released < entry[l][t].open;
      cover "fill below the order price" m.filled < m.released;
      release(entry[l][t].account, m.released, m.filled);
      entry[l][t].open := entry[l][t].open - m.released;
      if entry[l][t].open = 0 then
        close_order(l, t);
      end;

    case CANCEL:
      assert entry[l][t].live "cancel meets no entry";
      assert !entry[l][t].neutered_only & entry[l][t].acknowledged &
             m.released = entry[l][t].open "unexpected cancel";
      release(entry[l][t].account, m.released, 0);
      entry[l][t].open := 0;
      close_order(l, t);

    case REJECT:
      if strays[l][t] > 0 then
        assert !entry[l][t].live "stray reject meets an entry";
        strays[l][t] := strays[l][t] - 1;
      elsif !entry[l][t].live then
        assert PLAIN_REJECT "reject meets no entry";
      else
        take_reject(l, t);
      end;
    endswitch;
  end;
end;

-- Host and alarms

ruleset a: account_t; v: limit_t do
  rule "host sets limit"
    v != credit[a].limit
  ==>
  begin
    credit[a].headroom := credit[a].headroom + v - credit[a].limit;
    credit[a].limit := v;
  end;
end;

ruleset a: account_t do
  rule "uncorrectable error locks account"
    !credit[a].locked
  ==>
  begin
    credit[a].locked := true;
  end;

  rule "host clears lock"
    credit[a].locked
  ==>
  begin
    credit[a].locked := false;
  end;
end;

-- Properties

invariant "headroom is limit less open less filled"
  forall a: account_t do
    credit[a].headroom = credit[a].limit - credit[a].open - credit[a].filled
  endforall;

invariant "open is the sum of live entries"
  forall a: account_t do
    credit[a].open = entries_open(a)
  endforall;

invariant "no release without a charge"
  forall a: account_t do credit[a].open >= 0 endforall &
  forall l: lane_t do forall t: token_t do
    entry[l][t].live -> entry[l][t].open >= 0
  endforall endforall;

invariant "one live order per token"
  forall l: lane_t do forall t: token_t do
    live_orders(l, t) <= 1
  endforall endforall;

invariant "a live order owns a charged entry"
  forall l: lane_t do forall t: token_t do
    releasable(l, t) > 0 ->
      (entry[l][t].live & !entry[l][t].neutered_only &
       entry[l][t].open = releasable(l, t))
  endforall endforall;

-- A sticky entry may outlive its orders and hold credit by design.
invariant "an entry has an outstanding order"
  forall l: lane_t do forall t: token_t do
    (entry[l][t].live & !entry[l][t].sticky) -> outstanding(l, t)
  endforall endforall;

liveness "every message can be consumed"
  forall l: lane_t do
    wire_count[l] = 0 & reply_count[l] = 0 &
    forall t: token_t do !book[l][t].live endforall
  endforall;
