-- Replay protocol, message level

-- Sizes
--
-- Sequence numbers run modulo 4 over a retry buffer of 2 flits, the same
-- ratio as 256 over 64 in the unit. VARIANT other than 0 breaks the model on
-- purpose: 1 lets the mesh stop send requests without credits, 2 ends the
-- drain after a core reset before the far die has answered, 3 accepts a
-- completion whatever its generation.
const
  SEQS: 4;
  WINDOW: 2;
  ENTRIES: 2;
  GENS: 4;
  REQUESTS: 2;
  QUEUE: 2;
  HOME: 3;
  FAULTS: 1;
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
    drain: boolean;
    fresh: boolean;
    oldest: seq_t;
    next: seq_t;
    replaying: boolean;
    replay: seq_t;
    retry_buffer: array[slot_t] of flit_t;
    expect: seq_t;
    rx_full: boolean;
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

-- Acknowledge and retry towards a die, kept as the latest of each
procedure post_ack(d: die_t; s: seq_t);
begin
  if unit[d].link = UP | unit[d].link = RETRAIN then
    back[d].ack := true;
    back[d].ack_seq := s;
  end;
end;

procedure post_retry(d: die_t; s: seq_t);
begin
  if unit[d].link = UP | unit[d].link = RETRAIN then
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
  if VARIANT != 1 then
    assert mesh[d].credits < ENTRIES "credit beyond the table size";
    mesh[d].credits := mesh[d].credits + 1;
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
  undefine unit[d].expect;
end;

procedure go_down(d: die_t);
begin
  unit[d].link := DOWN;
  unit[d].walk := 0;
  clear_transmit(d);
  clear_links();
end;

procedure reset_unit(d: die_t);
begin
  unit[d].link := DOWN;
  unit[d].walk := ENTRIES;
  unit[d].drain := true;
  unit[d].fresh := true;
  clear_transmit(d);
  unit[d].rx_full := false;
  undefine unit[d].rx;
  for e: entry_t do
    unit[d].used[e] := false;
    unit[d].gen[e] := 0;
    undefine unit[d].tag[e];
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

-- Start after a core reset of both dies
startstate
begin
  faults := 0;
  for d: die_t do
    for r: request_t do mesh[d].status[r] := UNSENT; end;
    mesh[d].issued := 0;
    reset_unit(d);
    reset_mesh(d);
  end;
  clear_links();
end;

ruleset d: die_t do

  -- Mesh stop
  rule "mesh stop sends a request"
    mesh[d].issued < REQUESTS & mesh[d].queued < QUEUE
    & (mesh[d].credits > 0 | VARIANT = 1)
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

  -- Decode on a link that is not up
  rule "request completed with poison, completion dropped"
    mesh[d].queued > 0 & (unit[d].link = DOWN | unit[d].link = INIT)
  ==>
  begin
    if mesh[d].queue[0].kind = REQUEST then
      complete(d, mesh[d].queue[0].origin);
      return_credit(d);
    end;
    pop(d);
  end;

  -- Decode and select of a new flit
  rule "new flit sent"
    unit[d].link = UP & !unit[d].replaying & !wire[d].full
    & mesh[d].queued > 0 & unacked(d) < WINDOW
    & (mesh[d].queue[0].kind = COMPLETION | free_entry(d) < ENTRIES)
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
    wire[d].full := true;
    wire[d].seq := s;
    wire[d].flit := f;
  end;

  rule "error: request meets a full table"
    VARIANT != 1 & unit[d].link = UP & mesh[d].queued > 0
    & mesh[d].queue[0].kind = REQUEST & free_entry(d) = ENTRIES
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
    wire[d].full := true;
    wire[d].seq := s;
    wire[d].flit := unit[d].retry_buffer[s % WINDOW];
    unit[d].replay := (s + 1) % SEQS;
    if unit[d].replay = unit[d].next then
      unit[d].replaying := false;
      undefine unit[d].replay;
    end;
  end;

  -- Acknowledge and retry for this die's flits
  rule "acknowledge and retry taken"
    (back[d].ack | back[d].retry)
    & (unit[d].link = UP | unit[d].link = RETRAIN)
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
        unit[d].replaying := s != unit[d].next;
        if unit[d].replaying then
          unit[d].replay := s;
        else
          undefine unit[d].replay;
        end;
      end;
    end;
    undefine back[d];
    back[d].ack := false;
    back[d].retry := false;
  end;

  rule "error: acknowledge or retry on a link that is not trained"
    (back[d].ack | back[d].retry)
    & (unit[d].link = DOWN | unit[d].link = INIT)
  ==>
  begin
    error "acknowledge or retry while the link is not trained";
  end;

  -- Receive from the far die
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
      unit[d].expect := (unit[d].expect + 1) % SEQS;
      post_ack(1 - d, wire[1 - d].seq);
    elsif distance(unit[d].expect, wire[1 - d].seq) = 1 then
      post_retry(1 - d, unit[d].expect);
    end;
    wire[1 - d].full := false;
    undefine wire[1 - d].seq;
    undefine wire[1 - d].flit;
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
    unit[d].rx_full
  ==>
  var f: flit_t; e: entry_t;
  begin
    f := unit[d].rx;
    if f.kind = REQUEST then
      assert mesh[d].pending < HOME "mesh stop cannot take a request";
      mesh[d].home[mesh[d].pending] := f;
      mesh[d].pending := mesh[d].pending + 1;
    else
      e := f.entry;
      if unit[d].used[e] & (unit[d].gen[e] = f.gen | VARIANT = 3) then
        assert unit[d].tag[e] = f.origin "completion reached another requester";
        complete(d, unit[d].tag[e]);
        unit[d].used[e] := false;
        undefine unit[d].tag[e];
        return_credit(d);
      end;
    end;
    unit[d].rx_full := false;
    undefine unit[d].rx;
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
        unit[d].link := RETRAIN;
        unit[d].replaying := false;
        undefine unit[d].replay;
      else
        -- Failed lanes in both halves
        go_down(d);
      end;
    end;
  endruleset;

  rule "error report after the far die dropped the link"
    unit[d].link = UP & (unit[1 - d].link = DOWN | unit[1 - d].link = INIT)
  ==>
  begin
    unit[d].link := RETRAIN;
    unit[d].replaying := false;
    undefine unit[d].replay;
  end;

  rule "retrain done ok"
    unit[d].link = RETRAIN & (unit[1 - d].link = UP | unit[1 - d].link = RETRAIN)
  ==>
  begin
    unit[d].link := UP;
    unit[d].replaying := unit[d].oldest != unit[d].next;
    if unit[d].replaying then unit[d].replay := unit[d].oldest; end;

    -- Acknowledges in flight were lost with the retrain, so both ends state
    -- their expected numbers again.
    post_retry(1 - d, unit[d].expect);
    if unit[1 - d].link = UP then post_retry(d, unit[1 - d].expect); end;
  end;

  rule "retrain failed or timed out"
    unit[d].link = RETRAIN
  ==>
  begin
    go_down(d);
  end;

  -- Link loss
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

  -- Bring-up
  rule "revive"
    unit[d].link = DOWN & unit[d].walk = ENTRIES & !unit[d].drain
  ==>
  begin
    unit[d].link := INIT;
  end;

  -- DRAIN is taken to cover the far die's answer time, so the drain ends
  -- only once the far die holds no answer for this one.
  rule "drain ends"
    unit[d].drain
    & (VARIANT = 2
       | (mesh[1 - d].pending = 0
          & !(unit[1 - d].rx_full & unit[1 - d].rx.kind = REQUEST)
          & mesh[1 - d].queued = queued_requests(1 - d)))
  ==>
  begin
    unit[d].drain := false;
    unit[d].link := INIT;
  end;

  rule "initialization failed or timed out"
    unit[d].link = INIT
  ==>
  begin
    go_down(d);
    unit[d].walk := ENTRIES;
  end;

  rule "core reset"
    faults < FAULTS
  ==>
  begin
    faults := faults + 1;
    reset_unit(d);
    reset_mesh(d);
    clear_links();
  end;

endruleset;

rule "initialization done ok on both dies"
  unit[0].link = INIT & unit[1].link = INIT
==>
begin
  clear_links();
  for d: die_t do
    unit[d].link := UP;
    unit[d].oldest := 0;
    unit[d].next := 0;
    unit[d].replaying := false;
    unit[d].expect := 0;
    if unit[d].fresh & VARIANT != 1 then
      assert used_entries(d) = 0 & mesh[d].credits = 0 "credits before the first initialization";
      mesh[d].credits := ENTRIES;
      unit[d].fresh := false;
    end;
  end;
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
    VARIANT = 1 | unit[d].fresh
    | mesh[d].credits + used_entries(d) + queued_requests(d) = ENTRIES
  end;

-- Progress
liveness "every request is answered"
  forall d: die_t do
    mesh[d].issued = REQUESTS
    & forall r: request_t do mesh[d].status[r] != WAITING end
  end;
