// Link-loss and replay unit testbench
`timescale 1ns/1ps

typedef class llr_ref_model;

module d2d_llr_tb;

  // Beats, flits and planned answers
  typedef logic [511:0]  beat_t;
  typedef logic [2047:0] flit_t;

  typedef struct {
    flit_t  flit;
    longint due;
  } timed_flit_t;

  typedef struct {
    logic [63:0] header;
    longint      due;
  } answer_t;

  typedef struct {
    int mode;
    int delay;
  } phy_plan_t;

  // Link states and PHY answers
  localparam int ST_DOWN    = 0;
  localparam int ST_INIT    = 1;
  localparam int ST_UP      = 2;
  localparam int ST_REPAIR  = 3;
  localparam int ST_DEGRADE = 4;

  localparam int PHY_FAIL   = 0;
  localparam int PHY_OK     = 1;
  localparam int PHY_SILENT = 2;

  // Failed lanes in both halves, for a loss with a flit partly received
  localparam int RX_LOSS_LANES[5] = '{2, 7, 20, 50, 60};

  // Register addresses, link 0 where a link has its own
  localparam logic [11:0] A_ID         = 12'h000;
  localparam logic [11:0] A_DRAIN      = 12'h004;
  localparam logic [11:0] A_TIMEOUT    = 12'h008;
  localparam logic [11:0] A_IRQ_STATUS = 12'h00C;
  localparam logic [11:0] A_IRQ_MASK   = 12'h010;
  localparam logic [11:0] A_CTRL       = 12'h100;
  localparam logic [11:0] A_STATE      = 12'h104;
  localparam logic [11:0] A_LANES_LO   = 12'h108;
  localparam logic [11:0] A_LANES_MID  = 12'h10C;
  localparam logic [11:0] A_LANES_HI   = 12'h110;
  localparam logic [11:0] A_CODE       = 12'h11C;

  localparam logic [31:0] ID_VALUE  = 32'h4C4C5230;
  localparam logic [31:0] IRQ_BITS  = 32'h0000_0F0F;

  // Ports

  logic                clk = 0;
  logic                rst_n = 0;
  logic                apb_pclk = 0;
  logic                apb_presetn = 0;

  logic                mesh_tx_valid [2];
  logic                mesh_tx_ready [2];
  logic [511:0]        mesh_tx_data  [2];
  logic                mesh_tx_credit[2];
  logic                mesh_rx_valid [2];
  logic                mesh_rx_ready [2];
  logic [511:0]        mesh_rx_data  [2];
  logic                mesh_rx_poison[2];
  logic                adp_tx_valid  [2];
  logic                adp_tx_ready  [2];
  logic [543:0]        adp_tx_lanes  [2];
  logic                adp_tx_first  [2];
  logic                adp_tx_replay [2];
  logic [7:0]          adp_tx_seq    [2];
  logic                adp_rx_valid  [2];
  logic                adp_rx_ready  [2];
  logic [511:0]        adp_rx_data   [2];
  logic [7:0]          adp_rx_seq    [2];
  logic                adp_rx_first  [2];
  logic                adp_ack_valid [2];
  logic [7:0]          adp_ack_seq   [2];
  logic                adp_retry_valid[2];
  logic [7:0]          adp_retry_seq [2];
  logic                adp_err_valid [2];
  logic [3:0]          adp_err_code  [2];
  logic [67:0]         adp_err_lanes [2];
  logic                adp_phy_req   [2];
  logic [1:0]          adp_phy_kind  [2];
  logic                adp_phy_half  [2];
  logic                adp_phy_done  [2];
  logic                adp_phy_ok    [2];
  logic                adp_phy_far_init[2];

  logic                apb_psel = 0;
  logic                apb_penable = 0;
  logic                apb_pwrite = 0;
  logic [11:0]         apb_paddr = '0;
  logic [31:0]         apb_pwdata = '0;
  logic [31:0]         apb_prdata;
  logic                apb_pready;
  logic                apb_pslverr;
  logic                irq;
  logic                test_mode = 0;
  logic                scan_en = 0;
  logic [15:0]         scan_in = '0;
  logic [15:0]         scan_out;

  d2d_llr dut (
    .clk(clk), .rst_n(rst_n), .apb_pclk(apb_pclk), .apb_presetn(apb_presetn),

    .mesh0_tx_valid(mesh_tx_valid[0]), .mesh0_tx_ready(mesh_tx_ready[0]),
    .mesh0_tx_data(mesh_tx_data[0]), .mesh0_tx_credit(mesh_tx_credit[0]),
    .mesh0_rx_valid(mesh_rx_valid[0]), .mesh0_rx_ready(mesh_rx_ready[0]),
    .mesh0_rx_data(mesh_rx_data[0]), .mesh0_rx_poison(mesh_rx_poison[0]),
    .adp0_tx_valid(adp_tx_valid[0]), .adp0_tx_ready(adp_tx_ready[0]), .adp0_tx_lanes(adp_tx_lanes[0]),
    .adp0_tx_first(adp_tx_first[0]), .adp0_tx_replay(adp_tx_replay[0]), .adp0_tx_seq(adp_tx_seq[0]),
    .adp0_rx_valid(adp_rx_valid[0]), .adp0_rx_ready(adp_rx_ready[0]),
    .adp0_rx_data(adp_rx_data[0]), .adp0_rx_seq(adp_rx_seq[0]), .adp0_rx_first(adp_rx_first[0]),
    .adp0_ack_valid(adp_ack_valid[0]), .adp0_ack_seq(adp_ack_seq[0]),
    .adp0_retry_valid(adp_retry_valid[0]), .adp0_retry_seq(adp_retry_seq[0]),
    .adp0_err_valid(adp_err_valid[0]), .adp0_err_code(adp_err_code[0]), .adp0_err_lanes(adp_err_lanes[0]),
    .adp0_phy_req(adp_phy_req[0]), .adp0_phy_kind(adp_phy_kind[0]), .adp0_phy_half(adp_phy_half[0]),
    .adp0_phy_done(adp_phy_done[0]), .adp0_phy_ok(adp_phy_ok[0]), .adp0_phy_far_init(adp_phy_far_init[0]),

    .mesh1_tx_valid(mesh_tx_valid[1]), .mesh1_tx_ready(mesh_tx_ready[1]),
    .mesh1_tx_data(mesh_tx_data[1]), .mesh1_tx_credit(mesh_tx_credit[1]),
    .mesh1_rx_valid(mesh_rx_valid[1]), .mesh1_rx_ready(mesh_rx_ready[1]),
    .mesh1_rx_data(mesh_rx_data[1]), .mesh1_rx_poison(mesh_rx_poison[1]),
    .adp1_tx_valid(adp_tx_valid[1]), .adp1_tx_ready(adp_tx_ready[1]), .adp1_tx_lanes(adp_tx_lanes[1]),
    .adp1_tx_first(adp_tx_first[1]), .adp1_tx_replay(adp_tx_replay[1]), .adp1_tx_seq(adp_tx_seq[1]),
    .adp1_rx_valid(adp_rx_valid[1]), .adp1_rx_ready(adp_rx_ready[1]),
    .adp1_rx_data(adp_rx_data[1]), .adp1_rx_seq(adp_rx_seq[1]), .adp1_rx_first(adp_rx_first[1]),
    .adp1_ack_valid(adp_ack_valid[1]), .adp1_ack_seq(adp_ack_seq[1]),
    .adp1_retry_valid(adp_retry_valid[1]), .adp1_retry_seq(adp_retry_seq[1]),
    .adp1_err_valid(adp_err_valid[1]), .adp1_err_code(adp_err_code[1]), .adp1_err_lanes(adp_err_lanes[1]),
    .adp1_phy_req(adp_phy_req[1]), .adp1_phy_kind(adp_phy_kind[1]), .adp1_phy_half(adp_phy_half[1]),
    .adp1_phy_done(adp_phy_done[1]), .adp1_phy_ok(adp_phy_ok[1]), .adp1_phy_far_init(adp_phy_far_init[1]),

    .apb_psel(apb_psel), .apb_penable(apb_penable), .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr), .apb_pwdata(apb_pwdata), .apb_prdata(apb_prdata),
    .apb_pready(apb_pready), .apb_pslverr(apb_pslverr), .irq(irq),
    .test_mode(test_mode), .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out)
  );

  // Bench state

  llr_ref_model model[2];
  string  test_name = "workload";
  int     seed = 1;
  int     errors;
  real    period_ns = 0.888889;
  longint cycle;
  event   pclk_sample;

  // Core reset tracking
  int     rst_low_edges;
  longint release_cycle;
  realtime rst_fall_time = -1.0e9;
  realtime rst_rise_time = -1.0e9;
  realtime apb_done_time;
  bit     quiet_seen;

  // Register model
  logic [31:0] reg_drain;
  logic [31:0] reg_timeout;
  logic [31:0] reg_mask;
  bit          reg_enable[2];

  // Mesh stop transmit
  bit          mesh_sending[2];
  int          mesh_gap_pct[2];
  int          mesh_request_pct[2];
  int          mesh_answer_min[2];
  int          mesh_answer_max[2];
  bit          mesh_busy[2];
  flit_t       mesh_flit[2];
  int          mesh_next_beat[2];
  bit          mesh_taken[2];
  int          mesh_tag[2];
  timed_flit_t mesh_answers[2][$];

  // Mesh stop receive
  int          mesh_ready_pct[2];
  bit          mesh_hold[2];
  int          delivered_beats[2];
  flit_t       delivered_flit[2];
  bit          delivered_poison[2];

  // Far die receiving adpL_tx_
  int          adapter_ready_pct[2];
  int          far_count[2];
  flit_t       far_assembly[2];
  logic [7:0]  far_replay_bits[2];
  logic [3:0][31:0] far_beat_cycles[2];
  answer_t     far_answers[2][$];
  bit          far_hold[2];
  int          far_answer_min[2];
  int          far_answer_max[2];
  logic [11:0] far_late[2][$];
  bit          far_open[2][logic [11:0]];
  int          far_outstanding[2];
  int          far_done[2];
  int          far_request_pct[2];
  int          far_request_limit[2];
  int          far_tag[2];
  int          ack_mode[2];
  int          ack_every[2];

  // Far die sending on adpL_rx_
  bit          far_sending[2];
  int          far_gap_pct[2];
  int          far_duplicate_pct[2];
  int          far_skip_pct[2];
  int          far_stale_pct[2];
  bit          far_reset_offer[2];
  bit          far_busy[2];
  flit_t       far_send_flit[2];
  logic [7:0]  far_send_seq[2];
  int          far_send_number[2];
  int          far_send_beat[2];
  bit          far_started_live[2];
  bit          far_withdraw[2];
  bit          far_taken[2];
  flit_t       far_history[2][int];
  int          far_made[2];
  int          stale_to_send[2];
  int          late_to_send[2];
  int          late_sent[2];

  // Injected events
  bit          retry_armed[2];
  int          retry_position[2];
  int          retry_mode[2];
  bit          retry_with_ack[2];
  bit          retry_ack_after[2];
  bit          retry_stall[2];
  int          retries_fired[2];
  bit          retry_now[2];
  bit          ack_now[2];
  logic [7:0]  ack_now_seq[2];
  int          acks_ahead[2];
  bit          error_armed[2];
  int          error_position[2];
  bit          error_now[2];
  bit          error_with_retry[2];
  logic [67:0] error_lanes[2];
  logic [3:0]  error_code[2];
  int          errors_fired[2];
  bit          error_stream[2];
  bit          bad_ack_stream[2];
  int          bad_acks[2];
  int          bad_retries[2];
  int          retry_per_mille[2];
  bit          stray_done[2];
  int          late_ack_delay[2];
  longint      late_ack_cycle[2];
  int          late_acks[2];
  bit          rx_cut_armed[2];
  int          rx_cut_beats[2];
  logic [67:0] rx_cut_lanes[2];
  bit          far_pause[2];
  flit_t       watch_flit[2];
  bit          watch_armed[2];
  bit          watch_seen[2];
  longint      late_from[2];
  bit          stale_header[2][logic [63:0]];
  logic [2047:64] stale_payload[2][$];
  int          stale_forwarded[2];
  int          init_failures[2];
  bit          far_init_now[2];
  bit          far_init_with_error[2];
  int          far_inits_fired[2];
  bit          far_init_held[2];
  bit          far_init_walk[2];
  int          far_init_state[2];
  int          stray_beats[2];
  int          strays_taken[2];
  bit          far_stray_offer[2];
  int          frame_restarts[2];
  int          frame_restart_beats[2];
  bit          far_restart_pending[2];
  int          restarts_taken[2];

  // Receive ready while the link is not up
  int          rx_open[2];
  longint      rx_guard_until[2];
  int          rx_down_judged[2];
  int          rx_down_finishing[2];
  bit          far_follow[2];
  bit          rx_tail_armed[2];
  longint      rx_tail_edge[2];
  longint      rx_tail_edges[2][4];
  logic [7:0]  rx_tail_seq[2];
  int          rx_tail_samples[2];
  int          rx_tail_offers[2];

  // PHY done pulses in the first cycle of a request
  bit          phy_first_armed[2];
  longint      first_done_edge[2];
  int          first_dones_seen[2];
  int          first_done_held[2];
  int          first_dones_taken[2];

  // Bursts of refused acknowledges, retries and framing errors
  int          burst_left[2];
  int          burst_cycle[2];
  int          burst_period[2];
  int          burst_start[2][3];
  int          burst_length[2][3];
  logic [2:0]  burst_now[2];
  int          protocol_pairs[2];
  int          protocol_triples[2];

  // PHY
  bit          phy_prev[2];
  bit          phy_busy[2];
  longint      phy_rise[2];
  logic [1:0]  phy_kind_seen[2];
  bit          phy_half_seen[2];
  bit          phy_wait_fall[2];
  bit          phy_fall_late[2] = '{0, 0};
  int          phy_mode[2];
  longint      phy_due[2];
  phy_plan_t   phy_plan[2][$];
  phy_plan_t   reset_plan[2][$];
  int          phy_delay_min[2];
  int          phy_delay_max[2];
  int          phy_expect_kind[2];
  bit          phy_expect_half[2];
  longint      phy_expect_from[2];
  longint      phy_expect_until[2];
  int          timeouts[2];

  // Replay and latency monitors
  bit          replay_timing[2];
  longint      replay_retry_cycle[2];
  longint      replay_deadline[2];
  int          replay_offers_full[2];
  int          replay_offers_half[2];
  int          replay_wait_max[2];
  longint      latency_ok_since[2];
  bit          latency_check[2];

  // Offers of the unit still waiting for ready
  bit          held_mesh[2];
  logic [511:0] held_mesh_data[2];
  bit          held_mesh_poison[2];
  bit          held_adapter[2];
  logic [553:0] held_adapter_bits[2];
  longint      cut_at[2];

  // Throughput and buffer counters
  longint      beats_mesh_in[2];
  longint      beats_adapter_out[2];
  longint      beats_adapter_in[2];
  longint      beats_mesh_out[2];
  longint      ready_low_run[2];
  longint      beats_held_off[2];

  // Next-cycle drive values
  logic        next_mesh_valid[2];
  logic [511:0] next_mesh_data[2];
  logic        next_mesh_ready[2];
  logic        next_adapter_ready[2];
  logic        next_far_valid[2];
  logic [511:0] next_far_data[2];
  logic [7:0]  next_far_seq[2];
  logic        next_far_first[2];
  logic        next_far_init[2];
  logic        next_ack_valid[2];
  logic [7:0]  next_ack_seq[2];
  logic        next_retry_valid[2];
  logic [7:0]  next_retry_seq[2];
  logic        next_error_valid[2];
  logic [3:0]  next_error_code[2];
  logic [67:0] next_error_lanes[2];
  logic        next_done[2];
  logic        next_ok[2];

  // Reporting and random numbers

  // Report a failed check
  function automatic void fail(string msg);
    errors++;
    $display("BENCH FAIL [%0d]: %s", cycle, msg);
    $error("%s", msg);
  endfunction

  // Print a progress line
  function automatic void note(string msg);
    $display("[%0d] %s: %s", cycle, test_name, msg);
  endfunction

  function automatic int unsigned rnd(int unsigned n);
    return n == 0 ? 0 : $urandom % n;
  endfunction

  function automatic bit chance(int pct);
    return int'($urandom % 100) < pct;
  endfunction

  function automatic int range(int lo, int hi);
    return lo + int'(rnd(hi - lo + 1));
  endfunction

  // Fill a flit with random bits
  function automatic flit_t random_flit();
    flit_t f;
    for (int i = 0; i < 64; i++) f[32*i +: 32] = $urandom;
    return f;
  endfunction

  function automatic int total_errors();
    return errors + llr_ref_model::errors;
  endfunction

  // Clocks

  // Sample the ports 20 ps before each rising edge of clk and drive new inputs at its falling edge.
  // The bench then never races the design's flops, clock gates or a netlist's clock tree.
  initial begin
    int period_ps;
    int high_ps;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = int'(period_ns * 1000.0);
    high_ps = period_ps / 2;
    forever begin
      #((period_ps - high_ps - 20) * 1ps);
      sample_edge();
      #(20 * 1ps);
      clk = 1;
      #(high_ps * 1ps);
      clk = 0;
      apply_drives();
    end
  end

  // Run apb_pclk at 10 ns, with its own sampling point
  initial begin
    forever begin
      #4.9ns;
      -> pclk_sample;
      #0.1ns;
      apb_pclk = 1;
      #5ns;
      apb_pclk = 0;
    end
  end

  // Defaults

  // Set the traffic knobs of both links
  function automatic void set_defaults();
    for (int L = 0; L < 2; L++) begin
      mesh_sending[L] = 1;
      mesh_gap_pct[L] = 10;
      mesh_request_pct[L] = 30;
      mesh_answer_min[L] = 4;
      mesh_answer_max[L] = 40;
      mesh_ready_pct[L] = 90;
      mesh_hold[L] = 0;
      adapter_ready_pct[L] = 90;
      far_hold[L] = 0;
      far_answer_min[L] = 10;
      far_answer_max[L] = 80;
      far_request_pct[L] = 15;
      far_request_limit[L] = 32;
      ack_mode[L] = 1;
      ack_every[L] = 8;
      far_sending[L] = 1;
      far_gap_pct[L] = 10;
      far_duplicate_pct[L] = 0;
      far_skip_pct[L] = 0;
      far_stale_pct[L] = 0;
      far_reset_offer[L] = 0;
      retry_per_mille[L] = 0;
      phy_delay_min[L] = 4;
      phy_delay_max[L] = 20;
    end
  endfunction

  // Start every bench variable from a known value, because gate-level runs fill the others at random.
  function automatic void init_bench();
    errors = 0;
    llr_ref_model::errors = 0;
    for (int r = 0; r < 4; r++) begin
      op_posted[r] = 0;
      op_served[r] = 0;
    end
    cycle = 0;
    rst_low_edges = 0;
    release_cycle = 0;
    quiet_seen = 0;
    reg_drain = llr_ref_model::DRAIN_RESET;
    reg_timeout = 4096;
    reg_mask = 0;
    for (int L = 0; L < 2; L++) begin
      model[L] = new(L);
      reg_enable[L] = 1;
      mesh_taken[L] = 0;
      mesh_tag[L] = 0;
      mesh_flit[L] = '0;
      delivered_flit[L] = '0;
      delivered_poison[L] = 0;
      far_assembly[L] = '0;
      far_replay_bits[L] = '0;
      far_beat_cycles[L] = '0;
      far_done[L] = 0;
      far_tag[L] = 0;
      far_send_flit[L] = '0;
      far_send_seq[L] = '0;
      far_send_beat[L] = 0;
      far_taken[L] = 0;
      stale_to_send[L] = 0;
      late_to_send[L] = 0;
      late_sent[L] = 0;
      retry_position[L] = 0;
      retry_mode[L] = 0;
      retry_with_ack[L] = 0;
      retry_ack_after[L] = 0;
      retry_stall[L] = 0;
      retries_fired[L] = 0;
      ack_now_seq[L] = '0;
      acks_ahead[L] = 0;
      error_position[L] = 0;
      error_with_retry[L] = 0;
      error_lanes[L] = '0;
      error_code[L] = '0;
      errors_fired[L] = 0;
      late_ack_delay[L] = -1;
      late_ack_cycle[L] = -1;
      late_acks[L] = 0;
      rx_cut_beats[L] = 0;
      rx_cut_lanes[L] = '0;
      far_pause[L] = 0;
      watch_flit[L] = '0;
      watch_seen[L] = 0;
      stale_forwarded[L] = 0;
      init_failures[L] = 0;
      far_inits_fired[L] = 0;
      strays_taken[L] = 0;
      restarts_taken[L] = 0;
      frame_restart_beats[L] = 1;
      rx_down_judged[L] = 0;
      rx_down_finishing[L] = 0;
      far_follow[L] = 0;
      rx_tail_armed[L] = 0;
      rx_tail_samples[L] = 0;
      rx_tail_offers[L] = 0;
      phy_first_armed[L] = 0;
      first_dones_seen[L] = 0;
      first_done_held[L] = 0;
      first_dones_taken[L] = 0;
      far_send_number[L] = 0;
      burst_cycle[L] = 0;
      burst_period[L] = 1;
      for (int e = 0; e < 3; e++) begin
        burst_start[L][e] = 0;
        burst_length[L][e] = 0;
      end
      protocol_pairs[L] = 0;
      protocol_triples[L] = 0;
      phy_prev[L] = 0;
      phy_rise[L] = 0;
      phy_kind_seen[L] = '0;
      phy_half_seen[L] = 0;
      phy_mode[L] = PHY_OK;
      phy_due[L] = 0;
      phy_expect_half[L] = 0;
      phy_expect_from[L] = 0;
      phy_expect_until[L] = 0;
      timeouts[L] = 0;
      replay_retry_cycle[L] = 0;
      replay_deadline[L] = 0;
      latency_check[L] = 0;
      replay_offers_full[L] = 0;
      replay_offers_half[L] = 0;
      replay_wait_max[L] = 0;
      held_mesh_data[L] = '0;
      held_mesh_poison[L] = 0;
      held_adapter_bits[L] = '0;
      cut_at[L] = -1;
      beats_mesh_in[L] = 0;
      beats_adapter_out[L] = 0;
      beats_adapter_in[L] = 0;
      beats_mesh_out[L] = 0;
      ready_low_run[L] = 0;
      beats_held_off[L] = 0;
      next_mesh_valid[L] = 0;
      next_mesh_data[L] = '0;
      next_mesh_ready[L] = 0;
      next_adapter_ready[L] = 0;
      next_far_valid[L] = 0;
      next_far_data[L] = '0;
      next_far_seq[L] = '0;
      next_far_first[L] = 0;
      next_far_init[L] = 0;
      next_ack_valid[L] = 0;
      next_ack_seq[L] = '0;
      next_retry_valid[L] = 0;
      next_retry_seq[L] = '0;
      next_error_valid[L] = 0;
      next_error_code[L] = '0;
      next_error_lanes[L] = '0;
      next_done[L] = 0;
      next_ok[L] = 0;
      reset_link(L);
    end
    set_defaults();
    apply_drives();
  endfunction

  // Forget everything a core reset ends
  function automatic void reset_link(int L);
    model[L].core_reset(cycle);
    mesh_busy[L] = 0;
    mesh_next_beat[L] = 0;
    mesh_answers[L].delete();
    delivered_beats[L] = 0;
    far_count[L] = 0;
    far_answers[L].delete();
    far_late[L].delete();
    far_open[L].delete();
    far_outstanding[L] = 0;
    far_busy[L] = 0;
    far_started_live[L] = 0;
    far_withdraw[L] = 0;
    far_stray_offer[L] = 0;
    far_restart_pending[L] = 0;
    far_history[L].delete();
    far_made[L] = 0;
    far_init_now[L] = 0;
    far_init_with_error[L] = 0;
    far_init_held[L] = 0;
    far_init_walk[L] = 0;
    far_init_state[L] = ST_DOWN;
    stray_beats[L] = 0;
    frame_restarts[L] = 0;
    retry_armed[L] = 0;
    retry_now[L] = 0;
    ack_now[L] = 0;
    error_armed[L] = 0;
    error_now[L] = 0;
    error_stream[L] = 0;
    bad_ack_stream[L] = 0;
    bad_acks[L] = 0;
    bad_retries[L] = 0;
    burst_left[L] = 0;
    burst_now[L] = '0;
    stray_done[L] = 0;
    rx_cut_armed[L] = 0;
    watch_armed[L] = 0;
    late_from[L] = 0;
    stale_header[L].delete();
    stale_payload[L].delete();
    phy_busy[L] = 0;
    phy_wait_fall[L] = 0;
    phy_plan[L] = reset_plan[L];
    reset_plan[L].delete();
    phy_expect_kind[L] = 0;
    replay_timing[L] = 0;
    latency_ok_since[L] = cycle + 1;
    held_mesh[L] = 0;
    held_adapter[L] = 0;
    rx_open[L] = 0;
    rx_guard_until[L] = 0;
    rx_tail_edge[L] = -1;
    first_done_edge[L] = -1;
  endfunction

  // Edge sampling

  // Check the outputs held low in core reset
  function automatic void check_quiet();
    for (int L = 0; L < 2; L++) begin
      if (mesh_tx_ready[L] || mesh_rx_valid[L] || adp_tx_valid[L] || adp_rx_ready[L])
        fail($sformatf("link %0d stream valid or ready high during core reset", L));
      if (mesh_tx_credit[L] || adp_phy_req[L])
        fail($sformatf("link %0d credit or PHY request high during core reset", L));
    end
    if (irq) fail("irq high during core reset");
    quiet_seen = 1;
  endfunction

  // Judge one rising edge of clk and plan the inputs of the next cycle.
  // Outputs are judged from the fifth edge of a core reset on, once the reset has surely acted.
  function automatic void sample_edge();
    cycle++;
    if (!rst_n) begin
      rst_low_edges++;
      if (rst_low_edges == 1) begin
        for (int L = 0; L < 2; L++) reset_link(L);
        reg_drain = llr_ref_model::DRAIN_RESET;
        reg_timeout = 4096;
        reg_mask = 0;
        reg_enable[0] = 1;
        reg_enable[1] = 1;
      end
      if (rst_low_edges >= 5) check_quiet();
      for (int L = 0; L < 2; L++) plan_reset_drives(L);
      return;
    end
    // Expect initialization soon after the reset ends
    if (rst_low_edges > 0) begin
      rst_low_edges = 0;
      release_cycle = cycle;
      for (int L = 0; L < 2; L++) begin
        if (reg_enable[L]) expect_phy(L, 1, 0, cycle, cycle + 40);
        latency_ok_since[L] = cycle + 1;
      end
    end
    for (int L = 0; L < 2; L++) step_link(L);
    for (int L = 0; L < 2; L++) plan_drives(L);
  endfunction

  // Arm the check of the next PHY request
  function automatic void expect_phy(int L, int kind, bit half, longint lo, longint hi);
    phy_expect_kind[L] = kind;
    phy_expect_half[L] = half;
    phy_expect_from[L] = lo;
    phy_expect_until[L] = hi;
  endfunction

  // Judge every port of one link at this edge
  function automatic void step_link(int L);
    llr_ref_model m = model[L];
    logic [553:0] adapter_bits = {adp_tx_seq[L], adp_tx_first[L], adp_tx_replay[L], adp_tx_lanes[L]};
    int protocol_before = m.count_lo[llr_ref_model::C_PROTOCOL];
    mesh_taken[L] = mesh_tx_valid[L] && mesh_tx_ready[L];
    far_taken[L] = adp_rx_valid[L] && adp_rx_ready[L];

    // Check that the unit holds what it offered
    if (held_mesh[L] && !(mesh_rx_valid[L] && mesh_rx_data[L] === held_mesh_data[L] && mesh_rx_poison[L] === held_mesh_poison[L]))
      fail($sformatf("link %0d: mesh_rx beat withdrawn or changed before it was taken", L));
    if (held_adapter[L] && !(adp_tx_valid[L] && adapter_bits === held_adapter_bits[L]))
      fail($sformatf("link %0d: adp_tx transfer withdrawn or changed without a retry or retrain", L));

    // Take a mesh stop beat
    if (mesh_taken[L]) begin
      if (mesh_next_beat[L] == 0) m.mesh_accept(mesh_flit[L], cycle);
      else m.mesh_beat(mesh_next_beat[L], cycle);
      beats_mesh_in[L]++;
      mesh_next_beat[L]++;
      if (mesh_next_beat[L] == 4) mesh_busy[L] = 0;
    end

    // Receive an adapter transfer
    replay_monitor(L);
    if (adp_tx_valid[L] && adp_tx_ready[L]) adapter_take(L);

    // Judge adp_rx_ready against the flit in progress
    rx_tail_check(L);
    rx_ready_monitor(L);

    // Count a far die beat, a stray one counting as a framing error
    if (far_taken[L]) begin
      beats_adapter_in[L]++;
      beats_held_off[L]++;
      if (far_stray_offer[L]) begin
        strays_taken[L]++;
        m.count(llr_ref_model::C_PROTOCOL);
        m.irq_must[3] = 1;
      end else begin
        if (far_send_beat[L] == 0) begin
          far_started_live[L] = m.state != ST_DOWN && m.state != ST_INIT;
          if (far_restart_pending[L]) begin
            restarts_taken[L]++;
            m.count(llr_ref_model::C_PROTOCOL);
            m.irq_must[3] = 1;
            far_restart_pending[L] = 0;
          end
        end
        far_send_beat[L]++;
        if (far_send_beat[L] == 4) begin
          m.rx_complete(far_send_seq[L], far_send_flit[L], stale_header[L].exists(far_send_flit[L][63:0]),
                        far_started_live[L], cycle);
          far_busy[L] = 0;
        end
      end
    end
    if (adp_rx_ready[L]) ready_low_run[L] = 0;
    else ready_low_run[L]++;

    // Deliver to the mesh stop
    if (mesh_rx_valid[L] && mesh_rx_ready[L]) mesh_deliver_beat(L);

    // Take a time-out before the credits of its table walk
    first_done_check(L);
    phy_withdraw(L);
    m.drain_tick(cycle);
    if (mesh_tx_credit[L]) m.credit_pulse();

    // Apply the events driven for this edge
    link_events(L);
    phy_monitor(L);

    // Count the edges at which several protocol events met
    case (m.count_lo[llr_ref_model::C_PROTOCOL] - protocol_before)
      2: protocol_pairs[L]++;
      3: protocol_triples[L]++;
      default: ;
    endcase

    // Track the conditions of the latency bound
    if (!(m.state == ST_UP && !m.replay_active && m.far_expected - m.oldest <= 60 && adp_tx_ready[L]))
      latency_ok_since[L] = cycle + 1;

    // Remember offers that must be held, except an adapter transfer cut at this edge
    held_mesh[L] = mesh_rx_valid[L] && !mesh_rx_ready[L];
    held_mesh_data[L] = mesh_rx_data[L];
    held_mesh_poison[L] = mesh_rx_poison[L];
    held_adapter[L] = adp_tx_valid[L] && !adp_tx_ready[L] && m.state == ST_UP && cut_at[L] != cycle && cut_at[L] != cycle - 1;
    held_adapter_bits[L] = adapter_bits;
  endfunction

  // Time the first replayed transfer, one stalled cycle added for every offer the adapter holds off
  function automatic void replay_monitor(int L);
    if (!replay_timing[L]) return;
    if (adp_tx_valid[L] && adp_tx_ready[L]) begin
      int wait_cycles = int'(cycle - replay_retry_cycle[L]);
      if (model[L].half) replay_offers_half[L]++;
      else replay_offers_full[L]++;
      if (wait_cycles > replay_wait_max[L]) replay_wait_max[L] = wait_cycles;
      replay_timing[L] = 0;
    end else if (adp_tx_valid[L]) begin
      replay_deadline[L]++;
    end else if (cycle >= replay_deadline[L]) begin
      fail($sformatf("link %0d: replay not offered within 7 cycles of the retry at %0d", L, replay_retry_cycle[L]));
      replay_timing[L] = 0;
    end
  endfunction

  // Allow adp_rx_ready on a link that is not up only for the rest of a started flit, and never during an
  // initialization. The edge after a stop still shows the ready of the up link, and so do the two edges after a
  // far end request, as on the transmit side. A failed initialization leaves the partial flit in place.
  function automatic void rx_ready_monitor(int L);
    int state = model[L].state;
    if (state != ST_UP && cycle > rx_guard_until[L]) begin
      rx_down_judged[L]++;
      if (adp_rx_ready[L] && state == ST_INIT)
        fail($sformatf("link %0d: adp_rx_ready high during an initialization", L));
      else if (adp_rx_ready[L] && rx_open[L] == 0)
        fail($sformatf("link %0d: adp_rx_ready high in state %0d with no flit in progress", L, state));
      else if (adp_rx_ready[L])
        rx_down_finishing[L]++;
    end

    // Track the flit in progress as the unit frames it
    if (far_taken[L]) begin
      if (adp_rx_first[L]) rx_open[L] = 1;
      else if (rx_open[L] != 0) rx_open[L] = (rx_open[L] + 1) % 4;
    end
  endfunction

  // Check a flit finished on a link that is not up: after the edge that takes beat 3, adp_rx_ready stays low
  // and no beat of the next flit is taken
  function automatic void rx_tail_check(int L);
    if (!rx_tail_armed[L]) return;
    if (rx_tail_edge[L] < 0) begin
      if (far_taken[L] && !far_stray_offer[L]) begin
        rx_tail_edges[L][far_send_beat[L]] = cycle;
        if (far_send_beat[L] == 3) rx_tail_edge[L] = cycle;
      end
      return;
    end
    rx_tail_samples[L]++;
    if (adp_rx_ready[L])
      fail($sformatf("link %0d: adp_rx_ready high at edge %0d, after flit %0d ended at edge %0d, link in state %0d",
                     L, cycle, rx_tail_seq[L], rx_tail_edge[L], model[L].state));
    if (far_taken[L])
      fail($sformatf("link %0d: beat %0d of the next flit taken at edge %0d, after flit %0d ended at edge %0d, link in state %0d",
                     L, far_send_beat[L], cycle, rx_tail_seq[L], rx_tail_edge[L], model[L].state));
    if (adp_rx_ready[L] || far_taken[L]) begin
      rx_tail_armed[L] = 0;
      far_follow[L] = 0;
    end else if (adp_rx_valid[L] && adp_rx_first[L]) begin
      rx_tail_offers[L]++;
    end
  endfunction

  // Undo the lane map and build flits as the far die sees them
  longint cut_discard_at[2] = '{-1, -1};
  longint far_init_discard_until[2] = '{-1, -1};
  int n_cut_discards = 0;

  function automatic void adapter_take(int L);
    llr_ref_model m = model[L];
    beat_t part;
    int total = m.half ? 8 : 4;
    // Discard the transfer at the edge after a retry or an error report, as the adapter must. The
    // time the unit takes to stop after a far end request is not given, and its far end discards
    // anything sent before the initialization, so two edges are allowed there.
    if (cycle == cut_discard_at[L] || cycle <= far_init_discard_until[L]) begin
      n_cut_discards++;
      return;
    end
    if (!adp_tx_replay[L]) beats_adapter_out[L]++;
    if (m.state != ST_UP) begin
      fail($sformatf("link %0d: adp_tx transfer while the link is in state %0d", L, m.state));
      return;
    end
    // Number the flit with adp_tx_seq, as the adapter must
    m.tx_number(adp_tx_seq[L], far_count[L] == 0);
    // Check the lane map
    part = llr_ref_model::unsteer(adp_tx_lanes[L], m.failed, m.half, m.upper);
    if (adp_tx_lanes[L] !== (m.half ? llr_ref_model::steer_half(part[255:0], m.upper) : llr_ref_model::steer_full(part, m.failed)))
      fail($sformatf("link %0d: adp_tx_lanes %h drive a lane that must carry zeros (failed %h half %0d upper %0d)",
                     L, adp_tx_lanes[L], m.failed, m.half, m.upper));
    // Check the flit boundaries
    if (adp_tx_first[L]) begin
      if (far_count[L] != 0) fail($sformatf("link %0d: adp_tx_first after %0d transfers without a retry or retrain", L, far_count[L]));
      far_count[L] = 0;
    end else begin
      if (m.need_first) fail($sformatf("link %0d: transfer lacks adp_tx_first after a retry, retrain or initialization", L));
      else if (far_count[L] == 0) fail($sformatf("link %0d: flit starts without adp_tx_first", L));
    end
    m.need_first = 0;

    // Collect the transfer
    if (m.half) begin
      far_assembly[L][512*(far_count[L]/2) + 256*(far_count[L]%2) +: 256] = part[255:0];
      if (far_count[L] % 2 == 0) far_beat_cycles[L][far_count[L]/2] = 32'(cycle);
    end else begin
      far_assembly[L][512*far_count[L] +: 512] = part;
      far_beat_cycles[L][far_count[L]] = 32'(cycle);
    end
    far_replay_bits[L][far_count[L]] = adp_tx_replay[L];
    far_count[L]++;

    // Number a whole flit and let the far die answer it
    if (far_count[L] == total) begin
      bit new_request;
      logic [63:0] header;
      int prior = m.flits_new;
      void'(m.far_complete(far_assembly[L], far_replay_bits[L], total, far_beat_cycles[L],
                           latency_check[L] ? latency_ok_since[L] : cycle + 1000000, new_request, header));
      far_count[L] = 0;
      far_replay_bits[L] = '0;
      if (new_request) begin
        answer_t a;
        a.header = header;
        a.due = cycle + longint'(range(far_answer_min[L], far_answer_max[L]));
        far_answers[L].push_back(a);
      end
      if (m.flits_new != prior && far_assembly[L][1:0] == 2'd2 && far_open[L].exists(far_assembly[L][15:4])) begin
        far_open[L].delete(far_assembly[L][15:4]);
        far_outstanding[L]--;
        far_done[L]++;
      end
    end
  endfunction

  // Match a delivered flit with the one cut on receive. A completion reaches the mesh stop with
  // the tag and requester of its request in bits 31:4, which the model checks on its own.
  function automatic bit watch_match(int L, flit_t f);
    flit_t mask = '1;
    if (watch_flit[L][1:0] == 2'd2) mask[31:4] = '0;
    return ((f ^ watch_flit[L]) & mask) == '0;
  endfunction

  // Check a flit delivered to the mesh stop, and answer a request from the far die
  function automatic void mesh_deliver_beat(int L);
    llr_ref_model m = model[L];
    if (delivered_beats[L] == 0) delivered_poison[L] = mesh_rx_poison[L];
    else if (mesh_rx_poison[L] != delivered_poison[L]) fail($sformatf("link %0d: mesh_rx_poison changed inside a flit", L));
    delivered_flit[L][512*delivered_beats[L] +: 512] = mesh_rx_data[L];
    delivered_beats[L]++;
    beats_mesh_out[L]++;
    if (delivered_beats[L] == 4) begin
      int kind;
      if (watch_armed[L] && watch_match(L, delivered_flit[L])) watch_seen[L] = 1;
      foreach (stale_payload[L][i])
        if (!delivered_poison[L] && delivered_flit[L][2047:64] === stale_payload[L][i]) begin
          stale_forwarded[L]++;
          fail($sformatf("link %0d: stale completion from the far die forwarded to the mesh stop with header %h",
                         L, delivered_flit[L][63:0]));
        end
      kind = m.mesh_deliver(delivered_flit[L], delivered_poison[L]);
      delivered_beats[L] = 0;
      if (kind == llr_ref_model::DL_REQUEST) begin
        timed_flit_t a;
        a.flit = random_flit();
        a.flit[63:0] = {delivered_flit[L][63:2], 2'd2};
        a.due = cycle + longint'(range(mesh_answer_min[L], mesh_answer_max[L]));
        mesh_answers[L].push_back(a);
      end
    end
  endfunction

  // Give up a far die flit whose beat 0 the unit has not taken when the link stops. A started
  // flit is finished across a retrain or a loss, as the adapter must.
  function automatic void far_abandon(int L);
    if (far_busy[L] && far_send_beat[L] > 0) return;
    far_busy[L] = 0;
  endfunction

  // Give up every far die offer when an initialization starts, because it discards a partial
  // flit. The unit may have counted a started flit of another number as dropped.
  function automatic void far_drop_at_init(int L);
    if (far_busy[L] && far_send_beat[L] > 0 && far_send_seq[L] != 8'(model[L].rx_expected))
      model[L].count_hi[llr_ref_model::C_DROP]++;
    far_busy[L] = 0;
    far_withdraw[L] = 1;
  endfunction

  // Answer a far end initialization: an up link goes down first, a retraining one when the PHY answers
  function automatic void far_init_event(int L);
    llr_ref_model m = model[L];
    far_init_state[L] = m.state;
    if (m.state == ST_UP) begin
      cut_at[L] = cycle;
      cut_discard_at[L] = cycle + 1;
      far_init_discard_until[L] = cycle + 2;
      rx_guard_until[L] = cycle + 2;
      link_down(L);
      far_init_walk[L] = 1;
      expect_phy(L, 1, 0, cycle + 1, cycle + 3000);
    end else if (m.state == ST_DOWN) begin
      if (reg_enable[L] && phy_expect_kind[L] == 0) begin
        far_init_walk[L] = 1;
        expect_phy(L, 1, 0, cycle + 1, cycle + 3000);
      end
    end else if (m.state != ST_INIT) begin
      far_init_held[L] = 1;
    end
  endfunction

  // Take a retraining link down for a held far end initialization, whatever the PHY answered
  function automatic void far_init_release(int L);
    far_init_held[L] = 0;
    link_down(L);
    far_init_walk[L] = 1;
    expect_phy(L, 1, 0, cycle + 1, cycle + 3000);
  endfunction

  // Take the link down, keeping the far die's unanswered tags for late completions
  function automatic void link_down(int L);
    far_abandon(L);
    model[L].link_lost(cycle);
    foreach (far_answers[L][i]) if (far_late[L].size() < 16) far_late[L].push_back(far_answers[L][i].header[15:4]);
    far_answers[L].delete();
    far_open[L].delete();
    far_outstanding[L] = 0;
    far_count[L] = 0;
    replay_timing[L] = 0;
    phy_expect_kind[L] = 0;
  endfunction

  // Apply error reports, acknowledges and retries, the acknowledge ahead of the retry
  function automatic void link_events(int L);
    llr_ref_model m = model[L];
    if (adp_phy_far_init[L]) far_init_event(L);
    if (adp_err_valid[L]) begin
      bit taken = m.state == ST_UP;
      m.record_error(adp_err_code[L], taken);
      if (taken) begin
        bit upper_half;
        int kind = llr_ref_model::retrain_kind(adp_err_lanes[L], upper_half);
        cut_at[L] = cycle;
        far_count[L] = 0;
        replay_timing[L] = 0;
        far_abandon(L);
        cut_discard_at[L] = cycle + 1;
        rx_guard_until[L] = cycle + 1;
        if (kind == 0) begin
          m.count_hi[llr_ref_model::C_RETRAIN]++;
          link_down(L);
          m.failed = adp_err_lanes[L];
        end else begin
          m.retrain_start(kind, upper_half, adp_err_lanes[L]);
          expect_phy(L, kind, upper_half, cycle + 1, cycle + 10);
        end
      end
      return;
    end
    if (adp_ack_valid[L]) begin
      if (m.state != ST_UP && m.state != ST_DOWN) fail("bench sent an acknowledge while the link was retraining or initializing");
      void'(m.ack(adp_ack_seq[L]));
    end
    if (adp_retry_valid[L] && m.state == ST_UP) begin
      int s_abs = m.oldest + m.seq_offset(adp_retry_seq[L]);
      bit replay_expected = s_abs < m.far_expected || far_count[L] > 0;
      if (m.retry(adp_retry_seq[L])) begin
        cut_at[L] = cycle;
        cut_discard_at[L] = cycle + 1;
        far_count[L] = 0;
        far_replay_bits[L] = '0;
        replay_timing[L] = replay_expected;
        replay_retry_cycle[L] = cycle;
        replay_deadline[L] = cycle + 7;
      end
    end
  endfunction

  // Check that a request answered in its first cycle stays high until a later answer or its time-out
  function automatic void first_done_check(int L);
    if (first_done_edge[L] < 0 || cycle < first_done_edge[L] + 2) return;
    if (!phy_busy[L] || phy_wait_fall[L]) begin
      first_done_edge[L] = -1;
    end else if (!adp_phy_req[L]) begin
      // Follow a unit that took the pulse as a successful answer, so that the run goes on
      if (cycle - phy_rise[L] < longint'(reg_timeout) - 2) begin
        fail($sformatf("link %0d: adp_phy_req fell at edge %0d, after rising at edge %0d with a done pulse in its first cycle and no other",
                       L, cycle - 1, first_done_edge[L]));
        first_dones_taken[L]++;
        phy_answer(L, 1);
      end
      first_done_edge[L] = -1;
    end else begin
      first_done_held[L]++;
    end
  endfunction

  // Treat a PHY request that falls without adp_phy_done as a time-out
  function automatic void phy_withdraw(int L);
    longint waited = cycle - phy_rise[L];
    if (adp_phy_req[L] || !phy_busy[L] || phy_wait_fall[L]) return;
    phy_busy[L] = 0;
    phy_prev[L] = 0;
    if (phy_mode[L] != PHY_SILENT)
      fail($sformatf("link %0d: PHY request withdrawn without adp_phy_done", L));
    else if (waited < longint'(reg_timeout) - 2 || waited > longint'(reg_timeout) + 4)
      fail($sformatf("link %0d: PHY request withdrawn after %0d cycles, RETRAIN_TIMEOUT is %0d", L, waited, reg_timeout));
    timeouts[L]++;
    if (phy_kind_seen[L] == 2'd1) begin
      model[L].init_failed(cycle);
      init_failures[L]++;
    end else if (far_init_held[L]) begin
      far_init_release(L);
    end else begin
      link_down(L);
    end
  endfunction

  // Check PHY requests and apply the answers of the PHY
  function automatic void phy_monitor(int L);
    llr_ref_model m = model[L];
    bit req = adp_phy_req[L];
    bit first = 0;
    // The done input is registered at the pin, so the request may still be high at the first edge after it
    if (phy_wait_fall[L]) begin
      if (req && !phy_fall_late[L]) begin
        phy_fall_late[L] = 1;
        phy_prev[L] = req;
        return;
      end
      phy_fall_late[L] = 0;
      phy_wait_fall[L] = 0;
      if (req) fail($sformatf("link %0d: adp_phy_req still high two edges after adp_phy_done", L));
      phy_prev[L] = req;
      return;
    end
    // Check a new request and plan its answer. A done sampled with the first cycle of the request is ignored.
    if (req && !phy_prev[L]) begin
      first = 1;
      if (adp_phy_done[L]) begin
        first_dones_seen[L]++;
        note($sformatf("link %0d: done pulse in the first cycle of a request of kind %0d", L, adp_phy_kind[L]));
      end
      phy_kind_seen[L] = adp_phy_kind[L];
      phy_half_seen[L] = adp_phy_half[L];
      if (phy_expect_kind[L] == 0)
        fail($sformatf("link %0d: unexpected PHY request of kind %0d", L, adp_phy_kind[L]));
      else begin
        if (adp_phy_kind[L] != 2'(phy_expect_kind[L]))
          fail($sformatf("link %0d: PHY request kind %0d, expected %0d", L, adp_phy_kind[L], phy_expect_kind[L]));
        else if (phy_expect_kind[L] == 3 && adp_phy_half[L] != phy_expect_half[L])
          fail($sformatf("link %0d: degrade onto half %0d, expected %0d", L, adp_phy_half[L], phy_expect_half[L]));
        if (cycle < phy_expect_from[L] || cycle > phy_expect_until[L])
          fail($sformatf("link %0d: PHY request kind %0d at cycle %0d, expected between %0d and %0d",
                         L, adp_phy_kind[L], cycle, phy_expect_from[L], phy_expect_until[L]));
      end
      phy_expect_kind[L] = 0;
      phy_busy[L] = 1;
      phy_rise[L] = cycle;
      if (adp_phy_kind[L] == 2'd1) begin
        int waiting = m.walk_waiting();
        if (far_init_walk[L] && waiting > 2)
          fail($sformatf("link %0d: initialization asked for with %0d requests still waiting for the table walk", L, waiting));
        far_init_walk[L] = 0;
        m.init_start(cycle);
        far_drop_at_init(L);
      end
      if (phy_plan[L].size() > 0) begin
        phy_plan_t p = phy_plan[L].pop_front();
        phy_mode[L] = p.mode;
        phy_due[L] = cycle + longint'(p.delay);
      end else begin
        phy_mode[L] = PHY_OK;
        phy_due[L] = cycle + longint'(range(phy_delay_min[L], phy_delay_max[L]));
      end
    end else if (req && phy_busy[L]) begin
      if (adp_phy_kind[L] != phy_kind_seen[L] || (phy_kind_seen[L] == 2'd3 && adp_phy_half[L] != phy_half_seen[L]))
        fail($sformatf("link %0d: PHY request changed while pending", L));
    end
    if (phy_busy[L] && phy_mode[L] == PHY_SILENT && cycle - phy_rise[L] > longint'(reg_timeout) + 4) begin
      fail($sformatf("link %0d: PHY request not withdrawn after RETRAIN_TIMEOUT", L));
      phy_busy[L] = 0;
    end
    // Apply an answer
    if (adp_phy_done[L] && phy_busy[L] && req && !first) begin
      phy_wait_fall[L] = 1;
      phy_answer(L, adp_phy_ok[L]);
    end
    if (phy_expect_kind[L] != 0 && cycle > phy_expect_until[L]) begin
      fail($sformatf("link %0d: expected PHY request of kind %0d did not come", L, phy_expect_kind[L]));
      phy_expect_kind[L] = 0;
    end
    phy_prev[L] = req;
  endfunction

  // Apply the answer to the pending request
  function automatic void phy_answer(int L, bit ok);
    llr_ref_model m = model[L];
    phy_busy[L] = 0;
    far_count[L] = 0;
    if (far_init_held[L] && phy_kind_seen[L] != 2'd1) begin
      if (ok) m.irq_may[1] = 1;
      far_init_release(L);
    end else if (ok) begin
      if (phy_kind_seen[L] == 2'd1) begin
        m.init_done(cycle);
        far_history[L].delete();
        far_made[L] = 0;
        rx_open[L] = 0;
      end else begin
        m.retrain_done(cycle);
        if (late_ack_delay[L] >= 0) begin
          late_ack_cycle[L] = cycle + longint'(late_ack_delay[L]);
          late_ack_delay[L] = -1;
        end
      end
    end else begin
      if (phy_kind_seen[L] == 2'd1) begin
        m.init_failed(cycle);
        init_failures[L]++;
      end
      else link_down(L);
    end
  endfunction

  // Drive planning

  // Find the transfer position of an injected event
  function automatic bit position_reached(int L, int pos);
    return far_count[L] == pos && adp_tx_valid[L];
  endfunction

  // Find a far die beat that must stay offered
  function automatic bit far_holding(int L);
    return adp_rx_valid[L] && !far_taken[L];
  endfunction

  // Pick the next mesh stop flit: an answer that is due, a request while credits last, or other traffic
  function automatic void mesh_next_flit(int L);
    llr_ref_model m = model[L];
    flit_t f = random_flit();
    if (mesh_answers[L].size() > 0 && mesh_answers[L][0].due <= cycle) begin
      f = mesh_answers[L].pop_front().flit;
    end else if (!mesh_sending[L]) begin
      return;
    end else if (m.credits > 0 && chance(mesh_request_pct[L])) begin
      f[1:0] = 2'd1;
      f[15:4] = 12'(mesh_tag[L]);
      mesh_tag[L] = (mesh_tag[L] + 1) % 4096;
      m.credits--;
    end else begin
      int pick = int'(rnd(3));
      f[1:0] = pick == 0 ? 2'd0 : pick == 1 ? 2'd2 : 2'd3;
      f[15] = 1'b1;
    end
    mesh_flit[L] = f;
    mesh_next_beat[L] = 0;
    mesh_busy[L] = 1;
  endfunction

  // Make a new flit of the far die
  function automatic flit_t far_flit(int L);
    flit_t f = random_flit();
    int due_index = -1;
    foreach (far_answers[L][i]) if (far_answers[L][i].due <= cycle && (due_index < 0 || chance(30))) due_index = i;
    if (late_to_send[L] > 0 && far_late[L].size() > 0 && cycle >= late_from[L]) begin
      f[1:0] = 2'd2;
      f[15:4] = far_late[L].pop_front();
      late_to_send[L]--;
      late_sent[L]++;
      stale_header[L][f[63:0]] = 1;
      stale_payload[L].push_back(f[2047:64]);
    end else if (stale_to_send[L] > 0 || chance(far_stale_pct[L])) begin
      f[1:0] = 2'd2;
      f[15:4] = {3'b000, 2'(rnd(4)), 7'(64 + rnd(64))};
      if (stale_to_send[L] > 0) stale_to_send[L]--;
    end else if (!far_hold[L] && due_index >= 0) begin
      f[1:0] = 2'd2;
      f[15:4] = far_answers[L][due_index].header[15:4];
      far_answers[L].delete(due_index);
    end else if (far_sending[L] && far_outstanding[L] < far_request_limit[L] && chance(far_request_pct[L])) begin
      logic [11:0] tag = {1'b0, 11'(far_tag[L])};
      far_tag[L] = (far_tag[L] + 1) % 2048;
      f[1:0] = 2'd1;
      f[15:4] = tag;
      if (!far_open[L].exists(tag)) begin
        far_open[L][tag] = 1;
        far_outstanding[L]++;
      end
    end else begin
      f[1:0] = chance(50) ? 2'd0 : 2'd3;
    end
    return f;
  endfunction

  // Find what the far die must send even with its own traffic off
  function automatic bit far_flit_due(int L);
    if (late_to_send[L] > 0 && far_late[L].size() > 0 && cycle >= late_from[L]) return 1;
    if (stale_to_send[L] > 0) return 1;
    if (model[L].rx_expected < far_made[L]) return 1;
    if (far_hold[L]) return 0;
    foreach (far_answers[L][i]) if (far_answers[L][i].due <= cycle) return 1;
    return 0;
  endfunction

  // Keep the content of every far die number, so that a resent flit matches its first copy
  function automatic void far_keep(int L, int n);
    if (!far_history[L].exists(n)) far_history[L][n] = far_flit(L);
    if (n + 1 > far_made[L]) far_made[L] = n + 1;
    if (far_history[L].exists(n - 8)) far_history[L].delete(n - 8);
  endfunction

  // Pick the next far die flit: the expected number, an old one, or one past a gap
  function automatic void far_next_flit(int L);
    llr_ref_model m = model[L];
    int expected = m.rx_expected;
    int n = expected;
    if (far_duplicate_pct[L] > 0 && expected > 0 && chance(far_duplicate_pct[L])) begin
      n = expected - 1 - int'(rnd(expected < 4 ? expected : 4));
      if (!far_history[L].exists(n)) n = expected;
    end else if (chance(far_skip_pct[L])) begin
      far_keep(L, expected);
      n = expected + 1;
    end
    far_keep(L, n);
    far_send_flit[L] = far_history[L][n];
    far_send_seq[L] = 8'(n);
    far_send_number[L] = n;
    far_send_beat[L] = 0;
    far_busy[L] = 1;
  endfunction

  // Keep offering on both streams through a core reset
  function automatic void plan_reset_drives(int L);
    next_ack_valid[L] = 0;
    next_retry_valid[L] = 0;
    next_error_valid[L] = 0;
    next_done[L] = 0;
    next_mesh_ready[L] = 1;
    next_adapter_ready[L] = 1;
    if (!mesh_busy[L] && mesh_sending[L]) begin
      flit_t f = random_flit();
      f[1:0] = 2'd0;
      mesh_flit[L] = f;
      mesh_next_beat[L] = 0;
      mesh_busy[L] = 1;
    end
    next_mesh_valid[L] = mesh_busy[L];
    next_mesh_data[L] = mesh_flit[L][511:0];
    next_far_init[L] = 0;
    far_stray_offer[L] = 0;
    if (!far_busy[L] && far_reset_offer[L]) begin
      flit_t f = random_flit();
      f[1:0] = 2'd0;
      far_send_flit[L] = f;
      far_send_seq[L] = 8'd0;
      far_send_number[L] = 0;
      far_send_beat[L] = 0;
      far_busy[L] = 1;
    end
    next_far_valid[L] = far_busy[L];
    next_far_first[L] = 1;
    next_far_data[L] = far_send_flit[L][511:0];
    next_far_seq[L] = far_send_seq[L];
  endfunction

  // Plan the acknowledge or retry of the next cycle, at most one of each
  function automatic void plan_acks(int L, bit up, bit settled, inout bit adapter_low);
    llr_ref_model m = model[L];

    // Send numbers far outside the window in a burst, and no valid number beside them. On a down
    // link every acknowledge is refused and every retry ignored, whatever its number.
    if (burst_now[L][1:0] != 0) begin
      if (burst_now[L][0]) begin
        next_ack_valid[L] = 1;
        next_ack_seq[L] = up ? 8'(m.oldest + 96 + int'(rnd(128))) : 8'(rnd(256));
      end
      if (burst_now[L][1]) begin
        next_retry_valid[L] = 1;
        next_retry_seq[L] = up ? 8'(m.oldest + 96 + int'(rnd(128))) : 8'(rnd(256));
      end
    end else if (late_ack_cycle[L] >= 0 && cycle + 1 >= late_ack_cycle[L]) begin
      if (m.far_expected - 1 >= m.oldest) begin
        next_ack_valid[L] = 1;
        next_ack_seq[L] = 8'(m.oldest + (m.far_expected - 1 - m.oldest) / 2);
        late_acks[L]++;
      end
      late_ack_cycle[L] = -1;
    end else if (retry_now[L]) begin
      next_retry_valid[L] = 1;
      next_retry_seq[L] = 8'(m.oldest);
      retry_now[L] = 0;
      retries_fired[L]++;
    end else if (ack_now[L]) begin
      next_ack_valid[L] = 1;
      next_ack_seq[L] = ack_now_seq[L];
      ack_now[L] = 0;
    end else if (retry_armed[L] && settled && position_reached(L, retry_position[L])) begin
      int span = m.far_number - m.oldest;
      int s = m.far_number;

      // Choose the number: the flit in progress, the oldest, one between, or one outside the window
      case (retry_mode[L])
        1: s = m.oldest;
        2: s = m.oldest + int'(rnd(span + 1));
        3: s = m.oldest + 80 + int'(rnd(176));
        default: s = m.far_number;
      endcase

      // Add an acknowledge below the retry, or one at or above it that leaves the retry out of the window
      if (retry_with_ack[L]) begin
        if (retry_ack_after[L]) begin
          if (span > 0) begin
            s = m.oldest + int'(rnd(span));
            next_ack_valid[L] = 1;
            next_ack_seq[L] = 8'(s + int'(rnd(m.far_number - s)));
          end
        end else if (s > m.oldest) begin
          next_ack_valid[L] = 1;
          next_ack_seq[L] = 8'(s - 1);
        end
      end
      next_retry_valid[L] = 1;
      next_retry_seq[L] = 8'(s);
      adapter_low = retry_stall[L];
      retry_armed[L] = 0;
      retries_fired[L]++;
    end else if (settled && (bad_acks[L] > 0 || bad_ack_stream[L])) begin
      next_ack_valid[L] = 1;
      next_ack_seq[L] = 8'(m.oldest + 80 + int'(rnd(176)));
      if (bad_acks[L] > 0) bad_acks[L]--;
    end else if (settled && bad_retries[L] > 0) begin
      next_retry_valid[L] = 1;
      next_retry_seq[L] = 8'(m.oldest + 80 + int'(rnd(176)));
      bad_retries[L]--;
    end else if (settled && retry_per_mille[L] > 0 && int'(rnd(1000)) < retry_per_mille[L]) begin
      next_retry_valid[L] = 1;
      next_retry_seq[L] = 8'(m.oldest + int'(rnd(m.far_number - m.oldest + 1)));
    end else if (up && ack_mode[L] != 0 && m.far_number - 1 >= m.oldest
                 && (ack_mode[L] == 1 || cycle % longint'(ack_every[L]) == 0)) begin
      next_ack_valid[L] = 1;
      next_ack_seq[L] = 8'(m.far_number - 1);
    end
  endfunction

  // Pick the events of a burst for the next cycle: bit 0 an acknowledge, bit 1 a retry, bit 2 a
  // framing error. The burst pauses while the link is not running.
  function automatic logic [2:0] burst_step(int L, bit running);
    logic [2:0] hit = '0;
    if (burst_left[L] == 0 || !running) return hit;
    for (int e = 0; e < 3; e++)
      hit[e] = (burst_cycle[L] + burst_period[L] - burst_start[L][e]) % burst_period[L] < burst_length[L][e];
    burst_cycle[L]++;
    burst_left[L]--;
    return hit;
  endfunction

  // Plan every input of one link for the next cycle.
  // Injected events wait until the link has been up for 8 cycles, because the unit may
  // take a cycle or two to see its own state change.
  function automatic void plan_drives(int L);
    llr_ref_model m = model[L];
    bit up = m.state == ST_UP;
    bit settled = up && cycle > m.up_cycle + 8;
    bit adapter_low = 0;
    bit far_quiet = error_armed[L] || error_now[L] || far_init_now[L]
                    || (rx_cut_armed[L] && far_busy[L] && far_send_beat[L] == rx_cut_beats[L]);

    next_ack_valid[L] = 0;
    next_retry_valid[L] = 0;
    next_error_valid[L] = 0;
    next_far_init[L] = 0;
    next_done[L] = 0;

    // Step a burst. The unit can take 3 cycles to decide a retrain, so a down link waits 20.
    burst_now[L] = burst_step(L, settled || (m.state == ST_DOWN && cycle > m.down_cycle + 20));

    // Report an error once the unit holds part of a far die flit
    if (rx_cut_armed[L] && settled && far_busy[L] && far_send_beat[L] == rx_cut_beats[L] && !far_holding(L)) begin
      error_lanes[L] = rx_cut_lanes[L];
      error_code[L] = 4'(rnd(16));
      error_now[L] = 1;
      rx_cut_armed[L] = 0;
      watch_flit[L] = far_send_flit[L];
      watch_seen[L] = 0;
      watch_armed[L] = 1;
    end

    // Report errors, an armed one in a cycle without a far die beat
    if (error_now[L]) begin
      next_error_valid[L] = 1;
      next_error_code[L] = error_code[L];
      next_error_lanes[L] = error_lanes[L];
      error_now[L] = 0;
      errors_fired[L]++;
      adapter_low = 1;
      far_quiet = 1;
    end else if (error_armed[L] && settled && position_reached(L, error_position[L]) && !far_holding(L)) begin
      next_error_valid[L] = 1;
      next_error_code[L] = error_code[L];
      next_error_lanes[L] = error_lanes[L];
      if (error_with_retry[L]) begin
        next_retry_valid[L] = 1;
        next_retry_seq[L] = 8'(m.far_number);
      end
      error_armed[L] = 0;
      errors_fired[L]++;
      adapter_low = 1;
      far_quiet = 1;
    end else if (error_stream[L]) begin
      if (up) begin
        fail($sformatf("link %0d: error stream while the link is up", L));
        error_stream[L] = 0;
      end
      next_error_valid[L] = 1;
      next_error_code[L] = error_code[L];
      next_error_lanes[L] = error_lanes[L];
    end

    // Ask for initialization from the far end, with an error report in the same cycle if asked.
    // The request waits out the first cycles after the link comes up, when the unit may still be initializing.
    if (far_init_now[L] && (settled || !up)) begin
      next_far_init[L] = 1;
      far_init_now[L] = 0;
      far_inits_fired[L]++;
      adapter_low = 1;
      far_quiet = 1;
      if (far_init_with_error[L]) begin
        next_error_valid[L] = 1;
        next_error_code[L] = error_code[L];
        next_error_lanes[L] = error_lanes[L];
        far_init_with_error[L] = 0;
      end
    end

    // Plan retries and acknowledges
    if (!next_error_valid[L] && !next_far_init[L]) plan_acks(L, up, settled, adapter_low);

    // Answer the PHY request
    if (phy_busy[L] && phy_mode[L] != PHY_SILENT && cycle + 1 >= phy_due[L] && adp_phy_req[L]) begin
      next_done[L] = 1;
      next_ok[L] = phy_mode[L] == PHY_OK;
    end else if (stray_done[L] && !phy_busy[L]) begin
      next_done[L] = 1;
      next_ok[L] = 1;
      stray_done[L] = 0;
    end

    // Drive the ready inputs
    next_adapter_ready[L] = adapter_low ? 1'b0 : chance(adapter_ready_pct[L]);
    next_mesh_ready[L] = mesh_hold[L] ? 1'b0 : chance(mesh_ready_pct[L]);

    // Offer the next mesh stop beat
    if (!(mesh_tx_valid[L] && !mesh_taken[L])) begin
      if (!mesh_busy[L]) mesh_next_flit(L);
      next_mesh_valid[L] = mesh_busy[L] && !chance(mesh_gap_pct[L]);
      next_mesh_data[L] = mesh_flit[L][512*mesh_next_beat[L] +: 512];
    end

    // Offer the next far die beat, finishing a started flit whatever the link state
    if (!far_holding(L) || far_withdraw[L]) begin
      bit finishing = far_busy[L] && far_send_beat[L] > 0 && !far_pause[L];
      bit restart_due = frame_restarts[L] > 0 && far_send_beat[L] == frame_restart_beats[L];
      bit burst_frame = burst_now[L][2] && settled && !far_quiet;
      bit burst_stray = burst_frame && (!far_busy[L] || far_send_beat[L] == 0);
      far_withdraw[L] = 0;
      far_stray_offer[L] = 0;

      // Start the flit again in the middle, with new content under the same number
      if ((restart_due || (burst_frame && !burst_stray)) && settled && !far_quiet && far_busy[L]
          && far_send_number[L] == m.rx_expected && far_send_flit[L][1:0] inside {2'd0, 2'd3}) begin
        far_history[L].delete(far_send_number[L]);
        far_keep(L, far_send_number[L]);
        far_send_flit[L] = far_history[L][far_send_number[L]];
        far_send_beat[L] = 0;
        far_restart_pending[L] = 1;
        if (restart_due) frame_restarts[L]--;
      end

      // Offer a beat without adp_rx_first between flits, or the next beat of a flit. In a burst the
      // stray beat may stand in for beat 0 of a flit not yet started.
      if (burst_stray || (!far_busy[L] && stray_beats[L] > 0 && settled && !far_quiet)) begin
        flit_t junk = random_flit();
        far_stray_offer[L] = 1;
        if (!burst_stray) stray_beats[L]--;
        next_far_valid[L] = 1;
        next_far_first[L] = 0;
        next_far_data[L] = junk[511:0];
        next_far_seq[L] = 8'(m.rx_expected);
      end else begin
        if (!far_busy[L] && (up || far_follow[L]) && !far_quiet && cycle > m.up_cycle + 2 && (far_sending[L] || far_flit_due(L)))
          far_next_flit(L);
        next_far_valid[L] = far_busy[L] && !far_quiet && !chance(far_gap_pct[L]) && (up || far_reset_offer[L] || finishing || far_follow[L]);
        next_far_first[L] = far_send_beat[L] == 0;
        next_far_data[L] = far_send_flit[L][512*far_send_beat[L] +: 512];
        next_far_seq[L] = far_send_seq[L];
      end
    end
  endfunction

  // Drive the planned inputs
  function automatic void apply_drives();
    for (int L = 0; L < 2; L++) begin
      mesh_tx_valid[L] = next_mesh_valid[L];
      mesh_tx_data[L] = next_mesh_data[L];
      mesh_rx_ready[L] = next_mesh_ready[L];
      adp_tx_ready[L] = next_adapter_ready[L];
      adp_rx_valid[L] = next_far_valid[L];
      adp_rx_data[L] = next_far_data[L];
      adp_rx_seq[L] = next_far_seq[L];
      adp_rx_first[L] = next_far_first[L];
      adp_phy_far_init[L] = next_far_init[L];
      adp_ack_valid[L] = next_ack_valid[L];
      adp_ack_seq[L] = next_ack_seq[L];
      adp_retry_valid[L] = next_retry_valid[L];
      adp_retry_seq[L] = next_retry_seq[L];
      adp_err_valid[L] = next_error_valid[L];
      adp_err_code[L] = next_error_code[L];
      adp_err_lanes[L] = next_error_lanes[L];
      adp_phy_done[L] = next_done[L];
      adp_phy_ok[L] = next_ok[L];

      // Answer a request in the cycle after the edge that raised it
      if (phy_first_armed[L] && rst_n && rst_low_edges == 0 && adp_phy_req[L] === 1'b1 && !phy_prev[L]) begin
        adp_phy_done[L] = 1;
        adp_phy_ok[L] = 1;
        phy_first_armed[L] = 0;
        first_done_edge[L] = cycle;
      end
    end
  endfunction

  // APB master

  // Judge an access against core resets: 0 must complete normally, 1 must end in an error, 2 either.
  // The core enters reset within a few clk cycles of rst_n falling, and an access set up within
  // 4 apb_pclk cycles after rst_n rises may end either way.
  function automatic int apb_expectation(realtime setup, bit reset_at_setup, realtime done);
    if (rst_fall_time > setup - 10ns && rst_fall_time <= done) return 2;
    if (reset_at_setup) return rst_rise_time > setup ? 2 : 1;
    if (setup < rst_rise_time + 40ns) return 2;
    return 0;
  endfunction

  // Run one access, stopping it when an APB reset comes
  task automatic apb_cycle(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                           output logic [31:0] rdata, output bit error, output bit aborted, output int expect_kind,
                           input bit unmapped);
    int n = 0;
    realtime setup;
    bit reset_at_setup;
    aborted = 0;
    rdata = '0;
    error = 0;
    expect_kind = 2;
    @(negedge apb_pclk);
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = wdata;
    @(pclk_sample);
    setup = $realtime;
    reset_at_setup = !rst_n;
    if (!apb_presetn) aborted = 1;
    if (!aborted) begin
      @(negedge apb_pclk);
      apb_penable = 1;
      forever begin
        @(pclk_sample);
        if (!apb_presetn) begin
          aborted = 1;
          break;
        end
        n++;
        if (apb_pready) break;
        if (n > 400) begin
          fail($sformatf("APB access to %h never completed", addr));
          aborted = 1;
          break;
        end
      end
    end
    rdata = apb_prdata;
    error = apb_pslverr;
    apb_done_time = $realtime;
    @(negedge apb_pclk);
    apb_psel = 0;
    apb_penable = 0;
    // Check the response
    if (!aborted) begin
      expect_kind = apb_expectation(setup, reset_at_setup, $realtime);
      if (n < 4 && !(error && expect_kind != 0)) fail($sformatf("APB access to %h completed after %0d access cycles", addr, n));
      if (expect_kind == 0 && error && !unmapped) fail($sformatf("APB access to %h ended with pslverr", addr));
      if (expect_kind == 0 && !error && unmapped) fail($sformatf("APB access to unmapped address %h ended without pslverr", addr));
      if (expect_kind == 1 && !error) fail($sformatf("APB access to %h during core reset ended without pslverr", addr));
    end
  endtask

  // Hold apb_presetn low, start an access once the front end is surely in reset, and check that
  // apb_pready stays low until the release. The APB runner is idle, so the pins are driven here.
  task automatic apb_held_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                                 input int held_cycles, output logic [31:0] rdata, output bit error);
    int n = 0;
    @(negedge apb_pclk);
    #2.5ns;
    apb_presetn = 0;
    repeat (5) @(posedge apb_pclk);
    @(negedge apb_pclk);
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = wdata;
    @(negedge apb_pclk);
    apb_penable = 1;
    repeat (held_cycles) begin
      @(pclk_sample);
      if (apb_pready) fail($sformatf("APB access to %h completed while apb_presetn was low", addr));
    end

    // Release the reset and wait for the access to complete
    @(negedge apb_pclk);
    #2.5ns;
    apb_presetn = 1;
    forever begin
      @(pclk_sample);
      n++;
      if (apb_pready) break;
      if (n > 400) begin
        fail($sformatf("APB access to %h held through an APB reset never completed", addr));
        break;
      end
    end
    rdata = apb_prdata;
    error = apb_pslverr;
    @(negedge apb_pclk);
    apb_psel = 0;
    apb_penable = 0;
  endtask

  // Run every access from one process, posted like the operations below
  typedef struct {
    bit          write;
    logic [11:0] addr;
    logic [31:0] wdata;
    bit          unmapped;
  } apb_request_t;

  typedef struct {
    logic [31:0] rdata;
    bit          error;
    bit          aborted;
    int          expect_kind;
  } apb_result_t;

  apb_request_t apb_queue[$];
  apb_result_t  apb_results[int];
  int           apb_posted;
  int           apb_served;

  initial begin
    apb_posted = 0;
    apb_served = 0;
    forever begin
      apb_request_t r;
      apb_result_t  q;
      do @(posedge apb_pclk); while (apb_queue.size() == 0);
      r = apb_queue.pop_front();
      apb_cycle(r.write, r.addr, r.wdata, q.rdata, q.error, q.aborted, q.expect_kind, r.unmapped);
      apb_results[apb_served] = q;
      apb_served++;
    end
  end

  // Post an access and wait for its result
  task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error, output bit aborted, output int expect_kind,
                            input bit unmapped = 0);
    int ticket = apb_posted;
    apb_posted++;
    apb_queue.push_back('{write, addr, wdata, unmapped});
    do @(posedge clk); while (apb_served <= ticket);
    rdata = apb_results[ticket].rdata;
    error = apb_results[ticket].error;
    aborted = apb_results[ticket].aborted;
    expect_kind = apb_results[ticket].expect_kind;
    apb_results.delete(ticket);
  endtask

  // Run an access that no APB reset may stop
  task automatic apb_try(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                         output logic [31:0] rdata, output bit error);
    bit aborted;
    int expect_kind;
    apb_access(write, addr, wdata, rdata, error, aborted, expect_kind);
    if (aborted) fail($sformatf("APB access to %h aborted", addr));
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
    bit error;
    apb_try(0, addr, '0, data, error);
  endtask

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    bit error;
    apb_try(1, addr, data, unused, error);
  endtask

  // Read a register and compare
  task automatic reg_expect(input logic [11:0] addr, input logic [31:0] expected);
    logic [31:0] data;
    reg_read(addr, data);
    if (data !== expected) fail($sformatf("register %h reads %h, expected %h", addr, data, expected));
  endtask

  // Read and write an address that must answer with pslverr
  task automatic reg_unmapped(input logic [11:0] addr);
    logic [31:0] data;
    bit error;
    bit aborted;
    int expect_kind;
    apb_access(0, addr, '0, data, error, aborted, expect_kind, 1);
    apb_access(1, addr, 32'hFFFF_FFFF, data, error, aborted, expect_kind, 1);
    if (aborted || expect_kind != 0) fail($sformatf("access to unmapped address %h not judged", addr));
  endtask

  // Find a counter by its model index
  function automatic logic [11:0] counter_addr(int L, int c);
    logic [11:0] offset[7] = '{12'h114, 12'h118, 12'h120, 12'h124, 12'h128, 12'h12C, 12'h130};
    return offset[c] + 12'(256 * L);
  endfunction

  // Waiting

  // Wait for rising edges of clk
  task automatic wait_cycles(int n);
    repeat (n) @(posedge clk);
  endtask

  // Wait for a link state of the model
  task automatic wait_state_body(int L, int state, int limit, string what);
    int waited = 0;
    while (model[L].state != state) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("link %0d did not reach state %0d (%s)", L, state, what));
        return;
      end
    end
  endtask

  // Wait for the credits to come back
  task automatic wait_credits_body(int L, int credits, int limit);
    int waited = 0;
    while (model[L].credits + model[L].mesh_outstanding < credits) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("link %0d holds %0d credits and %0d outstanding requests, expected %0d",
                       L, model[L].credits, model[L].mesh_outstanding, credits));
        return;
      end
    end
  endtask

  // Resets

  // Pulse rst_n away from the clock edges
  task automatic core_reset_pulse(int low_cycles);
    @(posedge clk);
    #(period_ns * 0.3 * 1ns);
    rst_n = 0;
    rst_fall_time = $realtime;
    quiet_seen = 0;
    repeat (low_cycles) @(posedge clk);
    #(period_ns * 0.3 * 1ns);
    rst_n = 1;
    rst_rise_time = $realtime;
  endtask

  // Reset both domains, away from the clock edge when the core is running
  task automatic reset_all_body();
    if (rst_n) #(period_ns * 0.3 * 1ns);
    rst_n = 0;
    apb_presetn = 0;
    rst_fall_time = $realtime;
    quiet_seen = 0;
    repeat (6) @(posedge apb_pclk);
    #2ns;
    apb_presetn = 1;
    wait_cycles(4);
    #(period_ns * 0.3 * 1ns);
    rst_n = 1;
    rst_rise_time = $realtime;
    wait_cycles(2);
    if (!quiet_seen) fail("core reset never checked");
  endtask

  // Reset both domains and wait for both links to come up
  task automatic power_on_body();
    reset_all_body();
    for (int L = 0; L < 2; L++) wait_state_body(L, ST_UP, 400, "initialization after power-on");
    for (int L = 0; L < 2; L++) wait_credits_body(L, llr_ref_model::OT_ENTRIES, int'(reg_drain) + 300);
    note($sformatf("both links up, %0d credits each after the drain", llr_ref_model::OT_ENTRIES));
  endtask

  // Quiescence and register checks

  // Find a link with nothing in flight in either direction
  function automatic bit link_idle(int L);
    llr_ref_model m = model[L];
    if (mesh_busy[L] || mesh_tx_valid[L] || mesh_answers[L].size() > 0) return 0;
    if (far_busy[L] || adp_rx_valid[L]) return 0;
    if (delivered_beats[L] != 0 || mesh_rx_valid[L] || adp_tx_valid[L]) return 0;
    if (phy_busy[L] || phy_expect_kind[L] != 0) return 0;
    if (m.unresolved() > 0) return 0;
    foreach (m.deliver[i]) if (!m.deliver[i].must_drop && !m.deliver[i].maybe_drop) return 0;
    if (m.state == ST_UP) begin
      if (m.pending.size() > 0 || far_count[L] != 0) return 0;
      if (m.far_number != m.far_expected || m.oldest != m.far_expected) return 0;
      if (far_answers[L].size() > 0 || far_outstanding[L] > 0) return 0;
      return 1;
    end
    if (m.state == ST_DOWN) begin
      foreach (m.pending[i]) if (!m.pending[i].may_drop) return 0;
      return 1;
    end
    return 0;
  endfunction

  // Restart the usual traffic on a link
  function automatic void traffic_on(int L);
    mesh_sending[L] = 1;
    far_sending[L] = 1;
    mesh_gap_pct[L] = 10;
    far_gap_pct[L] = 10;
    far_request_pct[L] = 15;
    far_answer_min[L] = 10;
    far_answer_max[L] = 80;
    adapter_ready_pct[L] = 90;
    mesh_ready_pct[L] = 90;
  endfunction

  // Stop new traffic, and let both dies answer and acknowledge everything
  function automatic void traffic_off();
    for (int L = 0; L < 2; L++) begin
      mesh_sending[L] = 0;
      far_sending[L] = 0;
      far_request_pct[L] = 0;
      far_hold[L] = 0;
      far_answer_min[L] = 1;
      far_answer_max[L] = 20;
      ack_mode[L] = 1;
      adapter_ready_pct[L] = 100;
      mesh_ready_pct[L] = 100;
      mesh_hold[L] = 0;
      retry_per_mille[L] = 0;
      far_duplicate_pct[L] = 0;
      far_skip_pct[L] = 0;
      far_stale_pct[L] = 0;
    end
  endfunction

  // Drain both links, then check the credits held at rest
  task automatic quiesce_body(int limit);
    int stable = 0;
    int waited = 0;
    traffic_off();
    while (stable < 40) begin
      @(posedge clk);
      waited++;
      if (link_idle(0) && link_idle(1)) stable++;
      else stable = 0;
      if (waited > limit) begin
        for (int L = 0; L < 2; L++)
          fail($sformatf("link %0d not quiet: state %0d pending %0d unresolved %0d deliver %0d far %0d/%0d oldest %0d far_answers %0d far_outstanding %0d mesh %0d far die beats taken %0d",
                         L, model[L].state, model[L].pending.size(), model[L].unresolved(), model[L].deliver.size(),
                         model[L].far_number, model[L].far_expected, model[L].oldest, far_answers[L].size(), far_outstanding[L], mesh_busy[L],
                         far_busy[L] ? far_send_beat[L] : 0));
        return;
      end
    end
    for (int L = 0; L < 2; L++) begin
      llr_ref_model m = model[L];
      m.flush_deliver();
      m.pending.delete();
      if (m.credits_granted && m.credits + m.mesh_outstanding != llr_ref_model::OT_ENTRIES)
        fail($sformatf("link %0d: mesh stop holds %0d credits at rest, expected %0d", L, m.credits, llr_ref_model::OT_ENTRIES));
      if (!m.credits_granted && m.credits != 0)
        fail($sformatf("link %0d: credits before initialization", L));
    end
    note("quiet");
  endtask

  // Check the link state, width and failed lanes while traffic runs
  task automatic check_lanes_body(int L);
    llr_ref_model m = model[L];
    logic [31:0] v;
    logic [31:0] lo, mid, hi;
    reg_read(A_STATE + 12'(256 * L), v);
    if (v[2:0] != 3'(m.state) || v[3] != m.half || v[4] != (m.half && m.upper))
      fail($sformatf("link %0d: STATE %h, expected state %0d half %0d upper %0d", L, v, m.state, m.half, m.upper));
    reg_read(A_LANES_LO + 12'(256 * L), lo);
    reg_read(A_LANES_MID + 12'(256 * L), mid);
    reg_read(A_LANES_HI + 12'(256 * L), hi);
    if ({hi, mid, lo} !== {28'h0, m.failed})
      fail($sformatf("link %0d: LANES %h %h %h, expected %h", L, hi, mid, lo, m.failed));
  endtask

  // Check the registers of a link at rest
  task automatic check_link_regs_body(int L);
    llr_ref_model m = model[L];
    logic [31:0] v;
    logic [31:0] lo, mid, hi;
    bit must = m.drain_must(cycle);
    bit may = m.drain_may(cycle);
    reg_read(A_STATE + 12'(256 * L), v);
    if (v[2:0] != 3'(m.state)) fail($sformatf("link %0d: STATE code %0d, expected %0d", L, v[2:0], m.state));
    if (v[5]) fail($sformatf("link %0d: table walk busy at rest", L));
    if (v[7]) fail($sformatf("link %0d: STATE unused bit 7 set (%h)", L, v));
    if (must && m.drain_must(cycle) && !v[6]) fail($sformatf("link %0d: STATE.draining low during the drain", L));
    if (!may && !m.drain_may(cycle) && v[6]) fail($sformatf("link %0d: STATE.draining high outside a drain", L));
    if (m.state == ST_UP) begin
      if (v[3] != m.half || v[4] != (m.half && m.upper))
        fail($sformatf("link %0d: STATE width bits %0d%0d, expected half %0d upper %0d", L, v[3], v[4], m.half, m.upper));
      if (v[15:8] != 8'(m.far_expected) || v[23:16] != 8'(m.oldest) || v[31:24] != 8'(m.rx_expected))
        fail($sformatf("link %0d: STATE %h, expected next %0d oldest %0d receive %0d",
                       L, v, m.far_expected % 256, m.oldest % 256, m.rx_expected % 256));
      reg_read(A_LANES_LO + 12'(256 * L), lo);
      reg_read(A_LANES_MID + 12'(256 * L), mid);
      reg_read(A_LANES_HI + 12'(256 * L), hi);
      if ({hi, mid, lo} !== {28'h0, m.failed})
        fail($sformatf("link %0d: LANES %h %h %h, expected %h", L, hi, mid, lo, m.failed));
    end
    for (int c = 0; c < llr_ref_model::COUNTERS; c++) begin
      reg_read(counter_addr(L, c), v);
      if (!m.counter_ok(c, v))
        fail($sformatf("link %0d: counter %h reads %0d, expected %0d to %0d", L, counter_addr(L, c), v, m.count_lo[c], m.count_hi[c]));
      m.counter_seen(c, v);
    end
    reg_read(A_CODE + 12'(256 * L), v);
    if (v[31:4] != 0 || (v[3:0] != m.last_code && !(m.alt_code_ok && v[3:0] == m.alt_code)))
      fail($sformatf("link %0d: ERROR_CODE %h, expected %h", L, v, m.last_code));
  endtask

  // Check IRQ_STATUS and irq, then clear the events
  task automatic check_irq();
    logic [31:0] v;
    logic [31:0] must = '0;
    logic [31:0] may = '0;
    for (int L = 0; L < 2; L++) begin
      must[8*L +: 4] = model[L].irq_must;
      may[8*L +: 4] = model[L].irq_may;
    end
    reg_read(A_IRQ_STATUS, v);
    if ((v & must) != must || (v & ~(must | may)) != 0)
      fail($sformatf("IRQ_STATUS %h, expected %h with optional %h", v, must, may));
    wait_cycles(4);
    if (irq !== |(v & reg_mask & IRQ_BITS)) fail($sformatf("irq %0d with IRQ_STATUS %h and IRQ_MASK %h", irq, v, reg_mask));
    if (v != 0) reg_write(A_IRQ_STATUS, v);
    for (int L = 0; L < 2; L++) begin
      model[L].irq_must &= ~v[8*L +: 4];
      model[L].irq_may &= ~v[8*L +: 4];
    end
    reg_expect(A_IRQ_STATUS, 32'h0);
    wait_cycles(4);
    if (irq !== 1'b0) fail("irq high with IRQ_STATUS clear");
  endtask

  // Check every register at rest
  task automatic check_all_regs_body();
    for (int L = 0; L < 2; L++) check_link_regs_body(L);
    check_irq();
    reg_expect(A_DRAIN, reg_drain);
    reg_expect(A_TIMEOUT, reg_timeout);
    reg_expect(A_IRQ_MASK, reg_mask);
    note("registers match the model");
  endtask

  // Compare PROTOCOL_COUNT with the model, then clear it for the next check
  task automatic check_protocol_body(int L, string what);
    llr_ref_model m = model[L];
    int c = llr_ref_model::C_PROTOCOL;
    string expected = m.count_lo[c] == m.count_hi[c] ? $sformatf("%0d", m.count_lo[c])
                                                     : $sformatf("%0d to %0d", m.count_lo[c], m.count_hi[c]);
    logic [31:0] v;
    reg_read(counter_addr(L, c), v);
    if (!m.counter_ok(c, v)) fail($sformatf("link %0d: PROTOCOL_COUNT reads %0d after %s, expected %s", L, v, what, expected));
    else note($sformatf("link %0d: PROTOCOL_COUNT reads %0d after %s", L, v, what));
    reg_write(counter_addr(L, c), 32'h0);
    m.counter_cleared(c);
  endtask

  // Clear a counter while its events arrive. The write reaches the core at an unknown cycle of
  // the access, so the events counted during the access may or may not remain.
  task automatic clear_counter_live(int L, int c);
    int counted = model[L].count_hi[c];
    reg_write(counter_addr(L, c), 32'h0);
    model[L].count_hi[c] -= counted;
    model[L].count_lo[c] = 0;
  endtask

  // Link control

  // Wait for every entry of a table to be in use
  task automatic fill_table_body(int L, int limit);
    int waited = 0;
    while (model[L].in_use < llr_ref_model::OT_ENTRIES) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("link %0d: only %0d entries in use with every credit spent", L, model[L].in_use));
        return;
      end
    end
  endtask

  // Revive a down link once its table walk has finished, because CTRL.revive is ignored before that
  task automatic revive_body(int L, int mode, int delay);
    logic [31:0] v;
    int waited = 0;
    phy_plan_t p;
    forever begin
      reg_read(A_STATE + 12'(256 * L), v);
      if (v[2:0] == 3'd0 && !v[5]) break;
      waited++;
      if (waited > 60) begin
        fail($sformatf("link %0d: table walk still busy (STATE %h)", L, v));
        return;
      end
    end
    // Expect initialization before the write has completed, or soon after
    p.mode = mode;
    p.delay = delay;
    phy_plan[L].push_back(p);
    expect_phy(L, 1, 0, cycle, cycle + 400);
    reg_write(A_CTRL + 12'(256 * L), {30'b0, 1'b1, reg_enable[L]});
    phy_expect_until[L] = cycle + 40;
    note($sformatf("link %0d revived", L));
  endtask

  // Report an error when the far die holds the given number of transfers of a flit
  task automatic inject_error_body(int L, logic [67:0] lanes, int pos);
    int limit = 600;
    int waited = 0;
    int prior = errors_fired[L];
    error_lanes[L] = lanes;
    error_code[L] = 4'(rnd(16));
    error_position[L] = pos;
    error_armed[L] = 1;
    while (errors_fired[L] == prior) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("link %0d: error injection at transfer %0d never fired", L, pos));
        error_armed[L] = 0;
        return;
      end
    end
    @(posedge clk);
  endtask

  // Report an error in the next cycle, whatever the link is doing
  task automatic report_error_body(int L, logic [67:0] lanes);
    int prior = errors_fired[L];
    error_lanes[L] = lanes;
    error_code[L] = 4'(rnd(16));
    error_now[L] = 1;
    while (errors_fired[L] == prior) @(posedge clk);
    @(posedge clk);
  endtask

  // Send a retry when the far die holds the given number of transfers of a flit
  task automatic inject_retry_body(int L, int pos, int mode, bit stall, bit with_ack, bit ack_after);
    int limit = 600;
    int waited = 0;
    int prior = retries_fired[L];
    retry_position[L] = pos;
    retry_mode[L] = mode;
    retry_stall[L] = stall;
    retry_with_ack[L] = with_ack;
    retry_ack_after[L] = ack_after;
    retry_armed[L] = 1;
    while (retries_fired[L] == prior) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("link %0d: retry at transfer %0d never fired", L, pos));
        retry_armed[L] = 0;
        return;
      end
    end
    @(posedge clk);
  endtask

  // Report an error once the unit holds the given number of beats of a far die flit
  task automatic rx_cut_body(int L, int beats, logic [67:0] lanes);
    int waited = 0;
    watch_armed[L] = 0;
    rx_cut_beats[L] = beats;
    rx_cut_lanes[L] = lanes;
    rx_cut_armed[L] = 1;
    while (rx_cut_armed[L] || error_now[L]) begin
      @(posedge clk);
      waited++;
      if (waited > 600) begin
        fail($sformatf("link %0d: error after %0d received beats never fired", L, beats));
        rx_cut_armed[L] = 0;
        return;
      end
    end
    @(posedge clk);
    note($sformatf("link %0d: error reported with %0d beats of flit %0d received", L, beats, far_send_seq[L]));
  endtask

  // Lose the link one cycle after beat 0 of a flit, then finish the flit after a gap on consecutive cycles, with the
  // next flit offered at once if asked, and revive the link
  task automatic rx_down_finish_body(int L, int gap, bit follow);
    logic [67:0] lanes = '0;
    int waited = 0;
    int samples = rx_tail_samples[L];
    int offers = rx_tail_offers[L];
    string next_offer = ", next flit offered";
    for (int i = 0; i < 5; i++) lanes[RX_LOSS_LANES[i]] = 1'b1;
    far_pause[L] = 1;
    rx_cut_body(L, 1, lanes);
    if (model[L].state != ST_DOWN) begin
      fail($sformatf("link %0d: state %0d after failures in both halves", L, model[L].state));
      far_pause[L] = 0;
      return;
    end
    wait_cycles(gap);

    // Release beats 1 to 3
    rx_tail_seq[L] = far_send_seq[L];
    rx_tail_edge[L] = -1;
    rx_tail_edges[L] = '{-1, -1, -1, -1};
    far_gap_pct[L] = 0;
    far_follow[L] = follow;
    rx_tail_armed[L] = 1;
    far_pause[L] = 0;
    while (rx_tail_armed[L] && rx_tail_edge[L] < 0 && waited < 100) begin
      @(posedge clk);
      waited++;
    end
    if (rx_tail_edge[L] < 0) fail($sformatf("check not exercised: link %0d: held flit %0d not finished on the down link", L, rx_tail_seq[L]));
    else if (rx_tail_edges[L][2] != rx_tail_edges[L][1] + 1 || rx_tail_edges[L][3] != rx_tail_edges[L][2] + 1)
      fail($sformatf("check not exercised: link %0d: beats 1 to 3 taken at edges %0d, %0d and %0d", L,
                     rx_tail_edges[L][1], rx_tail_edges[L][2], rx_tail_edges[L][3]));

    // Watch the pins for 40 cycles while the link stays down
    wait_cycles(40);
    if (rx_tail_armed[L]) begin
      require(rx_tail_samples[L] - samples >= 30, "adp_rx_ready after a flit finished on a down link");
      if (follow) require(rx_tail_offers[L] - offers >= 30, "next flit offered on a down link");
    end
    rx_tail_armed[L] = 0;
    far_follow[L] = 0;
    far_gap_pct[L] = 10;
    for (waited = 0; waited < 300 && !watch_seen[L]; waited++) @(posedge clk);
    if (!watch_seen[L]) fail($sformatf("link %0d: flit %0d finished on the down link never reached the mesh stop", L, rx_tail_seq[L]));
    note($sformatf("link %0d: flit %0d finished %0d cycles after the loss%s", L, rx_tail_seq[L], gap, follow ? next_offer : ""));
    revive_body(L, PHY_OK, 10);
    wait_state_body(L, ST_UP, 400, "revival after a flit finished on a down link");
  endtask

  // Answer the next PHY request in its first cycle, then let a later answer or the time-out end it
  task automatic phy_first_body(int L, int kind, int mode, int delay, logic [67:0] lanes);
    logic [31:0] v;
    int prior = first_dones_seen[L];
    int held = first_done_held[L];
    int taken = first_dones_taken[L];
    int waited = 0;
    int pending_state = kind == 1 ? ST_INIT : kind == 2 ? ST_REPAIR : ST_DEGRADE;
    string kind_names[4] = '{"", "initialization", "repair", "degrade"};
    string mode_names[3] = '{"a failed", "a successful", "no"};
    if (kind == 1) begin
      // Take an up link down first, with failed lanes in both halves
      if (model[L].state == ST_UP) begin
        inject_error_body(L, random_lanes(3, 0, 31) | random_lanes(3, 36, 67), int'(rnd(4)));
        note($sformatf("link %0d lost for a revival", L));
        wait_cycles(20);
      end
      phy_first_armed[L] = 1;
      revive_body(L, mode, delay);
    end else begin
      phy_first_armed[L] = 1;
      phy_plan[L].push_back('{mode, delay});
      inject_error_body(L, lanes, int'(rnd(4)));
    end
    while (first_dones_seen[L] == prior && waited < 100) begin
      @(posedge clk);
      waited++;
    end
    if (first_dones_seen[L] == prior) begin
      fail($sformatf("check not exercised: link %0d: no done pulse in the first cycle of the %s request", L, kind_names[kind]));
      phy_first_armed[L] = 0;
      return;
    end

    // Read STATE while the request waits
    wait_cycles(4);
    reg_read(A_STATE + 12'(256 * L), v);
    if (!phy_busy[L] && first_dones_taken[L] == taken)
      fail($sformatf("check not exercised: link %0d: %s request over before STATE was read", L, kind_names[kind]));
    else if (v[2:0] != 3'(pending_state))
      fail($sformatf("link %0d: STATE code %0d while the %s request waits, expected %0d", L, v[2:0], kind_names[kind], pending_state));

    // Wait for the answer or the time-out and check the outcome
    waited = 0;
    while ((phy_busy[L] || phy_wait_fall[L]) && waited < delay + int'(reg_timeout) + 20) begin
      @(posedge clk);
      waited++;
    end
    if (phy_busy[L]) fail($sformatf("link %0d: %s request still pending", L, kind_names[kind]));
    if (first_dones_taken[L] == taken)
      require(first_done_held[L] - held >= (mode == PHY_SILENT ? int'(reg_timeout) : delay) - 8,
              "PHY request held after a done pulse in its first cycle");
    if (mode == PHY_OK) wait_state_body(L, ST_UP, 40, $sformatf("%s answered after a done pulse in its first cycle", kind_names[kind]));
    else if (model[L].state != ST_DOWN) fail($sformatf("link %0d: state %0d after the %s request had %s answer", L, model[L].state, kind_names[kind], mode_names[mode]));
    note($sformatf("link %0d: %s request seen high at %0d edges after a done pulse in its first cycle, then %s answer, state %0d",
                   L, kind_names[kind], first_done_held[L] - held, mode_names[mode], model[L].state));
  endtask

  // Signal a far end initialization, with an error report in the same cycle if asked
  task automatic far_init_body(int L, bit with_error);
    string with_report = " with an error report";
    int waited = 0;
    int prior = far_inits_fired[L];
    if (with_error) begin
      error_lanes[L] = random_lanes(1, 0, 67);
      error_code[L] = 4'(rnd(16));
    end
    far_init_with_error[L] = with_error;
    far_init_now[L] = 1;
    while (far_inits_fired[L] == prior) begin
      @(posedge clk);
      waited++;
      if (waited > 600) begin
        fail($sformatf("link %0d: far end initialization never signalled", L));
        far_init_now[L] = 0;
        return;
      end
    end
    @(posedge clk);
    note($sformatf("link %0d: far end asked for initialization%s in state %0d", L, with_error ? with_report : "", far_init_state[L]));
  endtask

  // Read STATE.draining where the model knows the answer over the whole read
  task automatic check_draining_body(int L, bit expected);
    logic [31:0] v;
    bit must;
    bit may;
    for (int waited = 0; waited < 20 && expected && !model[L].drain_must(cycle); waited++) @(posedge clk);
    must = model[L].drain_must(cycle);
    may = model[L].drain_may(cycle);
    reg_read(A_STATE + 12'(256 * L), v);
    must &= model[L].drain_must(cycle);
    may |= model[L].drain_may(cycle);
    if (expected ? !must : may) fail($sformatf("check not exercised: link %0d drain state %0d known over the read", L, expected));
    else if (v[6] != expected) fail($sformatf("link %0d: STATE.draining reads %0d, expected %0d (STATE %h)", L, v[6], expected, v));
    else note($sformatf("link %0d: STATE.draining reads %0d", L, v[6]));
  endtask

  // Draw a failed-lane map of n lanes between lo and hi
  function automatic logic [67:0] random_lanes(int n, int lo, int hi);
    logic [67:0] f = '0;
    while (llr_ref_model::count_failed(f) < n) f[range(lo, hi)] = 1'b1;
    return f;
  endfunction

  // Retrain a link and wait for it to come back up
  task automatic retrain_body(int L, logic [67:0] lanes, int pos, string what);
    inject_error_body(L, lanes, pos);
    wait_state_body(L, ST_UP, 200, what);
    note($sformatf("link %0d retrained (%s), half %0d upper %0d", L, what, model[L].half, model[L].upper));
  endtask

  // Burst patterns: the period, then the first cycle and the length in each period of the
  // acknowledge, the retry and the framing error
  localparam int BURST_PATTERNS = 8;
  localparam int BURST_TABLE[BURST_PATTERNS][7] = '{
    '{ 1, 0, 1, 0, 1, 0, 1},
    '{ 1, 0, 1, 0, 1, 0, 0},
    '{ 1, 0, 1, 0, 0, 0, 1},
    '{ 1, 0, 0, 0, 1, 0, 1},
    '{ 3, 0, 2, 1, 2, 2, 2},
    '{10, 0, 3, 0, 3, 0, 3},
    '{ 3, 0, 1, 0, 1, 0, 1},
    '{ 3, 0, 1, 1, 1, 2, 1}
  };
  string burst_names[BURST_PATTERNS] = '{
    "all three in every cycle",
    "acknowledge and retry in every cycle",
    "acknowledge and framing error in every cycle",
    "retry and framing error in every cycle",
    "two of three in turn",
    "all three for 3 cycles in 10",
    "all three for 1 cycle in 3",
    "one of three in turn"
  };

  // Drive refused acknowledges, retries and framing errors in a pattern, then let the unit count them
  task automatic burst_body(int L, int pattern, int cycles);
    int waited = 0;
    burst_period[L] = BURST_TABLE[pattern][0];
    for (int e = 0; e < 3; e++) begin
      burst_start[L][e] = BURST_TABLE[pattern][1 + 2 * e];
      burst_length[L][e] = BURST_TABLE[pattern][2 + 2 * e];
    end
    burst_cycle[L] = 0;
    burst_left[L] = cycles;
    while (burst_left[L] > 0) begin
      @(posedge clk);
      waited++;
      if (waited > cycles + 600) begin
        fail($sformatf("link %0d: burst stalled with %0d of %0d cycles left", L, burst_left[L], cycles));
        burst_left[L] = 0;
        return;
      end
    end
    wait_cycles(16);
  endtask

  // Operation runners

  // The simulator inlines a task with timing controls at every call, which made the bench build
  // take minutes. The long tasks therefore run in three runner processes, one for each link and
  // one for the rest, and the tests post operations to them.
  localparam int OP_ERROR       = 1;
  localparam int OP_RETRY       = 2;
  localparam int OP_RETRAIN     = 3;
  localparam int OP_REPORT      = 4;
  localparam int OP_REVIVE      = 5;
  localparam int OP_WAIT_STATE  = 6;
  localparam int OP_WAIT_CREDIT = 7;
  localparam int OP_FILL        = 8;
  localparam int OP_RESET       = 9;
  localparam int OP_POWER_ON    = 10;
  localparam int OP_QUIESCE     = 11;
  localparam int OP_CHECK_ALL   = 12;
  localparam int OP_CHECK_LINK  = 13;
  localparam int OP_CHECK_LANES = 14;
  localparam int OP_RX_CUT      = 15;
  localparam int OP_FAR_INIT    = 16;
  localparam int OP_DRAINING    = 17;
  localparam int OP_BURST       = 18;
  localparam int OP_PROTOCOL    = 19;
  localparam int OP_RX_DOWN     = 20;
  localparam int OP_PHY_FIRST   = 21;
  localparam int MAIN_RUNNER    = 2;

  typedef struct {
    int          op;
    int          link;
    int          a;
    int          b;
    int          c;
    int          d;
    int          e;
    logic [67:0] lanes;
    string       what;
  } op_t;

  // Four queues for three runners: the simulator mishandles a variable index into three.
  op_t op_queue[4][$];
  int  op_posted[4];
  int  op_served[4];

  // Run the operations of one link
  task automatic run_link_ops(int L);
    forever begin
      op_t o;
      do @(posedge clk); while (op_queue[L].size() == 0);
      o = op_queue[L].pop_front();
      case (o.op)
        OP_ERROR:       inject_error_body(L, o.lanes, o.a);
        OP_RETRY:       inject_retry_body(L, o.a, o.b, o.c != 0, o.d != 0, o.e != 0);
        OP_RETRAIN:     retrain_body(L, o.lanes, o.a, o.what);
        OP_REPORT:      report_error_body(L, o.lanes);
        OP_REVIVE:      revive_body(L, o.a, o.b);
        OP_WAIT_STATE:  wait_state_body(L, o.a, o.b, o.what);
        OP_WAIT_CREDIT: wait_credits_body(L, o.a, o.b);
        OP_FILL:        fill_table_body(L, o.a);
        OP_RX_CUT:      rx_cut_body(L, o.a, o.lanes);
        OP_FAR_INIT:    far_init_body(L, o.a != 0);
        OP_BURST:       burst_body(L, o.a, o.b);
        OP_RX_DOWN:     rx_down_finish_body(L, o.a, o.b != 0);
        OP_PHY_FIRST:   phy_first_body(L, o.a, o.b, o.c, o.lanes);
        default:        fail($sformatf("unknown link operation %0d", o.op));
      endcase
      op_served[L]++;
    end
  endtask

  // Run resets, quiescence and register checks
  task automatic run_main_ops();
    forever begin
      op_t o;
      do @(posedge clk); while (op_queue[MAIN_RUNNER].size() == 0);
      o = op_queue[MAIN_RUNNER].pop_front();
      case (o.op)
        OP_POWER_ON:    power_on_body();
        OP_RESET:       reset_all_body();
        OP_QUIESCE:     quiesce_body(o.a);
        OP_CHECK_ALL:   check_all_regs_body();
        OP_CHECK_LINK:  check_link_regs_body(o.link);
        OP_CHECK_LANES: check_lanes_body(o.link);
        OP_DRAINING:    check_draining_body(o.link, o.a != 0);
        OP_PROTOCOL:    check_protocol_body(o.link, o.what);
        default:        fail($sformatf("unknown operation %0d", o.op));
      endcase
      op_served[MAIN_RUNNER]++;
    end
  endtask

  initial run_link_ops(0);
  initial run_link_ops(1);
  initial run_main_ops();

  // Post an operation and wait for its runner
  task automatic post(int runner, int op, int link, int a = 0, int b = 0, int c = 0, int d = 0, int e = 0,
                      logic [67:0] lanes = '0, string what = "");
    int ticket = op_posted[runner];
    op_posted[runner]++;
    op_queue[runner].push_back('{op, link, a, b, c, d, e, lanes, what});
    do @(posedge clk); while (op_served[runner] <= ticket);
  endtask

  // Post the operations of the tests
  task automatic wait_state(int L, int state, int limit, string what);
    post(L, OP_WAIT_STATE, L, state, limit, 0, 0, 0, '0, what);
  endtask

  task automatic wait_credits(int L, int credits, int limit);
    post(L, OP_WAIT_CREDIT, L, credits, limit);
  endtask

  task automatic fill_table(int L, int limit);
    post(L, OP_FILL, L, limit);
  endtask

  task automatic inject_error(int L, logic [67:0] lanes, int pos);
    post(L, OP_ERROR, L, pos, 0, 0, 0, 0, lanes);
  endtask

  task automatic report_error(int L, logic [67:0] lanes);
    post(L, OP_REPORT, L, 0, 0, 0, 0, 0, lanes);
  endtask

  task automatic inject_retry(int L, int pos, int mode, bit stall = 1, bit with_ack = 0, bit ack_after = 0);
    post(L, OP_RETRY, L, pos, mode, int'(stall), int'(with_ack), int'(ack_after));
  endtask

  task automatic retrain(int L, logic [67:0] lanes, int pos, string what);
    post(L, OP_RETRAIN, L, pos, 0, 0, 0, 0, lanes, what);
  endtask

  task automatic revive(int L, int mode = PHY_OK, int delay = 10);
    post(L, OP_REVIVE, L, mode, delay);
  endtask

  task automatic power_on();
    post(MAIN_RUNNER, OP_POWER_ON, 0);
  endtask

  task automatic reset_all();
    post(MAIN_RUNNER, OP_RESET, 0);
  endtask

  task automatic rx_cut(int L, int beats, logic [67:0] lanes);
    post(L, OP_RX_CUT, L, beats, 0, 0, 0, 0, lanes);
  endtask

  task automatic far_init(int L, bit with_error = 0);
    post(L, OP_FAR_INIT, L, int'(with_error));
  endtask

  task automatic check_draining(int L, bit expected);
    post(MAIN_RUNNER, OP_DRAINING, L, int'(expected));
  endtask

  task automatic protocol_burst(int L, int pattern, int cycles);
    post(L, OP_BURST, L, pattern, cycles);
  endtask

  task automatic check_protocol(int L, string what);
    post(MAIN_RUNNER, OP_PROTOCOL, L, 0, 0, 0, 0, 0, '0, what);
  endtask

  task automatic rx_down_finish(int L, int gap, bit follow);
    post(L, OP_RX_DOWN, L, gap, int'(follow));
  endtask

  task automatic phy_first(int L, int kind, int mode, int delay, logic [67:0] lanes = '0);
    post(L, OP_PHY_FIRST, L, kind, mode, delay, 0, 0, lanes);
  endtask

  // Write DRAIN, which acts at once. The model allows either length while the write crosses to the core.
  task automatic set_drain(logic [31:0] word);
    int value = int'(word[15:0]);
    for (int L = 0; L < 2; L++) begin
      if (value < model[L].drain_lo) model[L].drain_lo = value;
      if (value > model[L].drain_hi) model[L].drain_hi = value;
    end
    reg_write(A_DRAIN, word);
    for (int L = 0; L < 2; L++) begin
      model[L].drain_lo = value;
      model[L].drain_hi = value;
    end
    reg_drain = 32'(value);
  endtask

  // Wait for the flits cut by an error to reach the mesh stop
  task automatic wait_watch(int limit);
    for (int waited = 0; waited < limit && !((watch_seen[0] || !watch_armed[0]) && (watch_seen[1] || !watch_armed[1])); waited++)
      @(posedge clk);
  endtask

  // Wait for a failed or timed-out initialization
  task automatic wait_init_failure(int L, int count, int limit);
    int waited = 0;
    while (init_failures[L] < count && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (init_failures[L] < count) fail($sformatf("link %0d: initialization %0d did not fail", L, count));
  endtask

  task automatic quiesce(int limit = 8000);
    post(MAIN_RUNNER, OP_QUIESCE, 0, limit);
  endtask

  task automatic check_all_regs();
    post(MAIN_RUNNER, OP_CHECK_ALL, 0);
  endtask

  task automatic check_link_regs(int L);
    post(MAIN_RUNNER, OP_CHECK_LINK, L);
  endtask

  task automatic check_lanes(int L);
    post(MAIN_RUNNER, OP_CHECK_LANES, L);
  endtask

  // Final summary

  // Fail a run whose checks were not exercised
  function automatic void require(bit condition, string what);
    if (!condition) fail($sformatf("check not exercised: %s", what));
  endfunction

  // Print what was checked on each link
  function automatic void report_links();
    for (int L = 0; L < 2; L++) begin
      llr_ref_model m = model[L];
      note($sformatf("link %0d: %0d new flits, %0d resent, %0d received, %0d forwarded, %0d completions, %0d poisoned, %0d stale, %0d latency checks (max %0d), replay offers %0d/%0d (max %0d)",
                     L, m.flits_new, m.flits_resent, m.flits_received, m.flits_forwarded, m.completions, m.poisoned_flits, m.stale_flits,
                     m.latency_checks, m.max_latency, replay_offers_full[L], replay_offers_half[L], replay_wait_max[L]));
    end
  endfunction

  // Count the parts of a test that runs several in turn
  int part_count = 0;

  // Start the next part. Every part resets the unit itself, and its traffic and statistics start
  // from the defaults, so that no part counts what an earlier one did.
  function automatic void start_part(string what);
    if (part_count > 0) begin
      report_links();
      note($sformatf("part %0d done with %0d errors so far", part_count, total_errors()));
    end
    part_count++;
    set_defaults();
    for (int L = 0; L < 2; L++) begin
      model[L].clear_stats();
      latency_check[L] = 0;
      far_pause[L] = 0;
      late_ack_delay[L] = -1;
      late_acks[L] = 0;
      late_sent[L] = 0;
      acks_ahead[L] = 0;
      replay_offers_full[L] = 0;
      replay_offers_half[L] = 0;
      replay_wait_max[L] = 0;
      timeouts[L] = 0;
      init_failures[L] = 0;
      far_inits_fired[L] = 0;
      strays_taken[L] = 0;
      restarts_taken[L] = 0;
      protocol_pairs[L] = 0;
      protocol_triples[L] = 0;
      stale_forwarded[L] = 0;
      far_done[L] = 0;
      rx_down_judged[L] = 0;
      rx_down_finishing[L] = 0;
      far_follow[L] = 0;
      rx_tail_samples[L] = 0;
      rx_tail_offers[L] = 0;
      phy_first_armed[L] = 0;
      first_dones_seen[L] = 0;
      first_done_held[L] = 0;
      first_dones_taken[L] = 0;
    end
    note($sformatf("part %0d: %s", part_count, what));
  endfunction

  // Print what was checked and the verdict
  task automatic finish_test();
    report_links();
    if (total_errors() == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", total_errors());
    $finish;
  endtask

  // Tests

  // Measure the four streams under sustained traffic
  task automatic test_workload();
    longint c0, c1;
    longint mesh_in_start[2], adapter_out_start[2], adapter_in_start[2], mesh_out_start[2];
    real slowest = 1.0e9;
    for (int L = 0; L < 2; L++) begin
      latency_check[L] = 1;
      mesh_gap_pct[L] = 0;
      far_gap_pct[L] = 0;
      adapter_ready_pct[L] = 100;
      mesh_ready_pct[L] = 100;
      mesh_request_pct[L] = 25;
      far_request_pct[L] = 10;
      far_answer_min[L] = 20;
      far_answer_max[L] = 60;
    end
    power_on();
    wait_cycles(400);
    c0 = cycle;
    for (int L = 0; L < 2; L++) begin
      mesh_in_start[L] = beats_mesh_in[L];
      adapter_out_start[L] = beats_adapter_out[L];
      adapter_in_start[L] = beats_adapter_in[L];
      mesh_out_start[L] = beats_mesh_out[L];
    end
    wait_cycles(2000);
    c1 = cycle;
    for (int L = 0; L < 2; L++) begin
      longint tx_in = beats_mesh_in[L] - mesh_in_start[L];
      longint tx_out = beats_adapter_out[L] - adapter_out_start[L];
      longint rx_in = beats_adapter_in[L] - adapter_in_start[L];
      longint rx_out = beats_mesh_out[L] - mesh_out_start[L];
      longint tx_beats = tx_in < tx_out ? tx_in : tx_out;
      longint rx_beats = rx_in < rx_out ? rx_in : rx_out;
      real tx_rate = 64.0 * tx_beats / ((c1 - c0) * period_ns);
      real rx_rate = 64.0 * rx_beats / ((c1 - c0) * period_ns);
      note($sformatf("link %0d: transmit %0d/%0d beats, receive %0d/%0d beats in %0d cycles: %0.2f and %0.2f GB/s",
                     L, tx_in, tx_out, rx_in, rx_out, c1 - c0, tx_rate, rx_rate));
      if (tx_rate < slowest) slowest = tx_rate;
      if (rx_rate < slowest) slowest = rx_rate;
    end
    $display("FIGURE throughput_gbyte_s %0.2f", slowest);
    if ($rtoi(slowest * 100.0 + 0.5) < 7200) fail($sformatf("slowest stream %0.2f GB/s is below 72.00", slowest));
    quiesce();
    check_all_regs();
    for (int L = 0; L < 2; L++) begin
      require(model[L].flits_new >= 500 && model[L].flits_forwarded >= 500, "sustained traffic");
      require(model[L].completions >= 50 && far_done[L] >= 10, "requests answered in both directions");
    end
  endtask

  // Retry and replay
  task automatic test_replay();
    power_on();
    for (int L = 0; L < 2; L++) begin
      far_duplicate_pct[L] = 4;
      far_skip_pct[L] = 4;
    end

    // Check the transmit latency with room in every buffer
    for (int L = 0; L < 2; L++) begin
      latency_check[L] = 1;
      mesh_gap_pct[L] = 40;
      adapter_ready_pct[L] = 100;
    end
    wait_cycles(800);
    for (int L = 0; L < 2; L++) begin
      latency_check[L] = 0;
      require(model[L].latency_checks >= 150, "transmit latency samples at full width");
    end
    note("transmit latency checked at full width");

    // Retry at every transfer position, full width
    for (int L = 0; L < 2; L++) begin
      mesh_gap_pct[L] = 5;
      adapter_ready_pct[L] = 90;
    end
    for (int pos = 0; pos < 4; pos++) begin
      for (int mode = 0; mode < 3; mode++) begin
        fork
          inject_retry(0, pos, mode, mode != 2);
          inject_retry(1, pos, (mode + 1) % 3, mode == 2);
        join
        wait_cycles(range(20, 60));
      end
    end
    note("retries at every position, full width");

    // Retry during a replay, after letting flits pile up
    for (int L = 0; L < 2; L++) begin
      ack_mode[L] = 2;
      ack_every[L] = 60;
    end
    for (int k = 0; k < 6; k++) begin
      wait_cycles(70);
      inject_retry(0, 0, 1, 0);
      inject_retry(0, k % 4, 2, 1);
      if (!model[0].replay_active) note("second retry came after the replay had finished");
      inject_retry(1, k % 4, 1, 1);
      wait_cycles(range(3, 12));
      inject_retry(1, (k + 1) % 4, 1, 0);
    end
    for (int L = 0; L < 2; L++) ack_mode[L] = 1;
    note("retries during replays");

    // Acknowledge and retry in one cycle
    for (int k = 0; k < 4; k++) begin
      for (int L = 0; L < 2; L++) ack_mode[L] = 0;
      wait_cycles(40);
      inject_retry(0, k, 2, 1, 1, 0);
      inject_retry(1, k, 2, 1, 1, 1);
      for (int L = 0; L < 2; L++) ack_mode[L] = 1;
      wait_cycles(30);
    end
    note("acknowledge and retry in one cycle");

    // Acknowledge the last flit sent before a retry, ahead of its replay
    for (int k = 0; k < 4; k++) begin
      for (int L = 0; L < 2; L++) ack_mode[L] = 0;
      wait_cycles(60);
      for (int L = 0; L < 2; L++) begin
        inject_retry(L, k, 1, 0);
        if (model[L].far_expected - model[L].oldest >= 2) begin
          ack_now_seq[L] = 8'(model[L].far_expected - 1);
          ack_now[L] = 1;
          acks_ahead[L]++;
        end
      end
      wait_cycles(4);
      for (int L = 0; L < 2; L++) ack_mode[L] = 1;
      wait_cycles(40);
    end
    note("acknowledges ahead of the replay");

    // Send numbers outside the window
    for (int L = 0; L < 2; L++) begin
      bad_acks[L] = 5;
      bad_retries[L] = 5;
    end
    wait_cycles(60);
    for (int pos = 0; pos < 4; pos++) inject_retry(pos % 2, pos, 3, 0);
    note("acknowledges and retries outside the window");
    quiesce();
    check_all_regs();
    for (int L = 0; L < 2; L++) traffic_on(L);

    // Degrade onto both halves, then retry at every transfer position
    retrain(0, random_lanes(6, 40, 67), 1, "degrade onto the lower half");
    retrain(1, random_lanes(5, 0, 31), 2, "degrade onto the upper half");
    begin
      int samples[2];
      for (int L = 0; L < 2; L++) begin
        samples[L] = model[L].latency_checks;
        mesh_gap_pct[L] = 65;
        adapter_ready_pct[L] = 100;
      end
      wait_cycles(100);
      for (int L = 0; L < 2; L++) latency_check[L] = 1;
      wait_cycles(800);
      for (int L = 0; L < 2; L++) begin
        latency_check[L] = 0;
        require(model[L].latency_checks - samples[L] >= 100, "transmit latency samples at half width");
      end
      note("transmit latency checked at half width");
    end
    for (int L = 0; L < 2; L++) begin
      mesh_gap_pct[L] = 5;
      adapter_ready_pct[L] = 90;
    end
    for (int pos = 0; pos < 8; pos++) begin
      fork
        inject_retry(0, pos, pos % 3, pos % 2 == 1);
        inject_retry(1, pos, (pos + 1) % 3, pos % 2 == 0);
      join
      wait_cycles(range(30, 70));
    end
    note("retries at every position, half width");
    quiesce();
    check_all_regs();
    for (int L = 0; L < 2; L++) begin
      require(replay_offers_full[L] >= 12 && replay_offers_half[L] >= 5, "replay offer bound at both widths");
      require(model[L].flits_resent >= 20, "replayed flits");
      require(acks_ahead[L] >= 3, "acknowledges of flits waiting for their replay");
      require(model[L].count_lo[llr_ref_model::C_PROTOCOL] >= 10, "ignored acknowledges and retries");
      require(model[L].count_lo[llr_ref_model::C_DROP] >= 10, "received duplicates and gaps dropped");
    end
  endtask

  // Retrain around failed lanes
  task automatic test_repair();
    logic [67:0] lanes;
    logic [31:0] v;
    int degrade_reads = 0;
    int up_reads = 0;
    power_on();
    for (int L = 0; L < 2; L++) begin
      phy_delay_min[L] = 10;
      ack_mode[L] = 2;
      ack_every[L] = 24;
    end
    wait_cycles(150);

    // Repair around one to four failed lanes, reporting in the middle of a flit
    for (int n = 1; n <= 4; n++) begin
      fork
        retrain(0, random_lanes(n, 0, 67), 1 + (n % 3), $sformatf("repair around %0d lanes", n));
        retrain(1, n == 4 ? 68'hF_0000_0000_0000_0000 : random_lanes(n, 0, 67), n % 4, $sformatf("repair around %0d lanes", n));
      join
      wait_cycles(300);
    end
    lanes = 68'h1;
    lanes[67] = 1'b1;
    retrain(0, lanes, 2, "repair around the edge lanes");
    wait_cycles(200);

    // Degrade onto either half, then repair back to full width
    fork
      retrain(0, random_lanes(7, 32, 67), 1, "degrade onto the lower half");
      retrain(1, random_lanes(5, 0, 35), 3, "degrade onto the upper half");
    join
    wait_cycles(400);
    fork
      retrain(0, random_lanes(2, 0, 67), 5, "repair at half width");
      retrain(1, random_lanes(9, 0, 31), 6, "degrade again");
    join
    wait_cycles(300);
    fork
      retrain(0, random_lanes(6, 0, 31), 2, "degrade onto the upper half");
      retrain(1, random_lanes(6, 36, 67), 1, "degrade onto the lower half");
    join
    wait_cycles(300);
    check_lanes(0);
    check_lanes(1);

    // Read STATE while a degrade ends, the PHY answering one cycle later each time.
    // The read and the report start at the same apb_pclk edge, so the read samples STATE at a
    // fixed point and the sweep moves the end of the retrain across it.
    for (int delay = 4; delay <= 24; delay++) begin
      phy_plan[0].push_back('{PHY_OK, delay});
      @(negedge apb_pclk);
      fork
        reg_read(A_STATE, v);
        report_error(0, random_lanes(6, 0, 31));
      join
      if (v[2:0] == 3'(ST_DEGRADE)) degrade_reads++;
      else if (v[2:0] == 3'(ST_UP)) up_reads++;
      else if (v[2:0] != 3'(ST_REPAIR)) fail($sformatf("link 0: STATE code %0d while a degrade ends (STATE %h)", v[2:0], v));
      wait_state(0, ST_UP, 200, "degrade under a STATE read");
      wait_cycles(40);
    end
    note($sformatf("link 0: STATE read %0d times as DEGRADE and %0d times as UP while a degrade ended", degrade_reads, up_reads));
    require(degrade_reads > 0 && up_reads > 0, "STATE read on both sides of the end of a degrade");
    check_lanes(0);

    // Report an error and send a retry while retraining, both ignored
    for (int L = 0; L < 2; L++) phy_delay_min[L] = 40;
    for (int L = 0; L < 2; L++) phy_delay_max[L] = 50;
    inject_error(0, random_lanes(1, 0, 67), 2);
    wait_cycles(15);
    error_lanes[0] = model[0].next_failed;
    error_now[0] = 1;
    wait_cycles(5);
    retry_now[0] = 1;
    wait_state(0, ST_UP, 200, "retrain with ignored reports");

    // Report an error with a retry in the same cycle
    error_with_retry[1] = 1;
    inject_error(1, random_lanes(3, 0, 67), 1);
    error_with_retry[1] = 0;
    wait_state(1, ST_UP, 200, "retrain with a retry in the same cycle");
    for (int L = 0; L < 2; L++) begin
      phy_delay_min[L] = 4;
      phy_delay_max[L] = 20;
    end
    wait_cycles(300);

    // Fail lanes in both halves to take the link down
    lanes = random_lanes(3, 0, 31) | random_lanes(3, 36, 67);
    inject_error(0, lanes, 2);
    wait_cycles(20);
    if (adp_phy_req[0]) fail("PHY request after failures in both halves");
    quiesce();
    check_all_regs();
    revive(0);
    wait_state(0, ST_UP, 400, "revival");
    traffic_on(0);
    traffic_on(1);
    wait_cycles(600);
    quiesce();
    check_all_regs();
    for (int L = 0; L < 2; L++) require(model[L].flits_resent >= 10 && model[L].count_lo[llr_ref_model::C_RETRAIN] >= 7, "retrains with replay");
  endtask

  // Lose links, poison, revive
  task automatic test_poison();
    power_on();

    // Fill both tables, then lose link 0 through a failed repair
    for (int L = 0; L < 2; L++) begin
      far_hold[L] = 1;
      mesh_request_pct[L] = 60;
    end
    fill_table(0, 3000);
    fill_table(1, 3000);
    note("both tables full");
    phy_plan[0].push_back('{PHY_FAIL, 12});
    inject_error(0, random_lanes(2, 0, 67), 2);
    wait_state(0, ST_DOWN, 100, "failed repair");
    note("link 0 down after a failed repair");

    // Lose link 1 through a time-out
    reg_write(A_TIMEOUT, 32'd60);
    reg_timeout = 60;
    phy_plan[1].push_back('{PHY_SILENT, 0});
    inject_error(1, random_lanes(1, 0, 67), 1);
    wait_state(1, ST_DOWN, 200, "retrain time-out");
    note("link 1 down after a retrain time-out");

    // Send requests on the down links
    for (int L = 0; L < 2; L++) begin
      far_hold[L] = 0;
      mesh_request_pct[L] = 50;
    end
    wait_cycles(600);
    for (int L = 0; L < 2; L++) require(model[L].fresh_poisoned >= 10, "requests poisoned on a down link");
    stray_done[1] = 1;
    quiesce();
    for (int L = 0; L < 2; L++) require(model[L].walk_poisoned >= llr_ref_model::OT_ENTRIES, "table walk over a full table");
    check_all_regs();

    // Revive, then send late completions of the old generation
    revive(0);
    revive(1, PHY_FAIL);
    wait_state(1, ST_DOWN, 100, "failed initialization");
    revive(1, PHY_SILENT);
    wait_state(1, ST_DOWN, 300, "initialization time-out");
    revive(1);
    for (int L = 0; L < 2; L++) wait_state(L, ST_UP, 400, "revival");
    for (int L = 0; L < 2; L++) begin
      traffic_on(L);
      late_to_send[L] = 8;
    end
    wait_cycles(800);
    for (int L = 0; L < 2; L++) require(late_sent[L] >= 8, "late completions of the old generation");
    quiesce();
    check_all_regs();
    for (int L = 0; L < 2; L++) require(model[L].stale_flits >= 8, "stale completions dropped");
    require(timeouts[1] >= 2, "retrain and initialization time-outs");

    // Fill both tables again, so that every entry is taken with the generation left by the walk
    for (int L = 0; L < 2; L++) begin
      traffic_on(L);
      far_hold[L] = 1;
      mesh_request_pct[L] = 60;
    end
    fill_table(0, 3000);
    fill_table(1, 3000);
    for (int L = 0; L < 2; L++) far_hold[L] = 0;
    note("both tables full after revival");
    quiesce();
    check_all_regs();
  endtask

  // Reset the core alone
  task automatic test_core_reset();
    logic [31:0] v;
    bit error;
    bit aborted;
    int expect_kind;
    int refused = 0;
    power_on();
    for (int L = 0; L < 2; L++) begin
      mesh_ready_pct[L] = 70;
      adapter_ready_pct[L] = 80;
    end
    wait_cycles(600);

    // Reset in mid-traffic, with accesses during the reset and right after it
    for (int L = 0; L < 2; L++) far_reset_offer[L] = 1;
    fork
      core_reset_pulse(400);
      begin
        wait (!rst_n);
        #15ns;
        apb_access(1, A_IRQ_MASK, 32'h0F0F, v, error, aborted, expect_kind);
        if (expect_kind != 1) fail("write during core reset not judged");
        apb_access(1, A_DRAIN, 32'd16, v, error, aborted, expect_kind);
        if (expect_kind != 1) fail("write during core reset not judged");
        apb_access(0, A_STATE, 32'd0, v, error, aborted, expect_kind);
        if (expect_kind != 1) fail("read during core reset not judged");
      end
    join
    apb_access(1, A_IRQ_MASK, 32'h0101, v, error, aborted, expect_kind);
    if (aborted) fail("access after core reset aborted");
    reg_mask = error ? 32'h0 : 32'h0101;
    note($sformatf("access right after core reset ended %s", error ? "with an error" : "normally"));
    for (int L = 0; L < 2; L++) far_reset_offer[L] = 0;
    for (int L = 0; L < 2; L++) wait_state(L, ST_UP, 400, "initialization after core reset");
    for (int L = 0; L < 2; L++) check_draining(L, 1);
    for (int L = 0; L < 2; L++) wait_credits(L, llr_ref_model::OT_ENTRIES, int'(reg_drain) + 300);
    reg_expect(A_IRQ_MASK, reg_mask);
    reg_expect(A_DRAIN, llr_ref_model::DRAIN_RESET);
    wait_cycles(600);
    quiesce();
    check_all_regs();

    // Reset again with a failing first initialization of link 1, then disable and revive it
    traffic_on(0);
    traffic_on(1);
    wait_cycles(200);
    reset_plan[1].push_back('{PHY_FAIL, 12});
    core_reset_pulse(12);
    wait_state(0, ST_UP, 400, "initialization after core reset");
    wait_init_failure(1, 1, 400);
    wait_credits(1, llr_ref_model::OT_ENTRIES, 300);
    reg_write(A_CTRL + 12'h100, 32'h0);
    reg_enable[1] = 0;
    far_init(1);
    wait_cycles(300);
    if (model[1].state != ST_DOWN) fail("disabled link left DOWN");
    reg_expect(A_CTRL + 12'h100, 32'h0);
    revive(1);
    wait_state(1, ST_UP, 400, "revival of a disabled link");
    check_draining(1, 1);
    wait_credits(0, llr_ref_model::OT_ENTRIES, int'(reg_drain) + 300);
    wait_cycles(500);
    quiesce();
    check_all_regs();

    // Pull rst_n low as a write starts, a little later each time, and hold it for 360 cycles.
    // The write either reaches the core first or is caught in flight, and the reset must end
    // it either way before rst_n rises.
    for (int step = 0; step < 18; step++) begin
      fork
        apb_access(1, A_IRQ_MASK, 32'h0F0F, v, error, aborted, expect_kind);
        begin
          wait (apb_psel);
          #((0.2 + 0.5 * step) * 1ns);
          rst_n = 0;
          rst_fall_time = $realtime;
          quiet_seen = 0;
          repeat (360) @(posedge clk);
          #(period_ns * 0.3 * 1ns);
          rst_n = 1;
          rst_rise_time = $realtime;
        end
      join
      if (aborted) fail("write at a core reset aborted");
      else if (apb_done_time > rst_rise_time)
        fail($sformatf("write caught by a core reset still open when rst_n rose 360 cycles later, ended %0.1f ns after",
                       apb_done_time - rst_rise_time));
      else if (error) refused++;
      for (int L = 0; L < 2; L++) wait_state(L, ST_UP, 400, "initialization after core reset");
      wait_cycles(60);
      reg_expect(A_IRQ_MASK, 32'h0);
    end
    note($sformatf("%0d of 18 writes caught by a core reset ended with an error during the reset", refused));
    require(refused > 0, "write ended by a core reset");
    for (int L = 0; L < 2; L++) wait_credits(L, llr_ref_model::OT_ENTRIES, int'(reg_drain) + 300);
    quiesce();
    check_all_regs();
  endtask

  // Reset the APB front end alone
  task automatic test_apb_reset();
    logic [31:0] v;
    logic [31:0] written;
    bit error;
    bit aborted;
    int expect_kind;
    power_on();

    // Interrupt a write at a later point each time, then read right after the reset
    for (int k = 0; k < 6; k++) begin
      written = 32'h5A5A0 + 32'(k * 4099);
      fork
        apb_access(1, A_TIMEOUT, written, v, error, aborted, expect_kind);
        begin
          @(negedge apb_pclk);
          repeat (k) @(negedge apb_pclk);
          #2.5ns;
          apb_presetn = 0;
          repeat (4 + k % 2) @(posedge apb_pclk);
          #2ns;
          apb_presetn = 1;
        end
      join
      if (!aborted && !error) note($sformatf("write %0d completed before the APB reset", k));

      // Check the write was done in full or not at all
      apb_access(0, A_TIMEOUT, 32'h0, v, error, aborted, expect_kind);
      if (aborted || error) fail("access right after APB reset did not complete normally");
      if (v !== reg_timeout && v !== written)
        fail($sformatf("RETRAIN_TIMEOUT %h after an interrupted write, expected %h or %h", v, reg_timeout, written));
      reg_timeout = v;
      wait_cycles(range(100, 300));
    end

    // Start a write, then a read, while the front end is held in reset
    for (int k = 0; k < 2; k++) begin
      apb_held_access(k == 0, A_TIMEOUT, 32'h3C3C + 32'(k), 20 + 8 * k, v, error);
      if (error) fail("access held through an APB reset ended with pslverr");
      if (k == 0) reg_timeout = 32'h3C3C;
      else if (v !== reg_timeout) fail($sformatf("read held through an APB reset returned %h, expected %h", v, reg_timeout));
      reg_expect(A_TIMEOUT, reg_timeout);
    end
    note("accesses held through APB resets");

    // Check the core kept running
    reg_write(A_TIMEOUT, 32'd4096);
    reg_timeout = 4096;
    for (int L = 0; L < 2; L++) require(model[L].state == ST_UP, "links stay up through APB resets");
    quiesce();
    check_all_regs();
  endtask

  // Fill every buffer and table
  task automatic test_full();
    int waited;
    power_on();

    // Fill the retry buffer by holding back acknowledges
    for (int L = 0; L < 2; L++) begin
      ack_mode[L] = 0;
      mesh_gap_pct[L] = 0;
      mesh_request_pct[L] = 0;
    end
    waited = 0;
    while (waited < 150) begin
      int before0 = model[0].flits_new;
      int before1 = model[1].flits_new;
      @(posedge clk);
      if (model[0].flits_new != before0 || model[1].flits_new != before1) waited = 0;
      else waited++;
    end
    for (int L = 0; L < 2; L++) begin
      if (model[L].far_expected - model[L].oldest != 64)
        fail($sformatf("link %0d: %0d flits unacknowledged at the stall, expected 64", L, model[L].far_expected - model[L].oldest));
      if (!(mesh_tx_valid[L] && !mesh_tx_ready[L])) fail($sformatf("link %0d: mesh stop not held off by a full retry buffer", L));
      ack_mode[L] = 1;
      mesh_request_pct[L] = 30;
    end
    note("retry buffer full at 64 flits");
    wait_cycles(300);

    // Fill the tables while the far die sends its own requests
    for (int L = 0; L < 2; L++) begin
      far_hold[L] = 1;
      mesh_request_pct[L] = 70;
      far_request_pct[L] = 60;
      far_request_limit[L] = llr_ref_model::OT_ENTRIES;
    end
    fill_table(0, 3000);
    fill_table(1, 3000);
    begin
      int done0 = far_done[0];
      int done1 = far_done[1];
      wait_cycles(800);
      if (far_done[0] - done0 < 20 || far_done[1] - done1 < 20)
        fail("far die requests stalled while the outstanding tables were full");
    end
    for (int L = 0; L < 2; L++) far_hold[L] = 0;
    begin
      int cpl0 = model[0].completions;
      int cpl1 = model[1].completions;
      wait_cycles(800);
      if (model[0].completions - cpl0 < llr_ref_model::OT_ENTRIES || model[1].completions - cpl1 < llr_ref_model::OT_ENTRIES) fail("completions stalled after a full table");
    end
    note("full tables with traffic from both dies");
    quiesce();

    // Fill the tables again, once every entry has been freed by its completion
    for (int L = 0; L < 2; L++) begin
      traffic_on(L);
      far_hold[L] = 1;
      far_request_pct[L] = 0;
      mesh_request_pct[L] = 70;
    end
    fill_table(0, 3000);
    fill_table(1, 3000);
    for (int L = 0; L < 2; L++) far_hold[L] = 0;
    note("tables full a second time");
    quiesce();

    // Fill the receive buffer by holding off the mesh stop
    for (int L = 0; L < 2; L++) begin
      far_sending[L] = 1;
      far_gap_pct[L] = 0;
      far_request_pct[L] = 0;
      mesh_hold[L] = 1;
      beats_held_off[L] = 0;
    end
    waited = 0;
    while (!(ready_low_run[0] > 60 && ready_low_run[1] > 60)) begin
      @(posedge clk);
      waited++;
      if (waited > 1500) begin
        fail("adp_rx_ready never fell with the mesh stop held off");
        break;
      end
    end
    for (int L = 0; L < 2; L++) begin
      note($sformatf("link %0d: %0d beats taken with the mesh stop held off", L, beats_held_off[L]));
      if (beats_held_off[L] < 112) fail($sformatf("link %0d: receive buffer took only %0d beats", L, beats_held_off[L]));
    end
    for (int round = 0; round < 6; round++) begin
      for (int L = 0; L < 2; L++) mesh_hold[L] = 0;
      wait_cycles(range(10, 60));
      for (int L = 0; L < 2; L++) mesh_hold[L] = 1;
      wait_cycles(range(100, 250));
    end
    for (int L = 0; L < 2; L++) mesh_hold[L] = 0;
    quiesce();
    check_all_regs();
    for (int L = 0; L < 2; L++) require(model[L].peak_in_use == llr_ref_model::OT_ENTRIES, "full outstanding table");
  endtask

  // Check every register
  task automatic test_registers();
    logic [31:0] v;
    logic [11:0] unmapped[10] = '{12'h014, 12'h018, 12'h0FC, 12'h134, 12'h1FC, 12'h140, 12'h234, 12'h300, 12'h800, 12'hFFC};

    // Fail the first initialization of link 0, so that its registers can be read at their reset values
    reset_plan[0].push_back('{PHY_FAIL, 12});
    mesh_request_pct[0] = 0;
    rst_n = 0;
    apb_presetn = 0;
    rst_fall_time = 0;
    repeat (6) @(posedge apb_pclk);
    #2ns;
    apb_presetn = 1;
    wait_cycles(4);
    #(period_ns * 0.3 * 1ns);
    rst_n = 1;
    rst_rise_time = $realtime;
    wait_init_failure(0, 1, 400);
    wait_state(1, ST_UP, 400, "initialization");
    wait_credits(1, llr_ref_model::OT_ENTRIES, int'(reg_drain) + 300);
    traffic_off();
    wait_cycles(50);
    if (model[0].state != ST_DOWN) fail("link 0 left DOWN after its failed initialization");
    reg_read(A_IRQ_STATUS, v);
    if ((v & ~32'h0000_0001) !== 32'h0000_0400) fail($sformatf("IRQ_STATUS %h, expected 00000400 with bit 0 optional", v));
    model[1].irq_must = '0;
    reg_expect(A_STATE, 32'h0);
    reg_expect(A_LANES_LO, 32'h0);
    reg_expect(A_LANES_MID, 32'h0);
    reg_expect(A_LANES_HI, 32'h0);
    reg_expect(A_CODE, 32'h0);
    for (int c = 0; c < llr_ref_model::COUNTERS; c++) reg_expect(counter_addr(0, c), 32'h0);
    reg_expect(A_CTRL, 32'h1);
    reg_expect(A_CTRL + 12'h100, 32'h1);
    reg_expect(A_ID, ID_VALUE);
    reg_expect(A_ID | 12'h003, ID_VALUE);
    reg_expect(A_DRAIN, llr_ref_model::DRAIN_RESET);
    reg_expect(A_TIMEOUT, 32'd4096);
    reg_expect(A_IRQ_MASK, 32'h0);
    check_link_regs(1);
    reg_write(A_CTRL, 32'h0);
    reg_expect(A_CTRL, 32'h0);
    reg_write(A_CTRL, 32'h1);
    revive(0);
    wait_state(0, ST_UP, 400, "revival");
    wait_credits(0, llr_ref_model::OT_ENTRIES, 300);
    wait_cycles(50);
    note("reset values");

    // Write and read back, with unused bits. The writes of DRAIN act on the drain of link 0.
    set_drain(32'hFFFF_FFFF);
    reg_expect(A_DRAIN, 32'h0000_FFFF);
    set_drain(32'h0000_1234);
    reg_expect(A_DRAIN, 32'h0000_1234);
    set_drain(256);
    reg_write(A_TIMEOUT, 32'hFFFF_FFFF);
    reg_expect(A_TIMEOUT, 32'h000F_FFFF);
    reg_write(A_TIMEOUT, 32'd4096);
    reg_write(A_IRQ_MASK, 32'hFFFF_FFFF);
    reg_expect(A_IRQ_MASK, IRQ_BITS);
    reg_write(A_IRQ_MASK, 32'h0);
    reg_write(A_CTRL, 32'hFFFF_FFFD);
    reg_expect(A_CTRL, 32'h1);
    reg_write(A_CTRL + 12'h100, 32'h0);
    reg_expect(A_CTRL + 12'h100, 32'h0);
    reg_write(A_CTRL + 12'h100, 32'h1);
    reg_write(A_CTRL, 32'h3);
    reg_expect(A_CTRL, 32'h1);
    if (model[0].state != ST_UP) fail("revive of an up link was not ignored");
    note("read and write");

    // Write the read-only registers
    reg_write(A_ID, 32'h0);
    reg_expect(A_ID, ID_VALUE);
    reg_write(A_STATE, 32'hFFFF_FFFF);
    reg_write(A_LANES_LO, 32'hFFFF_FFFF);
    reg_write(A_CODE, 32'hF);
    check_link_regs(0);

    // Access unmapped addresses
    foreach (unmapped[i]) reg_unmapped(unmapped[i]);
    reg_expect(A_DRAIN, 32'd256);
    set_drain(llr_ref_model::DRAIN_RESET);
    reg_expect(A_TIMEOUT, 32'd4096);
    reg_expect(A_IRQ_MASK, 32'h0);
    note("unmapped addresses");

    // Check interrupt status, mask and irq
    reg_write(A_IRQ_MASK, 32'h0000_0004);
    reg_mask = 32'h4;
    wait_cycles(4);
    if (irq !== 1'b1) fail("irq low with an unmasked initialization event");
    reg_write(A_IRQ_STATUS, 32'h0000_0004);
    model[0].irq_must[2] = 0;
    wait_cycles(4);
    if (irq !== 1'b0) fail("irq high after the event was cleared");
    reg_write(A_IRQ_MASK, IRQ_BITS);
    reg_mask = IRQ_BITS;
    wait_cycles(4);
    if (irq !== 1'b1) fail("irq low with link 1 initialization event unmasked");
    reg_write(A_IRQ_STATUS, 32'h0000_0F0F);
    model[1].irq_must[2] = 0;
    model[0].irq_may = '0;
    reg_expect(A_IRQ_STATUS, 32'h0);
    bad_acks[1] = 3;
    wait_cycles(20);
    reg_expect(A_IRQ_STATUS, 32'h0000_0800);
    if (irq !== 1'b1) fail("irq low with a protocol event unmasked");
    bad_ack_stream[1] = 1;
    reg_write(A_IRQ_STATUS, 32'h0000_0800);
    reg_expect(A_IRQ_STATUS, 32'h0000_0800);
    bad_ack_stream[1] = 0;
    wait_cycles(4);
    reg_write(A_IRQ_STATUS, 32'h0000_0800);
    reg_expect(A_IRQ_STATUS, 32'h0);
    model[1].irq_must[3] = 0;
    reg_write(A_IRQ_MASK, 32'h0);
    reg_mask = 0;
    note("interrupt status and mask");

    // Clear a counter, then saturate two
    reg_read(counter_addr(1, llr_ref_model::C_PROTOCOL), v);
    if (v == 0) fail("protocol counter did not count");
    reg_write(counter_addr(1, llr_ref_model::C_PROTOCOL), 32'hDEAD);
    model[1].counter_cleared(llr_ref_model::C_PROTOCOL);
    reg_expect(counter_addr(1, llr_ref_model::C_PROTOCOL), 32'h0);
    report_error(0, random_lanes(3, 0, 31) | random_lanes(3, 36, 67));
    if (model[0].state != ST_DOWN) fail("failures in both halves left the link up");
    wait_cycles(20);
    quiesce();
    check_all_regs();
    error_code[0] = 4'hA;
    error_lanes[0] = model[0].failed;
    error_stream[0] = 1;
    bad_ack_stream[1] = 1;
    wait_cycles(65600);
    reg_expect(counter_addr(0, llr_ref_model::C_ERROR), 32'd65535);
    reg_expect(counter_addr(1, llr_ref_model::C_PROTOCOL), 32'd65535);
    reg_write(counter_addr(0, llr_ref_model::C_ERROR), 32'h0);
    reg_read(counter_addr(0, llr_ref_model::C_ERROR), v);
    if (v == 0 || v > 400) fail($sformatf("error counter reads %0d soon after being cleared", v));
    error_stream[0] = 0;
    bad_ack_stream[1] = 0;
    wait_cycles(4);
    for (int L = 0; L < 2; L++) begin
      for (int c = 0; c < llr_ref_model::COUNTERS; c++) begin
        reg_write(counter_addr(L, c), 32'h1);
        model[L].counter_cleared(c);
      end
    end
    note("counters saturate and clear");
    revive(0);
    wait_state(0, ST_UP, 400, "revival");
    traffic_on(0);
    traffic_on(1);
    wait_cycles(400);
    quiesce();
    check_all_regs();
  endtask

  // Count refused acknowledges, retries and framing errors that meet in the same cycles
  task automatic test_protocol_count();
    int down_acks;
    for (int L = 0; L < 2; L++) begin
      mesh_request_pct[L] = 0;
      far_request_pct[L] = 0;
      far_gap_pct[L] = 0;
    end
    power_on();
    wait_cycles(200);

    // Run every pattern on both links, with plain flits in both directions
    for (int p = 0; p < BURST_PATTERNS; p++) begin
      fork
        protocol_burst(0, p, 300);
        protocol_burst(1, p, 300);
      join
      for (int L = 0; L < 2; L++) check_protocol(L, burst_names[p]);
      wait_cycles(range(20, 60));
    end

    // Break the framing with stray beats only, the far die sending nothing else
    for (int L = 0; L < 2; L++) far_sending[L] = 0;
    wait_cycles(40);
    fork
      protocol_burst(0, 0, 300);
      protocol_burst(1, 0, 300);
    join
    for (int L = 0; L < 2; L++) check_protocol(L, "all three in every cycle, with stray beats only");
    for (int L = 0; L < 2; L++) far_sending[L] = 1;
    for (int L = 0; L < 2; L++)
      note($sformatf("link %0d: %0d edges with three protocol events, %0d with two, %0d stray beats, %0d flits started again",
                     L, protocol_triples[L], protocol_pairs[L], strays_taken[L], restarts_taken[L]));

    // Clear the counter in the middle of a burst
    fork
      protocol_burst(0, 0, 600);
      protocol_burst(1, 0, 600);
      begin
        wait_cycles(150);
        for (int L = 0; L < 2; L++) clear_counter_live(L, llr_ref_model::C_PROTOCOL);
      end
    join
    for (int L = 0; L < 2; L++) check_protocol(L, "a clear during a burst of all three");

    // Lose link 0 with flits unacknowledged, then acknowledge and retry while it is down, where
    // only the acknowledges count
    ack_mode[0] = 0;
    wait_cycles(200);
    report_error(0, random_lanes(3, 0, 31) | random_lanes(3, 36, 67));
    if (model[0].state != ST_DOWN) fail("failures in both halves left the link up");
    note($sformatf("link 0 lost with %0d flits unacknowledged", model[0].far_expected - model[0].oldest));
    ack_mode[0] = 1;
    wait_cycles(100);
    protocol_burst(0, 1, 200);
    down_acks = model[0].count_lo[llr_ref_model::C_PROTOCOL];
    check_protocol(0, "acknowledges and retries on a down link");
    revive(0);
    wait_state(0, ST_UP, 400, "revival");
    wait_cycles(200);
    quiesce();
    check_all_regs();
    for (int L = 0; L < 2; L++) begin
      require(protocol_triples[L] >= 1200, "acknowledge, retry and framing error refused at one edge");
      require(protocol_pairs[L] >= 1000, "two protocol events at one edge");
      require(strays_taken[L] >= 250 && restarts_taken[L] >= 250, "stray beats and flits started again in bursts");
    end
    require(down_acks == 200, "acknowledges counted on a down link");
  endtask

  // Mix traffic and events at random
  task automatic test_random();
    int phases = 8;
    bit revived = 0;
    power_on();
    for (int phase = 0; phase < phases; phase++) begin

      // Draw the traffic of the phase
      for (int L = 0; L < 2; L++) begin
        mesh_sending[L] = 1;
        far_sending[L] = 1;
        mesh_gap_pct[L] = range(0, 40);
        far_gap_pct[L] = range(0, 40);
        mesh_request_pct[L] = range(0, 80);
        adapter_ready_pct[L] = range(50, 100);
        mesh_ready_pct[L] = range(40, 100);
        far_request_pct[L] = range(0, 40);
        far_hold[L] = chance(15);
        ack_mode[L] = chance(80) ? 1 : 2;
        ack_every[L] = range(4, 40);
        far_duplicate_pct[L] = chance(50) ? range(1, 10) : 0;
        far_skip_pct[L] = chance(50) ? range(1, 10) : 0;
        far_stale_pct[L] = chance(30) ? range(1, 5) : 0;
        retry_per_mille[L] = chance(50) ? range(1, 8) : 0;
        bad_acks[L] = chance(30) ? range(1, 4) : 0;
        bad_retries[L] = chance(30) ? range(1, 4) : 0;
      end
      note($sformatf("phase %0d", phase));
      wait_cycles(range(200, 400));

      // Add one event: a repair, a degrade, a retry, or a lost link revived once
      case (rnd(5))
        0: retrain(rnd(2), random_lanes(range(1, 4), 0, 67), range(0, 3), "random repair");
        1: retrain(rnd(2), chance(50) ? random_lanes(range(5, 8), 32, 67) : random_lanes(range(5, 8), 0, 35),
                   range(0, 3), "random degrade");
        2: inject_retry(rnd(2), range(0, 3), range(0, 2), chance(50));
        3: if (!revived) begin
          int L = rnd(2);
          inject_error(L, random_lanes(3, 0, 31) | random_lanes(3, 36, 67), range(0, 3));
          wait_cycles(range(100, 300));
          revive(L);
          wait_state(L, ST_UP, 400, "random revival");
          revived = 1;
        end
        default: wait_cycles(100);
      endcase
    end
    quiesce();
    check_all_regs();
    for (int L = 0; L < 2; L++) require(model[L].flits_new >= 200 && model[L].flits_forwarded >= 200, "random traffic");
  endtask

  // Return the credits when the first initialization fails or times out
  task automatic test_credit_init_fail();
    int poisoned_before;
    reset_plan[0].push_back('{PHY_FAIL, 12});
    reset_plan[1].push_back('{PHY_SILENT, 0});
    for (int L = 0; L < 2; L++) mesh_request_pct[L] = 50;
    reset_all();
    wait_init_failure(0, 1, 400);
    note("link 0 down after its first initialization failed");
    wait_credits(0, llr_ref_model::OT_ENTRIES, 200);
    note($sformatf("link 0 holds %0d credits after the failed initialization", model[0].credits));

    // Send requests on the down link, each to be poisoned at once
    wait_cycles(400);
    require(model[0].fresh_poisoned >= 10, "requests poisoned after a failed first initialization");
    note($sformatf("link 0: %0d requests poisoned on the down link", model[0].fresh_poisoned));

    // Revive link 0, whose first successful initialization drains and returns no credits
    poisoned_before = model[0].fresh_poisoned;
    revive(0);
    wait_state(0, ST_UP, 400, "revival after a failed first initialization");
    wait_cycles(400);
    check_draining(0, 1);
    require(model[0].fresh_poisoned - poisoned_before >= 10, "requests poisoned during the drain");
    note($sformatf("link 0: %0d requests poisoned during the drain", model[0].fresh_poisoned - poisoned_before));

    // Let the first initialization of link 1 time out, then revive it
    wait_init_failure(1, 1, 4096 + 400);
    note("link 1 down after its first initialization timed out");
    wait_credits(1, llr_ref_model::OT_ENTRIES, 200);
    revive(1);
    wait_state(1, ST_UP, 400, "revival after a timed-out first initialization");
    wait_cycles(400);
    check_draining(1, 1);

    // Run traffic once both drains are over
    wait_cycles(int'(reg_drain));
    for (int L = 0; L < 2; L++) check_draining(L, 0);
    for (int L = 0; L < 2; L++) mesh_request_pct[L] = 30;
    wait_cycles(600);
    quiesce();
    check_all_regs();
    for (int L = 0; L < 2; L++) require(model[L].completions >= 20, "completions after a failed first initialization");
  endtask

  // Acknowledge flits while the replay after a retrain starts
  task automatic test_replay_late_ack();
    power_on();
    for (int delay = 1; delay <= 12; delay++) begin
      for (int L = 0; L < 2; L++) ack_mode[L] = 0;
      wait_cycles(50);
      for (int L = 0; L < 2; L++) late_ack_delay[L] = delay;
      fork
        retrain(0, '0, delay % 4, $sformatf("acknowledge %0d cycles after the PHY", delay));
        retrain(1, random_lanes(1, 0, 67), (delay + 1) % 4, $sformatf("acknowledge %0d cycles after the PHY", delay));
      join
      for (int L = 0; L < 2; L++) ack_mode[L] = 1;
      wait_cycles(60);
    end
    note($sformatf("acknowledges at every cycle of the replay start, replays from an acknowledged flit: %0d and %0d",
                   model[0].replays_from_acknowledged, model[1].replays_from_acknowledged));
    quiesce();
    check_all_regs();
    for (int L = 0; L < 2; L++) require(late_acks[L] >= 10, "acknowledges as the replay starts");
  endtask

  // Keep a far die flit that a retrain or a link loss cuts
  task automatic test_rx_partial_loss();
    power_on();

    // Retrain after each beat of a flit
    for (int beats = 1; beats < 4; beats++) begin
      fork
        rx_cut(0, beats, '0);
        rx_cut(1, beats, random_lanes(6, 36, 67));
      join
      for (int L = 0; L < 2; L++) wait_state(L, ST_UP, 200, "retrain with a flit partly received");
      wait_watch(600);
      for (int L = 0; L < 2; L++)
        if (!watch_seen[L]) fail($sformatf("link %0d: flit cut after %0d beats by a retrain never reached the mesh stop", L, beats));
    end
    note("flits cut by retrains delivered");

    // Lose link 0 with a flit partly received, and only other flits on the way
    for (int L = 0; L < 2; L++) begin
      far_request_pct[L] = 0;
      far_hold[L] = 1;
    end
    wait_cycles(150);
    rx_cut(0, 2, random_lanes(3, 0, 31) | random_lanes(3, 36, 67));
    wait_watch(600);
    if (!watch_seen[0]) fail("link 0: flit cut after 2 beats by a link loss never reached the mesh stop");
    else note("flit cut by a link loss delivered");

    // Lose link 1 with a flit partly received, and hold its last beat until the initialization discards it
    far_pause[1] = 1;
    rx_cut(1, 3, random_lanes(3, 0, 31) | random_lanes(3, 36, 67));
    wait_cycles(100);
    if (watch_seen[1]) fail("link 1: flit delivered without its last beat");
    revive(1);
    wait_state(1, ST_UP, 400, "initialization with a flit partly received");
    far_pause[1] = 0;
    note("partial flit discarded by the initialization");
    revive(0);
    wait_state(0, ST_UP, 400, "revival");
    traffic_on(0);
    traffic_on(1);
    wait_cycles(400);
    quiesce();
    check_all_regs();
  endtask

  // Count framing errors of the adapter on receive
  task automatic test_rx_framing();
    int waited;
    power_on();

    // Start a new flit after each beat of one
    for (int beats = 1; beats < 4; beats++) begin
      int target[2];
      for (int L = 0; L < 2; L++) begin
        target[L] = restarts_taken[L] + 3;
        frame_restart_beats[L] = beats;
        frame_restarts[L] = 3;
      end
      waited = 0;
      while ((restarts_taken[0] < target[0] || restarts_taken[1] < target[1]) && waited < 3000) begin
        @(posedge clk);
        waited++;
      end
      for (int L = 0; L < 2; L++)
        require(restarts_taken[L] >= target[L], $sformatf("flits started again after %0d beats", beats));
      wait_cycles(50);
    end
    note("flits started again in the middle");

    // Send beats without adp_rx_first between flits
    for (int L = 0; L < 2; L++) stray_beats[L] = 6;
    waited = 0;
    while ((strays_taken[0] < 6 || strays_taken[1] < 6) && waited < 3000) begin
      @(posedge clk);
      waited++;
    end
    for (int L = 0; L < 2; L++) require(strays_taken[L] == 6, "beats without adp_rx_first between flits");
    note("beats between flits dropped");
    wait_cycles(200);
    quiesce();
    check_all_regs();
  endtask

  // Finish a held flit on a lost link, with the next flit offered at once
  task automatic test_rx_down_finish();
    power_on();
    for (int L = 0; L < 2; L++) begin
      far_request_pct[L] = 0;
      far_hold[L] = 1;
    end
    wait_cycles(150);

    // Vary the gap from 20 to 70 cycles, and once on each link offer nothing after the flit
    for (int round = 0; round < 6; round++) begin
      fork
        rx_down_finish(0, 20 + 10 * round, round != 2);
        rx_down_finish(1, 70 - 10 * round, round != 3);
      join
      wait_cycles(range(40, 80));
    end
    traffic_on(0);
    traffic_on(1);
    wait_cycles(300);
    quiesce();
    check_all_regs();
    for (int L = 0; L < 2; L++) begin
      note($sformatf("link %0d: adp_rx_ready judged at %0d edges of a link not up, high at %0d of them for a started flit",
                     L, rx_down_judged[L], rx_down_finishing[L]));
      require(rx_tail_samples[L] >= 180 && rx_tail_offers[L] >= 150, "flits finished on a down link");
      require(rx_down_finishing[L] >= 12, "adp_rx_ready for a started flit on a down link");
    end
  endtask

  // Answer the first initialization after a core reset in its first cycle, which the unit must ignore
  task automatic test_phy_done_init();
    for (int L = 0; L < 2; L++) begin
      reset_plan[L].push_back('{PHY_OK, 200});
      phy_first_armed[L] = 1;
    end
    fork
      power_on();
      begin
        logic [31:0] v;
        bit error;
        for (int waited = 0; waited < 200 && (first_dones_seen[0] == 0 || first_dones_seen[1] == 0); waited++) @(posedge clk);

        // Wait out the accesses that may still be refused after the reset
        wait_cycles(50);
        for (int L = 0; L < 2; L++) begin
          apb_try(0, A_STATE + 12'(256 * L), '0, v, error);
          if (error || (!phy_busy[L] && first_dones_taken[L] == 0))
            fail($sformatf("check not exercised: link %0d: STATE not read during the first initialization", L));
          else if (v[2:0] != 3'(ST_INIT))
            fail($sformatf("link %0d: STATE code %0d while the first initialization waits, expected %0d", L, v[2:0], ST_INIT));
        end
      end
    join
    for (int L = 0; L < 2; L++) begin
      require(first_dones_seen[L] == 1, "done pulse in the first cycle of the first initialization");
      if (first_dones_taken[L] == 0) require(first_done_held[L] >= 190, "first initialization held after a done pulse in its first cycle");
      note($sformatf("link %0d: first initialization seen high at %0d edges after a done pulse in its first cycle", L, first_done_held[L]));
    end
    wait_cycles(300);
    quiesce();
    check_all_regs();
  endtask

  // Answer retrains and revivals in their first cycle, then let the PHY answer well, badly or never
  task automatic test_phy_done_retrain();
    power_on();
    reg_write(A_TIMEOUT, 32'd300);
    reg_timeout = 300;
    wait_cycles(100);
    fork
      begin
        phy_first(0, 2, PHY_OK, 200, random_lanes(1, 0, 67));
        phy_first(0, 3, PHY_OK, 200, random_lanes(6, 36, 67));
        phy_first(0, 1, PHY_OK, 200);
        phy_first(0, 2, PHY_FAIL, 200, random_lanes(2, 0, 67));
        phy_first(0, 1, PHY_FAIL, 200);
        phy_first(0, 1, PHY_OK, 200);
        phy_first(0, 3, PHY_SILENT, 0, random_lanes(5, 0, 31));
        phy_first(0, 1, PHY_OK, 200);
      end
      begin
        phy_first(1, 3, PHY_OK, 200, random_lanes(5, 0, 31));
        phy_first(1, 2, PHY_OK, 200, random_lanes(3, 0, 67));
        phy_first(1, 2, PHY_SILENT, 0, random_lanes(1, 0, 67));
        phy_first(1, 1, PHY_FAIL, 200);
        phy_first(1, 1, PHY_OK, 200);
        phy_first(1, 3, PHY_FAIL, 200, random_lanes(7, 36, 67));
        phy_first(1, 1, PHY_OK, 200);
        phy_first(1, 1, PHY_OK, 200);
      end
    join
    reg_write(A_TIMEOUT, 32'd4096);
    reg_timeout = 4096;
    traffic_on(0);
    traffic_on(1);
    wait_cycles(400);
    quiesce();
    check_all_regs();
    for (int L = 0; L < 2; L++) require(first_dones_seen[L] == 8 && timeouts[L] == 1, "done pulses in the first cycle of every kind of request");
  endtask

  // Answer initializations that the far end asks for, in every link state
  task automatic test_far_init();
    int ids[$];
    int stranded = 0;
    logic [31:0] v;
    power_on();

    // Ask while up, with the outstanding table of link 0 full
    far_hold[0] = 1;
    mesh_request_pct[0] = 60;
    fill_table(0, 3000);
    foreach (model[0].requests[id]) if (model[0].requests[id].state == llr_ref_model::RQ_SENT) ids.push_back(id);
    note($sformatf("link 0: %0d requests outstanding on the far die", ids.size()));
    far_hold[0] = 0;
    far_init(0);
    wait_state(0, ST_UP, 3000, "initialization asked for by the far end");
    foreach (ids[i]) if (model[0].requests.exists(ids[i])) stranded++;
    if (stranded > 0) fail($sformatf("link 0: %0d of %0d requests sent before the far end initialized were never answered", stranded, ids.size()));
    else note($sformatf("link 0: all %0d requests poisoned before the initialization", ids.size()));
    mesh_request_pct[0] = 30;
    wait_cycles(300);

    // Ask together with an error report, which is only counted
    far_init(1, 1);
    wait_state(1, ST_UP, 3000, "initialization with an error report in the same cycle");
    wait_cycles(300);

    // Ask during a retrain, answered well on link 0 and badly on link 1
    phy_plan[0].push_back('{PHY_OK, 60});
    phy_plan[1].push_back('{PHY_FAIL, 60});
    fork
      inject_error(0, random_lanes(1, 0, 67), 1);
      inject_error(1, random_lanes(6, 36, 67), 2);
    join
    wait_cycles(10);
    fork
      far_init(0);
      far_init(1);
    join
    for (int L = 0; L < 2; L++) wait_state(L, ST_UP, 3000, "initialization held through a retrain");
    wait_cycles(300);

    // Ask while down, during the walk of a full table
    far_hold[0] = 1;
    mesh_request_pct[0] = 60;
    fill_table(0, 3000);
    far_hold[0] = 0;
    mesh_request_pct[0] = 30;
    inject_error(0, random_lanes(3, 0, 31) | random_lanes(3, 36, 67), 1);
    far_init(0);
    wait_state(0, ST_UP, 3000, "initialization of a down link");
    wait_cycles(300);

    // Ask while initializing, which is ignored
    inject_error(1, random_lanes(3, 0, 31) | random_lanes(3, 36, 67), 1);
    phy_plan[1].push_back('{PHY_OK, 80});
    revive(1);
    far_init(1);
    if (far_init_state[1] != ST_INIT) fail("check not exercised: far end request while initializing");
    wait_state(1, ST_UP, 400, "initialization with a far end request during it");
    wait_cycles(300);

    // Revive and ask at about the same time, for a single initialization. The write reaches the
    // core at an unknown point of the APB access, so the far end request sweeps across it.
    for (int delay = 10; delay <= 30; delay++) begin
      inject_error(0, random_lanes(3, 0, 31) | random_lanes(3, 36, 67), 1);
      wait_cycles(300);
      reg_read(A_STATE, v);
      if (v[2:0] != 3'd0 || v[5]) fail($sformatf("link 0: STATE %h, expected down with the walk finished", v));
      expect_phy(0, 1, 0, cycle, cycle + 400);
      fork
        reg_write(A_CTRL, {30'b0, 1'b1, reg_enable[0]});
        begin
          wait_cycles(delay);
          far_init(0);
        end
      join
      wait_state(0, ST_UP, 400, "revive and far end request together");
      wait_cycles(100);
    end
    traffic_on(0);
    traffic_on(1);
    wait_cycles(400);
    quiesce();
    check_all_regs();
    require(model[0].walk_poisoned >= llr_ref_model::OT_ENTRIES, "table walk after a far end request");
    require(far_inits_fired[0] >= 24 && far_inits_fired[1] >= 3, "far end requests");
  endtask

  // Drop completions that the far die sends for requests a core reset forgot
  task automatic test_drain();
    logic [11:0] stale[2][$];
    int poisoned_before;
    power_on();
    for (int L = 0; L < 2; L++) begin
      far_hold[L] = 1;
      mesh_request_pct[L] = 60;
    end
    fill_table(0, 3000);
    fill_table(1, 3000);
    for (int L = 0; L < 2; L++)
      foreach (far_answers[L][i]) if (stale[L].size() < 16) stale[L].push_back(far_answers[L][i].header[15:4]);
    note("both tables full, the far die holds the answers");

    // Reset the core, and let the first initialization take 300 cycles
    for (int L = 0; L < 2; L++) reset_plan[L].push_back('{PHY_OK, 300});
    core_reset_pulse(12);
    for (int L = 0; L < 2; L++) wait_state(L, ST_UP, 800, "initialization after core reset");
    note("both links up after the core reset");
    for (int L = 0; L < 2; L++) check_draining(L, 1);

    // Send the forgotten answers 150 cycles after the link is up
    for (int L = 0; L < 2; L++) begin
      far_late[L] = stale[L];
      late_to_send[L] = stale[L].size();
      late_from[L] = cycle + 150;
    end
    begin
      int waited = 0;
      while ((late_to_send[0] > 0 || late_to_send[1] > 0) && waited < 2000) begin
        @(posedge clk);
        waited++;
      end
    end
    wait_cycles(200);
    note($sformatf("stale answers sent: %0d and %0d, forwarded: %0d and %0d", late_sent[0], late_sent[1], stale_forwarded[0], stale_forwarded[1]));

    // Shorten the drain with a write, which acts at once
    set_drain(1500);
    for (int L = 0; L < 2; L++) wait_credits(L, llr_ref_model::OT_ENTRIES, 1500);
    for (int L = 0; L < 2; L++) check_draining(L, 0);
    note("drain ended by a DRAIN write");
    for (int L = 0; L < 2; L++) far_hold[L] = 0;
    quiesce();
    check_all_regs();
    for (int L = 0; L < 2; L++) require(late_sent[L] >= 16 && model[L].stale_flits >= 16, "stale answers after a core reset");

    // Reset again and lose link 0 during its drain, which ends it until the next initialization
    traffic_on(0);
    traffic_on(1);
    core_reset_pulse(12);
    for (int L = 0; L < 2; L++) wait_state(L, ST_UP, 400, "initialization after core reset");
    wait_cycles(200);
    check_draining(0, 1);
    inject_error(0, random_lanes(3, 0, 31) | random_lanes(3, 36, 67), 1);
    wait_credits(0, llr_ref_model::OT_ENTRIES, 300);
    note("link 0 lost during the drain, credits returned");
    mesh_request_pct[0] = 50;
    wait_cycles(300);
    revive(0);
    wait_state(0, ST_UP, 400, "revival during the drain of link 1");
    wait_cycles(300);
    check_draining(0, 1);
    poisoned_before = model[0].fresh_poisoned;
    wait_cycles(500);
    require(model[0].fresh_poisoned - poisoned_before >= 10, "requests poisoned during a repeated drain");
    wait_cycles(int'(reg_drain));
    for (int L = 0; L < 2; L++) check_draining(L, 0);
    wait_cycles(300);
    quiesce();
    check_all_regs();
  endtask

  // Main

  // Run the test named by +test=
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    init_bench();
    note($sformatf("start, seed %0d, clock period %0.6f ns", seed, period_ns));
    case (test_name)
      "workload":   test_workload();
      "replay": begin
        start_part("retries and replays");
        test_replay();
        start_part("acknowledges while the replay after a retrain starts");
        test_replay_late_ack();
      end
      "repair": begin
        start_part("retrains around failed lanes");
        test_repair();
        start_part("done pulses in the first cycle of the first initialization");
        test_phy_done_init();
        start_part("done pulses in the first cycle of retrains and revivals");
        test_phy_done_retrain();
      end
      "poison":     test_poison();
      "core_reset": test_core_reset();
      "apb_reset":  test_apb_reset();
      "full":       test_full();
      "registers": begin
        start_part("registers");
        test_registers();
        start_part("coincident protocol events");
        test_protocol_count();
      end
      "random":     test_random();
      "drain_credits": begin
        start_part("credits after a failed first initialization");
        test_credit_init_fail();
        start_part("drain after the first initialization");
        test_drain();
      end
      "rx_partial_flits": begin
        start_part("flits cut by a retrain or a link loss");
        test_rx_partial_loss();
        start_part("flits that break the framing");
        test_rx_framing();
        start_part("held flits finished on a lost link");
        test_rx_down_finish();
      end
      "far_init":   test_far_init();

      // Parts of the tests above, to run one alone
      "retries":          test_replay();
      "replay_late_ack":  test_replay_late_ack();
      "credit_init_fail": test_credit_init_fail();
      "drain":            test_drain();
      "rx_partial_loss":  test_rx_partial_loss();
      "rx_framing":       test_rx_framing();
      "protocol_count":   test_protocol_count();
      "retrains":         test_repair();
      "rx_down_finish":   test_rx_down_finish();
      "phy_done_init":    test_phy_done_init();
      "phy_done_retrain": test_phy_done_retrain();
      default:      fail($sformatf("unknown test %s", test_name));
    endcase
    finish_test();
  end

  // Stop a run that hangs, with room for the long counter run
  initial begin
    string name;
    name = "workload";
    void'($value$plusargs("test=%s", name));
    if (name == "registers") #200us;
    else #100us;
    fail("watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
