-- Replay protocol, message level

-- Sizes
--
-- Sequence numbers run modulo 4 over a retry buffer of 2 flits, the same
-- ratio as 256 over 64 in the unit. Two requests from each die are enough for
-- a request made after a core reset to meet the answer to one made before it.
const
  SEQS: 4;
  WINDOW: 2;
  ENTRIES: 2;
  GENS: 4;
  REQUESTS: 2;
  QUEUE: 2;
  HOME: 3;
  FAULTS: 1;

  -- Broken rules, each of which must fail
  REQUESTS_WITHOUT_CREDITS: 1;
  DRAIN_TOO_SHORT: 2;
  NO_GENERATION_CHECK: 3;
  CREDITS_AT_EVERY_INIT: 4;
  CREDITS_AT_FIRST_INIT: 5;
  DRAIN_BEFORE_INIT: 6;
  NO_FAR_INIT: 7;
  RX_ROLLBACK: 8;
  TX_OWN_COUNT: 9;
  VARIANT: 0;

type
  die_t: 0..1;
  seq_t: 0..SEQS-1;
  slot_t: 0..WINDOW-1;
  count_t: 0..WINDOW;
  entry_t: 0..ENTRIES-1;
  walk_t: 0..ENTRIES;
  credit_t: 0..ENTRIES;
  gen_t: 0..GENS-1;
  request_t: 0..REQUESTS-1;
  issued_t: 0..REQUESTS;
  queue_t: 0..QUEUE-1;
  queued_t: 0..QUEUE;
  home_t: 0..HOME-1;
  pending_t: 0..HOME;
  link_t: enum { DOWN, INIT, UP, RETRAIN };
  drain_t: enum { DUE, DRAINING, DRAINED };
  kind_t: enum { REQUEST, COMPLETION };
  status_t: enum { UNSENT, WAITING, ANSWERED, ABANDONED };

  -- The origin is the number of the request that a flit is or answers. It
  -- never changes and is there for the checks only.
  flit_t: record
    kind: kind_t;
    entry: entry_t;
    gen: gen_t;
    origin: request_t;
  end;

  unit_t: record
    link: link_t;
    walk: walk_t;
    asked: boolean;
    credited: boolean;
    drain: drain_t;
    oldest: seq_t;
    next: seq_t;
    replaying: boolean;
    replay: seq_t;
    retry_buffer: array[slot_t] of flit_t;
    count: seq_t;
    expect: seq_t;
    rx_full: boolean;
    rx_whole: boolean;
    rx: flit_t;
    used: array[entry_t] of boolean;
    gen: array[entry_t] of gen_t;
    tag: array[entry_t] of request_t;
  end;

  mesh_t: record
    credits: credit_t;
    issued: issued_t;
    status: array[request_t] of status_t;
    queue: array[queue_t] of flit_t;
    queued: queued_t;
    home: array[home_t] of flit_t;
    pending: pending_t;
  end;

  wire_t: record
    full: boolean;
    seq: seq_t;
    flit: flit_t;
  end;

  back_t: record
    ack: boolean;
    ack_seq: seq_t;
    retry: boolean;
    retry_seq: seq_t;
  end;

  sent_t: record
    flits: array[slot_t] of flit_t;
    count: count_t;
  end;

var
  unit: array[die_t] of unit_t;
  mesh: array[die_t] of mesh_t;
  wire: array[die_t] of wire_t;
  back: array[die_t] of back_t;
  sent: array[die_t] of sent_t;
  broken: boolean;
  faults: 0..FAULTS;

-- Sequence arithmetic
function distance(first: seq_t; last: seq_t): seq_t;
begin
  return (last + SEQS - first) % SEQS;
end;

function unacked(d: die_t): seq_t;
begin
  return distance(unit[d].oldest, unit[d].next);
end;

function trained(d: die_t): boolean;
begin
  return unit[d].link = UP | unit[d].link = RETRAIN;
end;

function used_entries(d: die_t): credit_t;
var n: credit_t;
begin
  n := 0;
  for e: entry_t do
    if unit[d].used[e] then n := n + 1; end;
  end;
  return n;
end;

function queued_requests(d: die_t): queued_t;
var n: queued_t;
begin
  n := 0;
  for i: queue_t do
    if i < mesh[d].queued & mesh[d].queue[i].kind = REQUEST then n := n + 1; end;
  end;
  return n;
end;

function free_entry(d: die_t): walk_t;
begin
  for e: entry_t do
    if !unit[d].used[e] then return e; end;
  end;
  return ENTRIES;
end;

function draining(d: die_t): boolean;
begin
  return unit[d].drain = DRAINING;
end;

-- Answers to requests of die d still on their way to its table
function answers_left(d: die_t): boolean;
var f: die_t; s: seq_t;
begin
  f := 1 - d;
  if mesh[f].pending > 0 | (unit[f].rx_full & unit[f].rx.kind = REQUEST) then
    return true;
  end;
  for i: queue_t do
    if i < mesh[f].queued & mesh[f].queue[i].kind = COMPLETION then return true; end;
  end;
  if trained(f) then
    for i: slot_t do
      s := (unit[f].oldest + i) % SEQS;
      if i < unacked(f) & unit[f].retry_buffer[s % WINDOW].kind = COMPLETION then
        return true;
      end;
    end;
  end;
  return (wire[f].full & wire[f].flit.kind = COMPLETION)
         | (unit[d].rx_full & unit[d].rx.kind = COMPLETION);
end;

-- Oldest flit as the adapter knows it, after the acknowledges it passed on
function adapter_oldest(d: die_t): seq_t;
begin
  if back[d].retry then return back[d].retry_seq; end;
  if back[d].ack then return (back[d].ack_seq + 1) % SEQS; end;
  return unit[d].oldest;
end;

-- Acknowledge and retry towards a die, kept as the latest of each
procedure post_ack(d: die_t; s: seq_t);
begin
  if trained(d) then
    back[d].ack := true;
    back[d].ack_seq := s;
  end;
end;

procedure post_retry(d: die_t; s: seq_t);
begin
  if trained(d) then
    back[d].retry := true;
    back[d].retry_seq := s;
  end;
end;

-- Mesh stop queue
procedure push(d: die_t; f: flit_t);
begin
  assert mesh[d].queued < QUEUE "mesh queue overflow";
  mesh[d].queue[mesh[d].queued] := f;
  mesh[d].queued := mesh[d].queued + 1;
end;

procedure pop(d: die_t);
begin
  for i: queue_t do
    if i + 1 < mesh[d].queued then
      mesh[d].queue[i] := mesh[d].queue[i + 1];
    end;
  end;
  mesh[d].queued := mesh[d].queued - 1;
  undefine mesh[d].queue[mesh[d].queued];
end;

-- Completion at the mesh stop
procedure complete(d: die_t; r: request_t);
begin
  assert mesh[d].status[r] = WAITING "completion for a request that is not waiting";
  mesh[d].status[r] := ANSWERED;
end;

-- Credits
procedure return_credit(d: die_t);
begin
  if VARIANT != REQUESTS_WITHOUT_CREDITS then
    assert mesh[d].credits < ENTRIES "credit beyond the table size";
    mesh[d].credits := mesh[d].credits + 1;
  end;
end;

procedure return_all_credits(d: die_t);
begin
  if VARIANT != REQUESTS_WITHOUT_CREDITS then
    assert mesh[d].credits + used_entries(d) + queued_requests(d) = 0
      "table credits returned twice after one core reset";
    mesh[d].credits := ENTRIES;
  end;
  unit[d].credited := true;
end;

-- Credits after the drain or a failed first initialization
procedure credits_due(d: die_t);
begin
  if !unit[d].credited
     & VARIANT != CREDITS_AT_EVERY_INIT & VARIANT != CREDITS_AT_FIRST_INIT
  then
    return_all_credits(d);
  end;
end;

-- Link traffic
procedure clear_wires();
begin
  for d: die_t do
    wire[d].full := false;
    undefine wire[d].seq;
    undefine wire[d].flit;
    undefine back[d];
    back[d].ack := false;
    back[d].retry := false;
  end;
end;

-- Flits lost with the link may be missing at the far end
procedure clear_links();
begin
  clear_wires();
  for d: die_t do
    undefine sent[d].flits;
    sent[d].count := 0;
  end;
end;

procedure clear_transmit(d: die_t);
begin
  undefine unit[d].oldest;
  undefine unit[d].next;
  unit[d].replaying := false;
  undefine unit[d].replay;
  undefine unit[d].retry_buffer;
  undefine unit[d].count;
  undefine unit[d].expect;
end;

-- Forget retry buffer slots that no replay can read again
procedure tidy_retry_buffer(d: die_t);
var start: seq_t; keep: boolean;
begin
  start := unit[d].oldest;
  if unit[d].replaying
     & distance(unit[d].replay, unit[d].next) > unacked(d)
  then
    start := unit[d].replay;
  end;
  for i: slot_t do
    keep := false;
    for k: slot_t do
      if k < distance(start, unit[d].next)
         & ((start + k) % SEQS) % WINDOW = i
      then
        keep := true;
      end;
    end;
    if !keep then undefine unit[d].retry_buffer[i]; end;
  end;
end;

procedure empty_receive(d: die_t);
begin
  unit[d].rx_full := false;
  undefine unit[d].rx_whole;
  undefine unit[d].rx;
end;

-- Discard a partly received flit as if it had never arrived
procedure roll_back(d: die_t);
begin
  if unit[d].rx_full & !unit[d].rx_whole then
    if trained(d) then
      unit[d].expect := (unit[d].expect + SEQS - 1) % SEQS;
    end;

    -- Put the flit back among those still to be received
    if trained(d) & sent[1 - d].count < WINDOW then
      for i: slot_t do
        if i < sent[1 - d].count then
          sent[1 - d].flits[sent[1 - d].count - i] := sent[1 - d].flits[sent[1 - d].count - 1 - i];
        end;
      end;
      sent[1 - d].flits[0] := unit[d].rx;
      sent[1 - d].count := sent[1 - d].count + 1;
    end;
    empty_receive(d);
  end;
end;

procedure start_retrain(d: die_t);
begin
  if VARIANT = RX_ROLLBACK then roll_back(d); end;
  unit[d].link := RETRAIN;
  unit[d].replaying := false;
  undefine unit[d].replay;
end;

procedure go_down(d: die_t);
begin
  if VARIANT = RX_ROLLBACK then roll_back(d); end;
  unit[d].link := DOWN;
  unit[d].walk := 0;
  unit[d].asked := false;

  -- A loss ends the drain and starts the credits, since a link that never
  -- comes back would otherwise leave the mesh stop without any.
  if unit[d].drain = DRAINING then
    unit[d].drain := DUE;
    credits_due(d);
  end;
  clear_transmit(d);
  clear_links();
end;

-- Ask for initialization, which the far end sees on adpL_phy_far_init
--
-- A far end in RETRAIN is not told. Its retrain can only fail while this end
-- initializes, and that takes it down as the request would.
procedure start_init(d: die_t);
begin
  unit[d].link := INIT;
  unit[d].asked := false;
  if VARIANT != NO_FAR_INIT & unit[1 - d].link = UP then
    unit[1 - d].asked := true;
  end;
end;

procedure reset_unit(d: die_t);
begin
  unit[d].walk := ENTRIES;
  unit[d].credited := false;
  unit[d].drain := DUE;
  clear_transmit(d);
  empty_receive(d);
  for e: entry_t do
    unit[d].used[e] := false;
    unit[d].gen[e] := 0;
    undefine unit[d].tag[e];
  end;
  if VARIANT = DRAIN_BEFORE_INIT then
    unit[d].link := DOWN;
    unit[d].asked := false;
  else
    start_init(d);
  end;
end;

procedure reset_mesh(d: die_t);
begin
  mesh[d].credits := 0;
  for r: request_t do
    if mesh[d].status[r] = WAITING then mesh[d].status[r] := ABANDONED; end;
  end;
  undefine mesh[d].queue;
  mesh[d].queued := 0;
  undefine mesh[d].home;
  mesh[d].pending := 0;
end;

-- Restart both ends at 0
procedure finish_init(d: die_t);
begin
  unit[d].link := UP;
  unit[d].oldest := 0;
  unit[d].next := 0;
  unit[d].replaying := false;
  if VARIANT = TX_OWN_COUNT then unit[d].count := 0; end;
  unit[d].expect := 0;
  if unit[d].rx_full & !unit[d].rx_whole then empty_receive(d); end;
  if unit[d].drain = DUE & VARIANT != DRAIN_BEFORE_INIT then
    unit[d].drain := DRAINING;
  end;
  if VARIANT = CREDITS_AT_EVERY_INIT
     | (VARIANT = CREDITS_AT_FIRST_INIT & !unit[d].credited)
  then
    return_all_credits(d);
  end;
end;

-- Put a flit on the link, numbered by the unit or by the adapter
procedure transmit(d: die_t; s: seq_t; f: flit_t);
begin
  wire[d].full := true;
  wire[d].flit := f;
  if VARIANT = TX_OWN_COUNT then
    wire[d].seq := unit[d].count;
    unit[d].count := (unit[d].count + 1) % SEQS;
  else
    wire[d].seq := s;
  end;
end;

-- Start after a core reset of both dies
startstate
begin
  faults := 0;
  broken := false;
  clear_links();
  for d: die_t do unit[d].link := DOWN; end;
  for d: die_t do
    for r: request_t do mesh[d].status[r] := UNSENT; end;
    mesh[d].issued := 0;
    reset_unit(d);
    reset_mesh(d);
  end;
end;

-- Rules
--
-- The model leaves out the beats of a flit beyond the first and the rest,
-- lane maps and widths (a retrain either succeeds or takes the link down),
-- CTRL.enable at 0, writes to DRAIN, framing errors of the adapter, and every
-- cycle count, so DRAIN is an abstract rule below. Software may revive a
-- down link at any time. Each end of the link holds one flit in flight and
-- one received flit, and only the latest acknowledge and retry.
--
-- An initialization completes at both ends in one step. The adapter must
-- hold traffic until both ends are up, because a flit sent before the far
-- end is up is lost and nothing asks for its replay.
ruleset d: die_t do

  -- Mesh stop
  rule "mesh stop sends a request"
    mesh[d].issued < REQUESTS & mesh[d].queued < QUEUE
    & (mesh[d].credits > 0 | VARIANT = REQUESTS_WITHOUT_CREDITS)
  ==>
  var f: flit_t;
  begin
    if mesh[d].credits > 0 then mesh[d].credits := mesh[d].credits - 1; end;
    undefine f;
    f.kind := REQUEST;
    f.origin := mesh[d].issued;
    mesh[d].status[mesh[d].issued] := WAITING;
    mesh[d].issued := mesh[d].issued + 1;
    push(d, f);
  end;

  ruleset h: home_t do
    rule "mesh stop answers a request from the far die"
      h < mesh[d].pending & mesh[d].queued < QUEUE
    ==>
    var f: flit_t;
    begin
      f := mesh[d].home[h];
      f.kind := COMPLETION;
      push(d, f);
      for i: home_t do
        if i >= h & i + 1 < mesh[d].pending then
          mesh[d].home[i] := mesh[d].home[i + 1];
        end;
      end;
      mesh[d].pending := mesh[d].pending - 1;
      undefine mesh[d].home[mesh[d].pending];
    end;
  endruleset;

  -- Decode on a down or draining link
  rule "request completed at once with poison"
    mesh[d].queued > 0 & mesh[d].queue[0].kind = REQUEST
    & (unit[d].link = DOWN | (unit[d].link = UP & draining(d)))
  ==>
  begin
    complete(d, mesh[d].queue[0].origin);
    return_credit(d);
    pop(d);
  end;

  rule "completion dropped on a down link"
    mesh[d].queued > 0 & mesh[d].queue[0].kind = COMPLETION
    & unit[d].link = DOWN
  ==>
  begin
    pop(d);
  end;

  -- Decode and select of a new flit
  rule "new flit sent"
    unit[d].link = UP & !unit[d].replaying & !wire[d].full
    & mesh[d].queued > 0 & unacked(d) < WINDOW
    & (mesh[d].queue[0].kind = COMPLETION
       | (!draining(d) & free_entry(d) < ENTRIES))
  ==>
  var f: flit_t; e: entry_t; s: seq_t;
  begin
    f := mesh[d].queue[0];
    if f.kind = REQUEST then
      e := free_entry(d);
      unit[d].used[e] := true;
      unit[d].tag[e] := f.origin;
      f.entry := e;
      f.gen := unit[d].gen[e];
    end;
    pop(d);
    s := unit[d].next;
    unit[d].retry_buffer[s % WINDOW] := f;
    unit[d].next := (s + 1) % SEQS;
    assert sent[d].count < WINDOW "more flits in flight than the retry buffer holds";
    sent[d].flits[sent[d].count] := f;
    sent[d].count := sent[d].count + 1;
    transmit(d, s, f);
  end;

  rule "error: request meets a full table"
    VARIANT != REQUESTS_WITHOUT_CREDITS & unit[d].link = UP & !draining(d)
    & mesh[d].queued > 0 & mesh[d].queue[0].kind = REQUEST
    & free_entry(d) = ENTRIES
  ==>
  begin
    error "request reached decode with no free entry";
  end;

  rule "replayed flit sent"
    unit[d].link = UP & unit[d].replaying & !wire[d].full
  ==>
  var s: seq_t;
  begin
    s := unit[d].replay;
    transmit(d, s, unit[d].retry_buffer[s % WINDOW]);
    unit[d].replay := (s + 1) % SEQS;
    if unit[d].replay = unit[d].next then
      unit[d].replaying := false;
      undefine unit[d].replay;
    end;
    tidy_retry_buffer(d);
  end;

  -- Acknowledge and retry for this die's flits
  rule "acknowledge and retry taken"
    (back[d].ack | back[d].retry) & trained(d)
  ==>
  var s: seq_t;
  begin
    if back[d].ack then
      s := back[d].ack_seq;
      if distance(unit[d].oldest, s) < unacked(d) then
        unit[d].oldest := (s + 1) % SEQS;
      end;
    end;

    -- Retries outside the window are counted, and ignored while retraining
    if back[d].retry & unit[d].link = UP then
      s := back[d].retry_seq;
      if distance(unit[d].oldest, s) <= unacked(d) then
        unit[d].oldest := s;
        if VARIANT = TX_OWN_COUNT then unit[d].count := s; end;
        unit[d].replaying := s != unit[d].next;
        if unit[d].replaying then
          unit[d].replay := s;
        else
          undefine unit[d].replay;
        end;
      end;
    end;
    tidy_retry_buffer(d);
    undefine back[d];
    back[d].ack := false;
    back[d].retry := false;
  end;

  rule "error: acknowledge or retry on a link that is not trained"
    (back[d].ack | back[d].retry) & !trained(d)
  ==>
  begin
    error "acknowledge or retry while the link is not trained";
  end;

  -- Receive from the far die, beat 0 first
  rule "flit received"
    wire[1 - d].full & unit[d].link = UP & !unit[d].rx_full
  ==>
  var f: flit_t;
  begin
    f := wire[1 - d].flit;
    if wire[1 - d].seq = unit[d].expect then
      assert sent[1 - d].count > 0 & sent[1 - d].flits[0] = f "delivered flit differs from the one sent with its number";
      for i: slot_t do
        if i + 1 < sent[1 - d].count then
          sent[1 - d].flits[i] := sent[1 - d].flits[i + 1];
        end;
      end;
      sent[1 - d].count := sent[1 - d].count - 1;
      undefine sent[1 - d].flits[sent[1 - d].count];
      unit[d].rx := f;
      unit[d].rx_full := true;

      -- Nothing can part the beats once no fault is left and both ends are
      -- up, so the whole flit is taken at once to save states.
      unit[d].rx_whole := faults = FAULTS & unit[1 - d].link = UP;
      unit[d].expect := (unit[d].expect + 1) % SEQS;
      post_ack(1 - d, wire[1 - d].seq);
    elsif distance(unit[d].expect, wire[1 - d].seq) = 1 then
      post_retry(1 - d, unit[d].expect);
    end;
    wire[1 - d].full := false;
    undefine wire[1 - d].seq;
    undefine wire[1 - d].flit;
  end;

  -- The adapter finishes a started flit in any link state
  rule "rest of the flit received"
    unit[d].rx_full & !unit[d].rx_whole
  ==>
  begin
    unit[d].rx_whole := true;
  end;

  rule "flit lost, receiver not trained"
    wire[1 - d].full & unit[d].link != UP
  ==>
  begin
    wire[1 - d].full := false;
    undefine wire[1 - d].seq;
    undefine wire[1 - d].flit;
  end;

  rule "flit lost to a CRC error"
    wire[1 - d].full & faults < FAULTS
  ==>
  begin
    faults := faults + 1;
    if unit[d].link = UP then post_retry(1 - d, unit[d].expect); end;
    wire[1 - d].full := false;
    undefine wire[1 - d].seq;
    undefine wire[1 - d].flit;
  end;

  rule "received flit delivered to the mesh stop"
    unit[d].rx_full & unit[d].rx_whole
  ==>
  var f: flit_t; e: entry_t;
  begin
    f := unit[d].rx;
    if f.kind = REQUEST then
      assert mesh[d].pending < HOME "mesh stop cannot take a request";
      mesh[d].home[mesh[d].pending] := f;
      mesh[d].pending := mesh[d].pending + 1;
    elsif !draining(d) then
      e := f.entry;
      if unit[d].used[e]
         & (unit[d].gen[e] = f.gen | VARIANT = NO_GENERATION_CHECK)
      then
        assert unit[d].tag[e] = f.origin "completion reached another requester";
        complete(d, unit[d].tag[e]);
        unit[d].used[e] := false;
        undefine unit[d].tag[e];
        return_credit(d);
      end;
    end;
    empty_receive(d);
  end;

  -- Retrain
  ruleset outcome: 0..1 do
    rule "error report starts a retrain"
      unit[d].link = UP & faults < FAULTS
    ==>
    begin
      faults := faults + 1;
      clear_wires();
      if outcome = 0 then
        start_retrain(d);
      else
        -- Failed lanes in both halves
        go_down(d);
      end;
    end;
  endruleset;

  rule "error report after the far die dropped the link"
    unit[d].link = UP & !trained(1 - d)
  ==>
  begin
    start_retrain(d);
  end;

  rule "retrain done ok"
    unit[d].link = RETRAIN & trained(1 - d)
  ==>
  begin
    unit[d].link := UP;
    unit[d].replaying := unit[d].oldest != unit[d].next;
    if unit[d].replaying then unit[d].replay := unit[d].oldest; end;

    -- Acknowledges in flight were lost with the retrain, so both ends state
    -- their expected numbers again.
    post_retry(1 - d, unit[d].expect);
    if unit[1 - d].link = UP then post_retry(d, unit[1 - d].expect); end;
    if VARIANT = TX_OWN_COUNT then unit[d].count := adapter_oldest(d); end;
  end;

  rule "retrain failed or timed out"
    unit[d].link = RETRAIN
  ==>
  begin
    go_down(d);
  end;

  -- Link loss
  rule "far end asks for initialization"
    unit[d].asked & unit[d].link = UP
  ==>
  begin
    go_down(d);
  end;

  rule "table walk step"
    unit[d].link = DOWN & unit[d].walk < ENTRIES
  ==>
  var e: entry_t;
  begin
    e := unit[d].walk;
    if unit[d].used[e] then
      complete(d, unit[d].tag[e]);
      unit[d].used[e] := false;
      undefine unit[d].tag[e];
      unit[d].gen[e] := (unit[d].gen[e] + 1) % GENS;
      return_credit(d);
    end;
    unit[d].walk := unit[d].walk + 1;
  end;

  -- Bring-up, also taken for a far-end request on a down link
  rule "revive"
    unit[d].link = DOWN & unit[d].walk = ENTRIES
    & (VARIANT != DRAIN_BEFORE_INIT | unit[d].drain != DUE)
  ==>
  begin
    start_init(d);
  end;

  rule "initialization failed or timed out"
    unit[d].link = INIT
  ==>
  begin
    go_down(d);
    unit[d].walk := ENTRIES;
    credits_due(d);
  end;

  -- DRAIN is a timing assumption on the far die. It is modelled by letting
  -- the drain end only once no answer to an earlier request of this die is
  -- left at the far die, on the link or in the receive buffer.
  rule "drain ends"
    VARIANT != DRAIN_BEFORE_INIT & draining(d)
    & (VARIANT = DRAIN_TOO_SHORT | !answers_left(d))
  ==>
  begin
    unit[d].drain := DRAINED;
    credits_due(d);
  end;

  -- The far die answers within DRAIN, but its answer can wait in its
  -- transmit path while the link initializes.
  rule "drain ends before initialization"
    VARIANT = DRAIN_BEFORE_INIT & unit[d].drain = DUE
    & unit[d].link = DOWN & unit[d].walk = ENTRIES
    & mesh[1 - d].pending = 0
    & !(unit[1 - d].rx_full & unit[1 - d].rx.kind = REQUEST)
  ==>
  begin
    unit[d].drain := DRAINED;
    credits_due(d);
    start_init(d);
  end;

  rule "core reset"
    faults < FAULTS
  ==>
  begin
    faults := faults + 1;
    clear_links();
    reset_unit(d);
    reset_mesh(d);
  end;

  -- The adapter completes the initialization although the far unit never
  -- asked, and the far unit stays up with its old state.
  rule "initialization done ok at this end only"
    VARIANT = NO_FAR_INIT & !broken
    & unit[d].link = INIT & unit[1 - d].link = UP
  ==>
  begin
    clear_links();
    finish_init(d);
  end;

endruleset;

rule "initialization done ok on both dies"
  unit[0].link = INIT & unit[1].link = INIT & !broken
==>
begin
  clear_links();
  for d: die_t do
    finish_init(d);
  end;
end;

rule "link breaks for good"
  faults < FAULTS & !trained(0) & !trained(1)
==>
begin
  faults := faults + 1;
  broken := true;
end;

-- Ownership
invariant "an entry has exactly one owner"
  forall d: die_t do forall e: entry_t do
    unit[d].used[e] ->
      (mesh[d].status[unit[d].tag[e]] = WAITING
       & forall other: entry_t do
           other = e | !unit[d].used[other] | unit[d].tag[other] != unit[d].tag[e]
         end)
  end end;

-- Credits
--
-- A request between the mesh stop and the table still holds its credit.
invariant "credits and entries add up to the table size"
  forall d: die_t do
    VARIANT = REQUESTS_WITHOUT_CREDITS | !unit[d].credited
    | mesh[d].credits + used_entries(d) + queued_requests(d) = ENTRIES
  end;

-- Sequence numbers
--
-- A flit is freed only once the far end has taken at least its beat 0.
invariant "freed flits reached the far end"
  forall d: die_t do
    !(trained(d) & trained(1 - d))
    | distance(unit[d].oldest, unit[1 - d].expect) <= unacked(d)
  end;

-- Progress
liveness "every request is answered"
  forall d: die_t do
    mesh[d].issued = REQUESTS
    & forall r: request_t do mesh[d].status[r] != WAITING end
  end;
