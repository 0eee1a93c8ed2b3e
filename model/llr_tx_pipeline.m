-- Transmit pipeline of one link, cycle by cycle

-- Sizes
--
-- A flit has 2 beats, the retry buffer holds 2 flits and sequence numbers run
-- modulo 4.
const
  SEQS: 4;
  WINDOW: 2;
  BEATS: 2;
  SLOTS: 4;
  RETRY_BOUND: 7;
  LATENCY_BOUND: 5;

  -- Broken rules, each of which must fail
  KEEP_OUTPUT_ON_RETRAIN: 1;
  FINISH_CUT_FLIT: 2;
  VARIANT: 0;

type
  seq_t: 0..SEQS-1;
  beat_t: 0..BEATS-1;
  progress_t: 0..BEATS-1;
  slot_t: 0..SLOTS-1;
  half_t: 0..1;
  map_t: 0..1;
  clock_t: 0..15;
  link_t: enum { UP, RETRAIN };
  event_t: enum { QUIET, ACK, RETRY, LANE_ERROR, PHY_FULL, PHY_HALF };

  beat_rec: record
    flit: seq_t;
    beat: beat_t;
    replay: boolean;
  end;

  -- One stage of the pipeline
  stage_t: record
    full: boolean;
    data: beat_rec;
  end;

  output_t: record
    full: boolean;
    data: beat_rec;
    half: half_t;
    map: map_t;
  end;

var
  -- Mesh stop
  mesh_flit: seq_t;
  mesh_beat: beat_t;

  -- Ingress skid buffer, decode, select and the replay read path
  ingress: array[0..1] of beat_rec;
  ingress_count: 0..2;
  decode: stage_t;
  selected: stage_t;
  sram: stage_t;
  read: stage_t;
  output: output_t;
  skid: output_t;
  retry_buffer: array[slot_t] of beat_rec;

  -- Pointers
  oldest: seq_t;
  next: seq_t;
  progress: progress_t;
  replaying: boolean;
  replay_flit: seq_t;
  replay_beat: beat_t;

  -- Pin registers and link
  retry_valid: boolean;
  retry_seq: seq_t;
  error_valid: boolean;
  link: link_t;
  half_rate: boolean;
  lane_map: map_t;

  -- Adapter
  partial: boolean;
  partial_flit: seq_t;
  partial_beat: beat_t;
  partial_half: half_t;
  adapter_next: seq_t;

  -- Checks
  retry_watch: boolean;
  retry_clock: clock_t;
  latency_watch: boolean;
  latency_flit: seq_t;
  latency_beat: beat_t;
  latency_age: clock_t;

-- Sequence arithmetic
function distance(first: seq_t; last: seq_t): seq_t;
begin
  return (last + SEQS - first) % SEQS;
end;

function slot(flit: seq_t; beat: beat_t): slot_t;
begin
  return (flit % WINDOW) * BEATS + beat;
end;

-- Flits with at least beat 0 selected and not acknowledged
function unacked(): seq_t;
begin
  return distance(oldest, next);
end;

function in_progress(): seq_t;
begin
  return (next + SEQS - 1) % SEQS;
end;

procedure empty_stage(var s: stage_t);
begin
  s.full := false;
  undefine s.data;
end;

procedure empty_output(var o: output_t);
begin
  o.full := false;
  undefine o.data;
  undefine o.half;
  undefine o.map;
end;

-- Replay end
--
-- Replay stops at the next flit to be numbered, or at the first beat of the
-- cut flit that was never selected. The rest of the cut flit then comes from
-- decode as new beats.
procedure check_replay_end();
begin
  if (progress = 0 & replay_flit = next & replay_beat = 0)
     | (progress > 0 & replay_flit = in_progress() & replay_beat = progress)
  then
    replaying := false;
    undefine replay_flit;
    undefine replay_beat;
  end;
end;

procedure start_replay(s: seq_t);
begin
  replaying := true;
  replay_flit := s;
  replay_beat := 0;
  check_replay_end();
end;

-- Cut the flit in progress
procedure flush(keep_output: boolean);
begin
  empty_stage(selected);
  empty_stage(sram);
  empty_stage(read);
  if !keep_output then
    empty_output(output);
    empty_output(skid);
  end;
  replaying := false;
  undefine replay_flit;
  undefine replay_beat;
end;

-- Adapter receive of one transfer
procedure adapter_take(o: output_t);
var last: boolean;
begin
  assert o.map = lane_map "transfer steered with an old lane map";
  if o.data.beat = 0 & o.half = 0 then
    -- A partial flit is discarded here
    partial := true;
    partial_flit := o.data.flit;
  else
    assert partial "transfer without the start of its flit";
    assert o.data.flit = partial_flit "transfer of another flit inside a flit";
    if partial_half = 0 & half_rate then
      assert o.data.beat = partial_beat & o.half = 1 "half beat out of order";
    else
      assert o.data.beat = partial_beat + 1 & o.half = 0 "beat out of order";
    end;
  end;
  partial_beat := o.data.beat;
  partial_half := o.half;
  last := o.data.beat = BEATS - 1 & (o.half = 1 | !half_rate);
  if last then
    assert o.data.flit = adapter_next "flit out of sequence";
    adapter_next := (adapter_next + 1) % SEQS;
    partial := false;
    undefine partial_flit;
    undefine partial_beat;
    undefine partial_half;
  end;
end;

startstate
begin
  mesh_flit := 0;
  mesh_beat := 0;
  undefine ingress;
  ingress_count := 0;
  empty_stage(decode);
  empty_stage(selected);
  empty_stage(sram);
  empty_stage(read);
  empty_output(output);
  empty_output(skid);
  undefine retry_buffer;
  oldest := 0;
  next := 0;
  progress := 0;
  replaying := false;
  undefine replay_flit;
  undefine replay_beat;
  retry_valid := false;
  undefine retry_seq;
  error_valid := false;
  link := UP;
  half_rate := false;
  lane_map := 0;
  partial := false;
  undefine partial_flit;
  undefine partial_beat;
  undefine partial_half;
  adapter_next := 0;
  retry_watch := false;
  undefine retry_clock;
  latency_watch := false;
  undefine latency_flit;
  undefine latency_beat;
  undefine latency_age;
end;

-- One clock cycle
--
-- The inputs of the cycle are the mesh valid, the adapter ready and one
-- event on the acknowledge, retry, error or PHY ports. The offset selects the
-- retry number from the oldest unacknowledged flit.
ruleset mesh_valid: boolean; ready: boolean; event: event_t;
        offset: 0..WINDOW; watch: boolean do
rule "cycle"
  (event = RETRY | offset = 0)
  & (mesh_valid | !watch)
  & (event != ACK | (link = UP & distance(oldest, adapter_next) > 0
                     & distance(oldest, adapter_next) <= unacked()))
  & (event != RETRY
     | (link = UP & !retry_valid & !error_valid
        & (offset < unacked() | (offset = unacked() & progress = 0))))
  & (event != LANE_ERROR | (link = UP & !error_valid))
  & ((event != PHY_FULL & event != PHY_HALF) | link = RETRAIN)
==>
var
  offered: boolean;
  transfer: boolean;
  consumed: boolean;
  taking: boolean;
  incoming: output_t;
  read_moves: boolean;
  read_free: boolean;
  sram_moves: boolean;
  sram_free: boolean;
  selected_moves: boolean;
  selected_free: boolean;
  decode_moves: boolean;
  decode_free: boolean;
  new_selected: stage_t;
  new_sram: stage_t;
  sram_read: boolean;
  sram_write: boolean;
  acting: boolean;
  mesh_ready: boolean;
  accepted: boolean;
  b: beat_rec;
  s: seq_t;
  acked: seq_t;
  calm: boolean;
begin
  acked := oldest;

  -- Outputs of the cycle
  acting := retry_valid | error_valid;
  if VARIANT = FINISH_CUT_FLIT & retry_valid & !error_valid & progress > 0 then
    acting := false;
  end;
  offered := output.full & link = UP & !acting;
  transfer := offered & ready;
  mesh_ready := ingress_count < 2;
  accepted := mesh_valid & mesh_ready;
  calm := link = UP & !replaying & !acting & ready & !half_rate
          & !(decode.full & decode.data.beat = 0 & unacked() >= WINDOW);

  -- Check the latency of a watched beat
  if latency_watch & offered & !output.data.replay
     & output.data.flit = latency_flit & output.data.beat = latency_beat
     & output.half = 0
  then
    assert latency_age + 1 <= LATENCY_BOUND "mesh to adapter latency over the limit";
    latency_watch := false;
    undefine latency_flit;
    undefine latency_beat;
    undefine latency_age;
  end;

  -- Check the first replayed transfer
  if retry_watch & offered & output.data.replay & output.data.beat = 0
     & output.half = 0
  then
    assert retry_clock + 1 <= RETRY_BOUND "first replayed transfer later than the limit";
    retry_watch := false;
    undefine retry_clock;
  end;

  -- Adapter transfer
  consumed := false;
  if transfer then
    adapter_take(output);
    if half_rate & output.half = 0 then
      output.half := 1;
    else
      consumed := true;
    end;
  end;

  -- Moves between stages
  taking := !skid.full & link = UP & !acting;
  read_moves := read.full & taking;
  read_free := !read.full | read_moves;
  sram_moves := sram.full & read_free;
  sram_free := !sram.full | sram_moves;
  selected_moves := selected.full & taking & !read.full;
  selected_free := !selected.full | selected_moves;

  -- Select a replayed or a new beat
  sram_read := false;
  sram_write := false;
  new_selected := selected;
  if selected_moves then empty_stage(new_selected); end;
  new_sram := sram;
  if sram_moves then empty_stage(new_sram); end;
  decode_moves := false;
  if link = UP & !acting then
    if replaying then
      if sram_free then
        b := retry_buffer[slot(replay_flit, replay_beat)];
        b.replay := true;
        new_sram.full := true;
        new_sram.data := b;
        sram_read := true;
        if replay_beat = BEATS - 1 then
          replay_beat := 0;
          replay_flit := (replay_flit + 1) % SEQS;
        else
          replay_beat := replay_beat + 1;
        end;
        check_replay_end();
      end;
    elsif selected_free & decode.full
          & (decode.data.beat != 0 | unacked() < WINDOW) then
      b := decode.data;
      if b.beat = 0 then
        assert progress = 0 & b.flit = next "new flit out of order";
        next := (next + 1) % SEQS;
      else
        assert progress = b.beat & b.flit = in_progress() "new beat out of order";
      end;
      if b.beat = BEATS - 1 then progress := 0; else progress := b.beat + 1; end;
      retry_buffer[slot(b.flit, b.beat)] := b;
      sram_write := true;
      new_selected.full := true;
      new_selected.data := b;
      decode_moves := true;
    end;
  end;
  assert !(sram_read & sram_write) "retry buffer read and written in one cycle";

  -- Output and skid registers
  undefine incoming;
  incoming.full := false;
  if read_moves then
    incoming.full := true;
    incoming.data := read.data;
  elsif selected_moves then
    incoming.full := true;
    incoming.data := selected.data;
  end;
  if incoming.full then
    incoming.half := 0;
    incoming.map := lane_map;
  end;
  if output.full & !consumed then
    if incoming.full then
      assert !skid.full "skid register overflow";
      skid := incoming;
    end;
  elsif skid.full then
    output := skid;
    if incoming.full then skid := incoming; else empty_output(skid); end;
  elsif incoming.full then
    output := incoming;
  else
    empty_output(output);
  end;

  -- Read register
  if sram_moves then
    read := sram;
  elsif read_moves then
    empty_stage(read);
  end;
  sram := new_sram;
  selected := new_selected;

  -- Decode and ingress
  decode_free := !decode.full | decode_moves;
  if decode_moves then empty_stage(decode); end;
  if decode_free & ingress_count > 0 then
    decode.full := true;
    decode.data := ingress[0];
    ingress[0] := ingress[1];
    undefine ingress[1];
    ingress_count := ingress_count - 1;
    if ingress_count = 0 then undefine ingress[0]; end;
  end;
  if accepted then
    ingress[ingress_count].flit := mesh_flit;
    ingress[ingress_count].beat := mesh_beat;
    ingress[ingress_count].replay := false;
    ingress_count := ingress_count + 1;
    if mesh_beat = BEATS - 1 then
      mesh_beat := 0;
      mesh_flit := (mesh_flit + 1) % SEQS;
    else
      mesh_beat := mesh_beat + 1;
    end;
  end;

  -- Retry or error taken by the select stage
  if retry_valid & error_valid then
    -- The error report wins
    retry_valid := false;
    undefine retry_seq;
  end;
  if error_valid then
    flush(VARIANT = KEEP_OUTPUT_ON_RETRAIN);
    error_valid := false;
    link := RETRAIN;
    retry_watch := false;
    undefine retry_clock;
  elsif acting then
    flush(false);
    oldest := retry_seq;
    adapter_next := retry_seq;
    start_replay(retry_seq);
    retry_valid := false;
    undefine retry_seq;
  end;

  -- Latency watch, dropped when the conditions of the limit do not hold
  if latency_watch then
    latency_age := latency_age + 1;
  elsif watch & accepted then
    latency_watch := true;
    latency_flit := ingress[ingress_count - 1].flit;
    latency_beat := ingress[ingress_count - 1].beat;
    latency_age := 0;
  end;
  if latency_watch
     & (!calm | link != UP | replaying | retry_valid | error_valid | half_rate
        | latency_age = 15)
  then
    latency_watch := false;
    undefine latency_flit;
    undefine latency_beat;
    undefine latency_age;
  end;

  -- Retry watch
  if retry_watch & !(offered & !ready) & retry_clock < 15 then
    retry_clock := retry_clock + 1;
  end;

  -- Port events of this cycle
  switch event
  case ACK:
    -- A retry taken in this cycle may have acknowledged the flit already
    if distance(oldest, acked) < distance(oldest, adapter_next) then
      oldest := (acked + 1) % SEQS;
    end;
  case RETRY:
    s := (oldest + offset) % SEQS;
    retry_valid := true;
    retry_seq := s;
    if s != next | progress > 0 then
      retry_watch := true;
      retry_clock := 0;
    end;
  case LANE_ERROR:
    error_valid := true;
  case PHY_FULL, PHY_HALF:
    -- New map, replay from the oldest flit
    link := UP;
    half_rate := event = PHY_HALF;
    lane_map := 1 - lane_map;
    adapter_next := oldest;
    start_replay(oldest);
  endswitch;
end;
endruleset;

-- Progress
liveness "pipeline drains"
  link = UP & !replaying & ingress_count = 0 & !decode.full & !selected.full
  & !output.full;
