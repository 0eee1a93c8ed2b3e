// Link reference model
`timescale 1ns/1ps

class llr_ref_model;

  typedef logic [511:0]  beat_t;
  typedef logic [2047:0] flit_t;

  localparam int OT_ENTRIES  = 48;
  localparam int RETRY_FLITS = 64;
  localparam int DRAIN_RESET = 4096;

  // Link states
  localparam int ST_DOWN    = 0;
  localparam int ST_INIT    = 1;
  localparam int ST_UP      = 2;
  localparam int ST_REPAIR  = 3;
  localparam int ST_DEGRADE = 4;

  // Counter index, in register order
  localparam int C_RETRY    = 0;
  localparam int C_ERROR    = 1;
  localparam int C_RETRAIN  = 2;
  localparam int C_POISON   = 3;
  localparam int C_DROP     = 4;
  localparam int C_STALE    = 5;
  localparam int C_PROTOCOL = 6;
  localparam int COUNTERS   = 7;

  // Request states
  localparam int RQ_PENDING = 0;
  localparam int RQ_SENT    = 1;

  // Kinds of delivered flit
  localparam int DL_NONE    = 0;
  localparam int DL_REQUEST = 1;
  localparam int DL_OTHER   = 2;

  // Flit taken from the mesh stop and not yet seen by the far die
  typedef struct {
    flit_t            flit;
    bit               request;
    bit               may_drop;
    bit               must_drop;
    int               request_id;
    int               uid;
    logic [3:0][31:0] beat_cycle;
  } sent_t;

  // Request of the mesh stop not yet answered
  typedef struct {
    logic [63:0] header;
    int          state;
    bit          may_poison;
    int          entry;
    int          gen;
    bit          completion_in_flight;
  } request_t;

  // Flit written into the receive buffer, as the mesh stop should get it
  typedef struct {
    flit_t flit;
    bit    completion;
    bit    must_drop;
    bit    maybe_drop;
    int    request_id;
    int    entry;
  } received_t;

  static int errors;
  int link;

  // Link state
  int          state;
  bit          half;
  bit          upper;
  logic [67:0] failed;
  bit          next_half;
  bit          next_upper;
  logic [67:0] next_failed;
  longint      up_cycle;
  longint      down_cycle;

  // Transmit window, in absolute flit numbers since the last initialization
  int     oldest;
  int     far_number;
  int     far_expected;
  flit_t  far_store[int];
  bit     need_first;
  int     replay_ok_upto;
  bit     replay_active;
  int     replay_end;
  sent_t pending[$];
  int     last_uid;
  int     replay_floor;
  bit     renumber_range;

  // Outstanding requests and table
  request_t   requests[int];
  int     request_key[logic [27:0]];
  int     next_request_id;
  int     entry_request[OT_ENTRIES];
  int     entry_gen[OT_ENTRIES];
  int     in_use;
  int     peak_in_use;

  // Receive side
  int       rx_expected;
  received_t deliver[$];

  // Mesh stop credits and the drain after a core reset
  int     credits;
  int     mesh_outstanding;
  bit     credits_granted;
  bit     init_succeeded;
  bit     drain_owed;
  bit     drain_active;
  longint drain_start;
  int     drain_lo;
  int     drain_hi;

  // Expected counters and interrupt bits
  int       count_lo[COUNTERS];
  int       count_hi[COUNTERS];
  logic [3:0] last_code;
  logic [3:0] alt_code;
  bit       alt_code_ok;
  bit [3:0] irq_must;
  bit [3:0] irq_may;

  // Statistics
  int flits_new;
  int flits_resent;
  int flits_received;
  int flits_forwarded;
  int completions;
  int poisoned_flits;
  int stale_flits;
  int latency_checks;
  int max_latency;
  int walk_poisoned;
  int fresh_poisoned;
  int replays_from_acknowledged;

  // Create the model of one link
  function new(int link_index);
    link = link_index;
    next_request_id = 0;
    last_uid = 0;
    next_half = 0;
    next_upper = 0;
    next_failed = '0;
    clear_stats();
    core_reset(0);
  endfunction

  // Start the statistics again from zero
  function void clear_stats();
    peak_in_use = 0;
    flits_new = 0;
    flits_resent = 0;
    flits_received = 0;
    flits_forwarded = 0;
    completions = 0;
    poisoned_flits = 0;
    stale_flits = 0;
    latency_checks = 0;
    max_latency = 0;
    walk_poisoned = 0;
    fresh_poisoned = 0;
    replays_from_acknowledged = 0;
  endfunction

  // Report a failed check
  function void fail(string msg);
    errors++;
    $display("BENCH FAIL link %0d: %s", link, msg);
    $error("link %0d: %s", link, msg);
  endfunction

  // Poisoned completion for a request header
  static function automatic flit_t poisoned(logic [63:0] header);
    flit_t f = '0;
    f[63:0] = {header[63:2], 2'b10};
    return f;
  endfunction

  // Lane map

  // Count failed lanes below lane p
  static function automatic int failed_below(logic [67:0] f, int p);
    int k = 0;
    for (int i = 0; i < p; i++) k += int'(f[i]);
    return k;
  endfunction

  // Count failed lanes
  static function automatic int count_failed(logic [67:0] f);
    return failed_below(f, 68);
  endfunction

  // Decide the retrain for a failed-lane map: 2 repair, 3 degrade, 0 link down
  static function automatic int retrain_kind(logic [67:0] f, output bit upper_half);
    upper_half = 0;
    if (count_failed(f) <= 4) return 2;
    if (f[31:0] == '0) return 3;
    upper_half = 1;
    if (f[67:36] == '0) return 3;
    return 0;
  endfunction

  // Steer a beat onto the lanes that have not failed
  static function automatic logic [543:0] steer_full(beat_t b, logic [67:0] f);
    logic [543:0] lanes = '0;
    for (int p = 0; p < 68; p++) begin
      int logical = p - failed_below(f, p);
      if (!f[p] && logical <= 63) lanes[8*p +: 8] = b[8*logical +: 8];
    end
    return lanes;
  endfunction

  // Steer half a beat onto one half
  static function automatic logic [543:0] steer_half(logic [255:0] part, bit upper_half);
    logic [543:0] lanes = '0;
    lanes[(upper_half ? 288 : 0) +: 256] = part;
    return lanes;
  endfunction

  // Undo the lane map of one transfer. A half-width transfer fills the low half of the result.
  static function automatic beat_t unsteer(logic [543:0] lanes, logic [67:0] f, bit half_width, bit upper_half);
    beat_t part = '0;
    if (half_width) begin
      part[255:0] = lanes[(upper_half ? 288 : 0) +: 256];
      return part;
    end
    for (int p = 0; p < 68; p++) begin
      int logical = p - failed_below(f, p);
      if (!f[p] && logical <= 63) part[8*logical +: 8] = lanes[8*p +: 8];
    end
    return part;
  endfunction

  // Reset and link events

  // Forget everything, as a core reset does
  function void core_reset(longint cycle);
    state = ST_DOWN;
    half = 0;
    upper = 0;
    failed = '0;
    up_cycle = -100;
    down_cycle = cycle - 100;
    oldest = 0;
    far_number = 0;
    far_expected = 0;
    far_store.delete();
    need_first = 1;
    replay_ok_upto = -1;
    replay_active = 0;
    replay_end = 0;
    replay_floor = 0;
    renumber_range = 0;
    pending.delete();
    requests.delete();
    request_key.delete();
    for (int e = 0; e < OT_ENTRIES; e++) begin
      entry_request[e] = -1;
      entry_gen[e] = -1;
    end
    in_use = 0;
    rx_expected = 0;
    deliver.delete();
    credits = 0;
    mesh_outstanding = 0;
    credits_granted = 0;
    init_succeeded = 0;
    drain_owed = 1;
    drain_active = 0;
    drain_start = 0;
    drain_lo = DRAIN_RESET;
    drain_hi = DRAIN_RESET;
    for (int c = 0; c < COUNTERS; c++) begin
      count_lo[c] = 0;
      count_hi[c] = 0;
    end
    last_code = '0;
    alt_code = '0;
    alt_code_ok = 0;
    irq_must = '0;
    irq_may = '0;
  endfunction

  // Count an event
  function void count(int c, int n = 1);
    count_lo[c] += n;
    count_hi[c] += n;
  endfunction

  // Restart both ends at 0 after a successful initialization
  function void init_done(longint cycle);
    if (state != ST_INIT) fail($sformatf("initialization finished in state %0d", state));
    state = ST_UP;
    up_cycle = cycle;
    half = 0;
    upper = 0;
    failed = '0;
    oldest = 0;
    far_number = 0;
    far_expected = 0;
    far_store.delete();
    need_first = 1;
    replay_ok_upto = -1;
    replay_active = 0;
    renumber_range = 0;
    rx_expected = 0;
    init_succeeded = 1;
    irq_must[2] = 1;

    // Start the drain, in which a request still waiting from the initialization is poisoned
    if (drain_owed) begin
      drain_active = 1;
      drain_start = cycle;
      foreach (pending[i]) begin
        if (pending[i].request) begin
          pending[i].may_drop = 1;
          pending[i].must_drop = 1;
          requests[pending[i].request_id].may_poison = 1;
        end
      end
    end
  endfunction

  // Start initialization. A flit still arriving then may be handled as on an up link.
  function void init_start(longint cycle);
    state = ST_INIT;
    foreach (pending[i])
      if (pending[i].must_drop && (pending[i].beat_cycle[3] == 0 || longint'(pending[i].beat_cycle[3]) + 8 >= cycle))
        pending[i].must_drop = 0;
  endfunction

  // Fail an initialization. The link was never up, so the down event is optional.
  // A request taken during the initialization holds an entry that the table walk advances.
  function void init_failed(longint cycle);
    state = ST_DOWN;
    down_cycle = cycle;
    irq_may[0] = 1;
    if (!init_succeeded) credits_granted = 1;
    forget_pending_generations();
    mark_pending_dropped();
  endfunction

  // Forget the generation of free entries when a request in the transmit path may hold one the far die never saw
  function void forget_pending_generations();
    foreach (pending[i]) begin
      if (pending[i].request) begin
        for (int e = 0; e < OT_ENTRIES; e++) if (entry_request[e] < 0) entry_gen[e] = -1;
        break;
      end
    end
  endfunction

  // Drain after the first successful initialization

  // Find whether the unit is surely draining at a cycle. It starts a few cycles after the
  // model, and a DRAIN write in flight leaves the length between two values.
  function bit drain_must(longint cycle);
    return drain_active && cycle >= drain_start + 10 && cycle < drain_start + longint'(drain_lo) - 2;
  endfunction

  // Find whether the unit may be draining at a cycle
  function bit drain_may(longint cycle);
    return drain_active && cycle < drain_start + longint'(drain_hi) + 10;
  endfunction

  // Grant the credits once the interval may have ended, and close it once it surely has
  function void drain_tick(longint cycle);
    if (!drain_active) return;
    if (!credits_granted && cycle + 2 >= drain_start + longint'(drain_lo)) credits_granted = 1;
    if (cycle >= drain_start + longint'(drain_hi) + 10) begin
      drain_active = 0;
      drain_owed = 0;
    end
  endfunction

  // Cut the flit in progress and expect a replay
  function void cut();
    need_first = 1;
    replay_ok_upto = far_expected + 1;
    replay_end = far_expected;
    replay_active = 1;
  endfunction

  // Stop the transmit side for a retrain
  function void retrain_start(int kind, bit upper_half, logic [67:0] lanes);
    state = kind == 2 ? ST_REPAIR : ST_DEGRADE;
    next_half = kind == 3;
    next_upper = kind == 3 && upper_half;
    next_failed = lanes;
    count(C_RETRAIN);
    cut();
  endfunction

  // Load the new map and replay from the oldest unacknowledged flit
  function void retrain_done(longint cycle);
    if (state != ST_REPAIR && state != ST_DEGRADE) fail("retrain finished outside a retrain");
    state = ST_UP;
    half = next_half;
    upper = next_upper;
    failed = next_failed;
    far_number = oldest;
    replay_floor = oldest;
    renumber_range = 1;
    up_cycle = cycle;
    irq_must[1] = 1;
  endfunction

  // Let every flit not yet sent be dropped, or poisoned if it is a request
  function void mark_pending_dropped();
    foreach (pending[i]) begin
      pending[i].may_drop = 1;
      if (pending[i].request) requests[pending[i].request_id].may_poison = 1;
    end
  endfunction

  // Take the link down and let the table walk poison every entry in use
  function void link_lost(longint cycle);
    if (state == ST_DOWN) return;
    if (state == ST_INIT) begin
      init_failed(cycle);
      return;
    end
    state = ST_DOWN;
    down_cycle = cycle;
    irq_must[0] = 1;
    renumber_range = 0;

    // End the drain, which starts the credits if they are still held back
    if (drain_active) begin
      drain_active = 0;
      credits_granted = 1;
    end

    forget_pending_generations();
    mark_pending_dropped();
    for (int e = 0; e < OT_ENTRIES; e++) begin
      if (entry_request[e] >= 0) begin
        int id = entry_request[e];
        requests[id].may_poison = 1;
        entry_gen[e] = (requests[id].gen + 1) % 4;
        entry_request[e] = -1;
        in_use--;
      end
    end
    // Let a completion still in the receive path race with the table walk
    foreach (deliver[i]) begin
      if (deliver[i].completion && !deliver[i].must_drop) begin
        deliver[i].maybe_drop = 1;
        requests[deliver[i].request_id].may_poison = 1;
        entry_gen[deliver[i].entry] = -1;
      end
    end
  endfunction

  // Transmit path

  // Record a flit whose beat 0 the unit took
  function void mesh_accept(flit_t f, longint cycle);
    sent_t it;
    it.uid = ++last_uid;
    it.flit = f;
    it.request = f[1:0] == 2'd1;
    it.may_drop = state == ST_DOWN || state == ST_INIT || cycle <= up_cycle + 3;
    it.must_drop = state == ST_DOWN && cycle > down_cycle + 3;
    if (it.request && drain_may(cycle)) it.may_drop = 1;
    if (it.request && drain_must(cycle) && cycle + 30 < drain_start + longint'(drain_lo)) it.must_drop = 1;
    it.request_id = -1;
    it.beat_cycle = '0;
    it.beat_cycle[0] = 32'(cycle);
    if (it.request) begin
      request_t r;
      logic [27:0] key = f[31:4];
      if (request_key.exists(key)) fail($sformatf("mesh stop reused request key %h", key));
      r.header = f[63:0];
      r.state = RQ_PENDING;
      r.may_poison = it.may_drop;
      r.entry = -1;
      r.gen = -1;
      r.completion_in_flight = 0;
      requests[next_request_id] = r;
      request_key[key] = next_request_id;
      it.request_id = next_request_id;
      next_request_id++;
      mesh_outstanding++;
    end
    pending.push_back(it);
  endfunction

  // Record when a later beat was taken
  function void mesh_beat(int beat, longint cycle);
    if (pending.size() == 0 || pending[$].uid != last_uid) return;
    pending[$].beat_cycle[beat] = 32'(cycle);
  endfunction

  // Compare a sent flit with a mesh stop flit, leaving out the tag of a request
  function bit tx_match(sent_t it, flit_t f);
    flit_t mask = '1;
    if (it.request) mask[15:4] = '0;
    return ((it.flit ^ f) & mask) == '0;
  endfunction

  // Find how far an 8-bit number lies above the oldest flit
  function int seq_offset(logic [7:0] s);
    return int'(8'(s - 8'(oldest)));
  endfunction

  // Check a whole flit received by the far die and number it; a new request also returns its header.
  function bit far_complete(flit_t f, logic [7:0] replay_mask, int transfers,
                            logic [3:0][31:0] xfer_cycle, longint timing_since,
                            output bit new_request, output logic [63:0] link_header);
    int number = far_number;
    new_request = 0;
    link_header = '0;
    far_number++;
    if (number >= replay_end) replay_active = 0;

    // Check a resent flit against its first copy
    if (number < far_expected) begin
      if (!far_store.exists(number)) begin
        fail($sformatf("flit %0d resent but no longer held", number));
        return 0;
      end
      if (far_store[number] !== f) fail($sformatf("replayed flit %0d differs from its first transmission", number));
      if (replay_mask != 8'hff >> (8 - transfers)) fail($sformatf("resent flit %0d without adp_tx_replay on every transfer", number));
      flits_resent++;
      return 1;
    end
    // Match a new flit with the order of the mesh stop, skipping flits the unit may drop
    if (number - oldest >= RETRY_FLITS)
      fail($sformatf("new flit %0d sent with oldest unacknowledged %0d", number, oldest));
    if (replay_mask != 0 && number > replay_ok_upto)
      fail($sformatf("new flit %0d marked as replay", number));
    while (pending.size() > 0) begin
      sent_t head = pending[0];
      if (!head.must_drop && tx_match(head, f)) break;
      if (head.must_drop && tx_match(head, f)) begin
        if (head.request) fail($sformatf("flit %0d, a request (header %h), sent to the far die although it must be poisoned", number, f[63:0]));
        else fail($sformatf("flit %0d (header %h) sent to the far die although it must be dropped", number, f[63:0]));
        void'(pending.pop_front());
        return 0;
      end
      if (!head.may_drop) begin
        fail($sformatf("flit %0d (kind %0d, header %h) is not the next flit from the mesh stop (header %h)",
                       number, f[1:0], f[63:0], head.flit[63:0]));
        return 0;
      end
      void'(pending.pop_front());
    end
    if (pending.size() == 0) begin
      fail($sformatf("flit %0d (header %h) was never sent by the mesh stop", number, f[63:0]));
      return 0;
    end
    begin
      sent_t it = pending.pop_front();

      // Check the link tag and take the entry
      if (it.request) begin
        int id = it.request_id;
        logic [11:0] tag = f[15:4];
        int entry = int'(tag[6:0]);
        int gen = int'(tag[8:7]);
        if (tag[11:9] != 3'b000) fail($sformatf("link tag %h has bits 15:13 set", tag));
        if (entry >= OT_ENTRIES) fail($sformatf("link tag %h names entry %0d", tag, entry));
        else begin
          if (entry_request[entry] >= 0) fail($sformatf("entry %0d allocated while still in use", entry));
          if (entry_gen[entry] >= 0 && entry_gen[entry] != gen)
            fail($sformatf("entry %0d sent with generation %0d, expected %0d", entry, gen, entry_gen[entry]));
          entry_request[entry] = id;
          entry_gen[entry] = gen;
          in_use++;
          if (in_use > peak_in_use) peak_in_use = in_use;
        end
        requests[id].state = RQ_SENT;
        requests[id].entry = entry;
        requests[id].gen = gen;
        new_request = 1;
        link_header = f[63:0];
      end
      // Check the latency of beats taken while its conditions had held for 32 cycles
      for (int k = 0; k < 4; k++) begin
        if (longint'(it.beat_cycle[k]) >= timing_since + 32) begin
          int latency = int'(xfer_cycle[k]) - int'(it.beat_cycle[k]);
          latency_checks++;
          if (latency > max_latency) max_latency = latency;
          if (latency > 5) fail($sformatf("beat %0d of flit %0d offered %0d cycles after the mesh stop", k, number, latency));
        end
      end
    end
    far_store[number] = f;
    if (far_store.exists(number - 2 * RETRY_FLITS)) far_store.delete(number - 2 * RETRY_FLITS);
    far_expected = number + 1;
    flits_new++;
    return 1;
  endfunction

  // Check adp_tx_seq of a transfer. The replay after a retrain may start at any flit from the
  // oldest unacknowledged one at the PHY answer up to the oldest one now, because an acknowledge
  // that arrives while the replay starts may or may not move it.
  function void tx_number(logic [7:0] seq, bit flit_start);
    if (flit_start && renumber_range) begin
      int number = replay_floor + int'(8'(seq - 8'(replay_floor)));
      renumber_range = 0;
      if (number > oldest)
        fail($sformatf("replay after a retrain starts at flit %0d, expected %0d to %0d", number, replay_floor, oldest));
      else
        far_number = number;
      if (number < oldest) replays_from_acknowledged++;
    end
    if (seq != 8'(far_number))
      fail($sformatf("transfer of flit %0d carries adp_tx_seq %0d", far_number, seq));
  endfunction

  // Apply an acknowledge; valid numbers name a flit sent whole and not yet acknowledged.
  // A down or initializing link holds no unacknowledged flit, though the window is only reset
  // when the next initialization succeeds, so every acknowledge there is counted.
  function bit ack(logic [7:0] s);
    int d = seq_offset(s);
    if (state != ST_DOWN && state != ST_INIT && d < far_expected - oldest) begin
      oldest = oldest + d + 1;
      return 1;
    end
    count(C_PROTOCOL);
    irq_must[3] = 1;
    return 0;
  endfunction

  // Apply a retry between the oldest flit and the flit in progress. The bench sends no number
  // between the flit in progress and the next to be assigned, where the unit's view may differ.
  function bit retry(logic [7:0] s);
    int d = seq_offset(s);
    if (d <= far_number - oldest) begin
      oldest = oldest + d;
      cut();
      far_number = oldest;
      renumber_range = 0;
      count(C_RETRY);
      return 1;
    end
    if (d < 80) fail($sformatf("bench sent retry %0d inside the uncertain window", s));
    count(C_PROTOCOL);
    irq_must[3] = 1;
    return 0;
  endfunction

  // Receive path

  // Take a whole flit from the far die and decide what the mesh stop should get. A flit whose
  // beat 0 came while the link was down or initializing may be taken or dropped.
  function void rx_complete(logic [7:0] seq, flit_t f, bit stale, bit started_live, longint cycle);
    received_t it;
    it.flit = f;
    it.completion = 0;
    it.must_drop = 0;
    it.maybe_drop = 0;
    it.request_id = -1;
    it.entry = -1;
    if (!started_live) begin
      it.maybe_drop = 1;
      deliver.push_back(it);
      count_hi[C_DROP]++;
      return;
    end

    // Drop a flit of another number
    if (seq != 8'(rx_expected)) begin
      count(C_DROP);
      return;
    end
    rx_expected++;
    flits_received++;

    // Restore the header of a completion that matches its entry, else drop it as stale
    if (f[1:0] == 2'd2) begin
      logic [11:0] tag = f[15:4];
      int entry = int'(tag[6:0]);
      int gen = int'(tag[8:7]);
      if (stale || drain_may(cycle) || tag[11:9] != 3'b000 || entry >= OT_ENTRIES) begin
        it.must_drop = 1;
      end else if (state == ST_DOWN) begin
        // Let a completion that finishes after the loss race with the table walk
        int id = -1;
        foreach (requests[r])
          if (requests[r].state == RQ_SENT && requests[r].may_poison && !requests[r].completion_in_flight
              && requests[r].entry == entry && requests[r].gen == gen) id = r;
        if (id < 0) it.must_drop = 1;
        else begin
          it.completion = 1;
          it.maybe_drop = 1;
          it.request_id = id;
          it.entry = entry;
          it.flit[31:4] = requests[id].header[31:4];
          requests[id].completion_in_flight = 1;
          entry_gen[entry] = -1;
        end
      end else if (entry_request[entry] >= 0 && entry_gen[entry] == gen) begin
        int id = entry_request[entry];
        it.completion = 1;
        it.request_id = id;
        it.entry = entry;
        it.flit[31:4] = requests[id].header[31:4];
        requests[id].completion_in_flight = 1;
        entry_request[entry] = -1;
        in_use--;
      end else begin
        it.must_drop = 1;
      end
    end
    deliver.push_back(it);
  endfunction

  // Close a request once its answer has reached the mesh stop
  function void resolve_request(int id);
    request_t r = requests[id];
    request_key.delete(r.header[31:4]);
    requests.delete(id);
    mesh_outstanding--;
  endfunction

  // Drop the oldest received flit, counting a stale completion
  function void drop_head();
    received_t it = deliver.pop_front();
    if (it.completion || it.must_drop) begin
      count(C_STALE);
      stale_flits++;
    end
    if (it.completion && !it.must_drop) requests[it.request_id].completion_in_flight = 0;
  endfunction

  // Check a whole flit delivered to the mesh stop
  function int mesh_deliver(flit_t f, bit poison);

    // Match a poisoned completion with its request
    if (poison) begin
      logic [27:0] key = f[31:4];
      int id;
      request_t r;
      poisoned_flits++;
      count(C_POISON);
      if (!request_key.exists(key)) begin
        fail($sformatf("poisoned completion %h matches no outstanding request", f[63:0]));
        return DL_NONE;
      end
      id = request_key[key];
      r = requests[id];
      if (!r.may_poison) fail($sformatf("request %h poisoned while its link was up", r.header));
      if (f !== poisoned(r.header))
        fail($sformatf("poisoned completion %h is not the request header %h with kind 2 and zero payload", f[63:0], r.header));
      if (r.state == RQ_PENDING) begin
        fresh_poisoned++;
        foreach (pending[i]) if (pending[i].request_id == id) begin
          pending.delete(i);
          break;
        end
      end else begin
        walk_poisoned++;
      end
      if (r.completion_in_flight) foreach (deliver[i]) if (deliver[i].request_id == id) deliver[i].must_drop = 1;
      resolve_request(id);
      return DL_NONE;
    end

    // Match a forwarded flit in order, dropping what the unit may drop
    while (deliver.size() > 0) begin
      received_t head = deliver[0];
      if (!head.must_drop && head.flit === f) break;
      if (!head.must_drop && !head.maybe_drop) begin
        fail($sformatf("flit %h delivered to the mesh stop, expected %h", f[63:0], head.flit[63:0]));
        void'(deliver.pop_front());
        return DL_NONE;
      end
      drop_head();
    end
    if (deliver.size() == 0) begin
      fail($sformatf("flit %h delivered to the mesh stop but never received", f[63:0]));
      return DL_NONE;
    end
    begin
      received_t it = deliver.pop_front();
      flits_forwarded++;
      if (it.completion) begin
        completions++;
        resolve_request(it.request_id);
        return DL_OTHER;
      end
      return f[1:0] == 2'd1 ? DL_REQUEST : DL_OTHER;
    end
  endfunction

  // Drop what is left of the receive queue once nothing more can arrive
  function void flush_deliver();
    while (deliver.size() > 0) begin
      if (!deliver[0].must_drop && !deliver[0].maybe_drop) begin
        fail($sformatf("received flit %h never delivered to the mesh stop", deliver[0].flit[63:0]));
        void'(deliver.pop_front());
      end else begin
        drop_head();
      end
    end
  endfunction

  // Credits

  // Take a credit and check the total against the table
  function void credit_pulse();
    int slack = 0;
    if (!credits_granted) begin
      if (drain_active) fail("request credit returned during the drain after the first initialization");
      else fail("request credit returned before the first initialization ended");
      return;
    end
    credits++;
    foreach (requests[id]) if (requests[id].may_poison || requests[id].completion_in_flight) slack++;
    if (credits > OT_ENTRIES) fail($sformatf("mesh stop holds %0d credits", credits));
    if (credits + mesh_outstanding > OT_ENTRIES + slack)
      fail($sformatf("credits %0d plus outstanding requests %0d exceed the table", credits, mesh_outstanding));
  endfunction

  // Count the requests sent to the far die that the table walk has yet to answer
  function int walk_waiting();
    int n = 0;
    foreach (requests[id])
      if (requests[id].state == RQ_SENT && requests[id].may_poison && !requests[id].completion_in_flight) n++;
    return n;
  endfunction

  // Count the requests the unit still has to answer
  function int unresolved();
    return requests.num();
  endfunction

  // Registers

  // Record an error report. One that was ignored may or may not set ERROR_CODE.
  function void record_error(logic [3:0] code, bit taken);
    count(C_ERROR);
    if (taken) begin
      last_code = code;
      alt_code_ok = 0;
    end else begin
      alt_code = code;
      alt_code_ok = 1;
    end
  endfunction

  // Compare a counter with its expected range, saturated at 65535
  function bit counter_ok(int c, logic [31:0] value);
    int lo = count_lo[c] > 65535 ? 65535 : count_lo[c];
    int hi = count_hi[c] > 65535 ? 65535 : count_hi[c];
    return value[31:16] == 0 && int'(value[15:0]) >= lo && int'(value[15:0]) <= hi;
  endfunction

  // Fix a counter at the value read, once it has been found inside its range
  function void counter_seen(int c, logic [31:0] value);
    count_lo[c] = int'(value[15:0]);
    count_hi[c] = int'(value[15:0]);
  endfunction

  // Clear a counter after a write
  function void counter_cleared(int c);
    count_lo[c] = 0;
    count_hi[c] = 0;
  endfunction

endclass
