// Link-loss and replay unit

module d2d_llr #(
  parameter int OT_ENTRIES = 48
) (
  input  logic         clk,
  input  logic         rst_n,

  // Mesh stop, link 0
  input  logic         mesh0_tx_valid,
  output logic         mesh0_tx_ready,
  input  logic [511:0] mesh0_tx_data,
  output logic         mesh0_tx_credit,
  output logic         mesh0_rx_valid,
  input  logic         mesh0_rx_ready,
  output logic [511:0] mesh0_rx_data,
  output logic         mesh0_rx_poison,

  // Mesh stop, link 1
  input  logic         mesh1_tx_valid,
  output logic         mesh1_tx_ready,
  input  logic [511:0] mesh1_tx_data,
  output logic         mesh1_tx_credit,
  output logic         mesh1_rx_valid,
  input  logic         mesh1_rx_ready,
  output logic [511:0] mesh1_rx_data,
  output logic         mesh1_rx_poison,

  // Adapter, link 0
  output logic         adp0_tx_valid,
  input  logic         adp0_tx_ready,
  output logic [543:0] adp0_tx_lanes,
  output logic         adp0_tx_first,
  output logic         adp0_tx_replay,
  output logic [7:0]   adp0_tx_seq,
  input  logic         adp0_rx_valid,
  output logic         adp0_rx_ready,
  input  logic [511:0] adp0_rx_data,
  input  logic [7:0]   adp0_rx_seq,
  input  logic         adp0_rx_first,
  input  logic         adp0_ack_valid,
  input  logic [7:0]   adp0_ack_seq,
  input  logic         adp0_retry_valid,
  input  logic [7:0]   adp0_retry_seq,
  input  logic         adp0_err_valid,
  input  logic [3:0]   adp0_err_code,
  input  logic [67:0]  adp0_err_lanes,
  output logic         adp0_phy_req,
  output logic [1:0]   adp0_phy_kind,
  output logic         adp0_phy_half,
  input  logic         adp0_phy_done,
  input  logic         adp0_phy_ok,
  input  logic         adp0_phy_far_init,

  // Adapter, link 1
  output logic         adp1_tx_valid,
  input  logic         adp1_tx_ready,
  output logic [543:0] adp1_tx_lanes,
  output logic         adp1_tx_first,
  output logic         adp1_tx_replay,
  output logic [7:0]   adp1_tx_seq,
  input  logic         adp1_rx_valid,
  output logic         adp1_rx_ready,
  input  logic [511:0] adp1_rx_data,
  input  logic [7:0]   adp1_rx_seq,
  input  logic         adp1_rx_first,
  input  logic         adp1_ack_valid,
  input  logic [7:0]   adp1_ack_seq,
  input  logic         adp1_retry_valid,
  input  logic [7:0]   adp1_retry_seq,
  input  logic         adp1_err_valid,
  input  logic [3:0]   adp1_err_code,
  input  logic [67:0]  adp1_err_lanes,
  output logic         adp1_phy_req,
  output logic [1:0]   adp1_phy_kind,
  output logic         adp1_phy_half,
  input  logic         adp1_phy_done,
  input  logic         adp1_phy_ok,
  input  logic         adp1_phy_far_init,

  // Registers
  input  logic         apb_pclk,
  input  logic         apb_presetn,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  output logic         irq,

  // Test
  input  logic         test_mode,
  input  logic         scan_en,
  // Scan inputs reach the flops only once the chains are stitched
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  // Core reset
  logic core_reset_n;
  logic rst_shared;
  logic rst_link0;
  logic rst_link1;

  llr_reset_sync u_core_reset (
    .clk           (clk),
    .async_reset_n (rst_n),
    .test_mode     (test_mode),
    .sync_reset_n  (core_reset_n)
  );

  // Register one reset copy for each region, so that a ready output and the logic behind it enter reset together.
  always_ff @(posedge clk) begin
    rst_shared <= !core_reset_n;
    rst_link0 <= !core_reset_n;
    rst_link1 <= !core_reset_n;
  end

  // APB reset
  logic apb_reset_n;
  logic rst_apb;
  logic core_active;

  llr_reset_sync u_apb_reset (
    .clk           (apb_pclk),
    .async_reset_n (apb_presetn),
    .test_mode     (test_mode),
    .sync_reset_n  (apb_reset_n)
  );

  always_ff @(posedge apb_pclk) begin
    rst_apb <= !apb_reset_n;
  end

  // Core reset as seen by the APB front end
  llr_reset_sync u_core_active (
    .clk           (apb_pclk),
    .async_reset_n (rst_n),
    .test_mode     (test_mode),
    .sync_reset_n  (core_active)
  );

  // Register access
  logic        host_request;
  logic [11:2] host_address;
  logic        host_write;
  logic [19:0] host_write_data;
  logic        host_acknowledge;
  logic [31:0] host_read_data;
  logic        host_error;

  llr_apb_front u_apb (
    .apb_pclk         (apb_pclk),
    .rst              (rst_apb),
    .core_active      (core_active),
    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_paddr        (apb_paddr),
    .apb_pwdata       (apb_pwdata),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr),
    .host_request     (host_request),
    .host_address     (host_address),
    .host_write       (host_write),
    .host_write_data  (host_write_data),
    .host_acknowledge (host_acknowledge),
    .host_read_data   (host_read_data),
    .host_error       (host_error)
  );

  // Loss handler and link control
  logic [1:0][2:0]  link_state;
  logic [1:0][3:0]  error_code;
  logic [1:0]       ev_error;
  logic [1:0]       ev_retrain;
  logic [1:0]       ev_down;
  logic [1:0]       ev_retrain_ok;
  logic [1:0]       ev_init_ok;
  logic [15:0]      drain_cycles;
  logic [19:0]      retrain_timeout;
  logic [1:0]       link_enable;
  logic [1:0]       link_revive;
  logic [1:0]       link_up;
  logic [1:0]       link_down;
  logic [1:0]       link_stop;
  logic [1:0]       link_replay;
  logic [1:0]       link_init;
  logic [1:0]       link_draining;
  logic [1:0]       link_settled;
  logic [1:0]       link_initializing;
  logic [1:0]       credit_start;
  logic [1:0]       steer_half;
  logic [1:0]       steer_upper;
  logic [1:0][67:0] steer_failed;

  // Link status and events
  logic [1:0][7:0]  tx_next_seq;
  logic [1:0][7:0]  tx_oldest_seq;
  logic [1:0][7:0]  rx_expected_seq;
  logic [1:0]       ot_walk_busy;
  logic [1:0]       ev_retry;
  logic [1:0][1:0]  ev_protocol;
  logic [1:0]       ev_drop;
  logic [1:0]       ev_stale;
  logic [1:0]       ev_poison;

  llr_loss_handler u_loss (
    .clk              (clk),
    .rst              (rst_shared),
    .scan_en          (scan_en),
    .adp_err_valid    ({adp1_err_valid, adp0_err_valid}),
    .adp_err_code     ({adp1_err_code, adp0_err_code}),
    .adp_err_lanes    ({adp1_err_lanes, adp0_err_lanes}),
    .adp_phy_req      ({adp1_phy_req, adp0_phy_req}),
    .adp_phy_kind     ({adp1_phy_kind, adp0_phy_kind}),
    .adp_phy_half     ({adp1_phy_half, adp0_phy_half}),
    .adp_phy_done     ({adp1_phy_done, adp0_phy_done}),
    .adp_phy_ok       ({adp1_phy_ok, adp0_phy_ok}),
    .adp_phy_far_init ({adp1_phy_far_init, adp0_phy_far_init}),
    .drain_cycles     (drain_cycles),
    .retrain_timeout  (retrain_timeout),
    .link_enable      (link_enable),
    .link_revive      (link_revive),
    .link_state       (link_state),
    .error_code       (error_code),
    .ev_error         (ev_error),
    .ev_retrain       (ev_retrain),
    .ev_down          (ev_down),
    .ev_retrain_ok    (ev_retrain_ok),
    .ev_init_ok       (ev_init_ok),
    .ot_walk_busy     (ot_walk_busy),
    .link_up          (link_up),
    .link_down        (link_down),
    .link_stop        (link_stop),
    .link_replay      (link_replay),
    .link_init        (link_init),
    .link_draining    (link_draining),
    .link_settled     (link_settled),
    .link_initializing (link_initializing),
    .credit_start     (credit_start),
    .steer_half       (steer_half),
    .steer_upper      (steer_upper),
    .steer_failed     (steer_failed)
  );

  llr_regs #(
    .OT_ENTRIES (OT_ENTRIES)
  ) u_regs (
    .clk              (clk),
    .rst              (rst_shared),
    .host_request     (host_request),
    .host_address     (host_address),
    .host_write       (host_write),
    .host_write_data  (host_write_data),
    .host_acknowledge (host_acknowledge),
    .host_read_data   (host_read_data),
    .host_error       (host_error),
    .link_state       (link_state),
    .steer_half       (steer_half),
    .steer_upper      (steer_upper),
    .steer_failed     (steer_failed),
    .error_code       (error_code),
    .ev_error         (ev_error),
    .ev_retrain       (ev_retrain),
    .ev_down          (ev_down),
    .ev_retrain_ok    (ev_retrain_ok),
    .ev_init_ok       (ev_init_ok),
    .drain_cycles     (drain_cycles),
    .retrain_timeout  (retrain_timeout),
    .link_enable      (link_enable),
    .link_revive      (link_revive),
    .ev_retry         (ev_retry),
    .ev_protocol      (ev_protocol),
    .ev_drop          (ev_drop),
    .ev_stale         (ev_stale),
    .ev_poison        (ev_poison),
    .tx_next_seq      (tx_next_seq),
    .tx_oldest_seq    (tx_oldest_seq),
    .rx_expected_seq  (rx_expected_seq),
    .ot_walk_busy     (ot_walk_busy),
    .link_draining    (link_draining),
    .irq              (irq)
  );

  // Link 0
  llr_link #(
    .OT_ENTRIES (OT_ENTRIES)
  ) u_link0 (
    .clk             (clk),
    .rst             (rst_link0),
    .scan_en         (scan_en),
    .link_up         (link_up[0]),
    .link_down       (link_down[0]),
    .link_stop       (link_stop[0]),
    .link_replay     (link_replay[0]),
    .link_init       (link_init[0]),
    .link_draining   (link_draining[0]),
    .link_settled    (link_settled[0]),
    .link_initializing (link_initializing[0]),
    .credit_start    (credit_start[0]),
    .steer_half      (steer_half[0]),
    .steer_upper     (steer_upper[0]),
    .steer_failed    (steer_failed[0]),
    .mesh_tx_valid   (mesh0_tx_valid),
    .mesh_tx_ready   (mesh0_tx_ready),
    .mesh_tx_data    (mesh0_tx_data),
    .mesh_tx_credit  (mesh0_tx_credit),
    .mesh_rx_valid   (mesh0_rx_valid),
    .mesh_rx_ready   (mesh0_rx_ready),
    .mesh_rx_data    (mesh0_rx_data),
    .mesh_rx_poison  (mesh0_rx_poison),
    .adp_tx_valid    (adp0_tx_valid),
    .adp_tx_ready    (adp0_tx_ready),
    .adp_tx_lanes    (adp0_tx_lanes),
    .adp_tx_first    (adp0_tx_first),
    .adp_tx_replay   (adp0_tx_replay),
    .adp_tx_seq      (adp0_tx_seq),
    .adp_rx_valid    (adp0_rx_valid),
    .adp_rx_ready    (adp0_rx_ready),
    .adp_rx_data     (adp0_rx_data),
    .adp_rx_seq      (adp0_rx_seq),
    .adp_rx_first    (adp0_rx_first),
    .adp_ack_valid   (adp0_ack_valid),
    .adp_ack_seq     (adp0_ack_seq),
    .adp_retry_valid (adp0_retry_valid),
    .adp_retry_seq   (adp0_retry_seq),
    .tx_next_seq     (tx_next_seq[0]),
    .tx_oldest_seq   (tx_oldest_seq[0]),
    .rx_expected_seq (rx_expected_seq[0]),
    .ot_walk_busy    (ot_walk_busy[0]),
    .ev_retry        (ev_retry[0]),
    .ev_protocol     (ev_protocol[0]),
    .ev_drop         (ev_drop[0]),
    .ev_stale        (ev_stale[0]),
    .ev_poison       (ev_poison[0])
  );

  // Link 1
  llr_link #(
    .OT_ENTRIES (OT_ENTRIES)
  ) u_link1 (
    .clk             (clk),
    .rst             (rst_link1),
    .scan_en         (scan_en),
    .link_up         (link_up[1]),
    .link_down       (link_down[1]),
    .link_stop       (link_stop[1]),
    .link_replay     (link_replay[1]),
    .link_init       (link_init[1]),
    .link_draining   (link_draining[1]),
    .link_settled    (link_settled[1]),
    .link_initializing (link_initializing[1]),
    .credit_start    (credit_start[1]),
    .steer_half      (steer_half[1]),
    .steer_upper     (steer_upper[1]),
    .steer_failed    (steer_failed[1]),
    .mesh_tx_valid   (mesh1_tx_valid),
    .mesh_tx_ready   (mesh1_tx_ready),
    .mesh_tx_data    (mesh1_tx_data),
    .mesh_tx_credit  (mesh1_tx_credit),
    .mesh_rx_valid   (mesh1_rx_valid),
    .mesh_rx_ready   (mesh1_rx_ready),
    .mesh_rx_data    (mesh1_rx_data),
    .mesh_rx_poison  (mesh1_rx_poison),
    .adp_tx_valid    (adp1_tx_valid),
    .adp_tx_ready    (adp1_tx_ready),
    .adp_tx_lanes    (adp1_tx_lanes),
    .adp_tx_first    (adp1_tx_first),
    .adp_tx_replay   (adp1_tx_replay),
    .adp_tx_seq      (adp1_tx_seq),
    .adp_rx_valid    (adp1_rx_valid),
    .adp_rx_ready    (adp1_rx_ready),
    .adp_rx_data     (adp1_rx_data),
    .adp_rx_seq      (adp1_rx_seq),
    .adp_rx_first    (adp1_rx_first),
    .adp_ack_valid   (adp1_ack_valid),
    .adp_ack_seq     (adp1_ack_seq),
    .adp_retry_valid (adp1_retry_valid),
    .adp_retry_seq   (adp1_retry_seq),
    .tx_next_seq     (tx_next_seq[1]),
    .tx_oldest_seq   (tx_oldest_seq[1]),
    .rx_expected_seq (rx_expected_seq[1]),
    .ot_walk_busy    (ot_walk_busy[1]),
    .ev_retry        (ev_retry[1]),
    .ev_protocol     (ev_protocol[1]),
    .ev_drop         (ev_drop[1]),
    .ev_stale        (ev_stale[1]),
    .ev_poison       (ev_poison[1])
  );

  // Scan chains are stitched by placement
  assign scan_out = '0;

endmodule
