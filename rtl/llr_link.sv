// One link

module llr_link #(
  parameter int OT_ENTRIES = 48
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // Loss handler
  input  logic         link_up,
  input  logic         link_down,
  input  logic         link_stop,
  input  logic         link_replay,
  input  logic         link_init,
  input  logic         link_draining,
  input  logic         link_settled,
  input  logic         link_initializing,
  input  logic         credit_start,
  input  logic         steer_half,
  input  logic         steer_upper,
  input  logic [67:0]  steer_failed,

  // Mesh stop
  input  logic         mesh_tx_valid,
  output logic         mesh_tx_ready,
  input  logic [511:0] mesh_tx_data,
  output logic         mesh_tx_credit,
  output logic         mesh_rx_valid,
  input  logic         mesh_rx_ready,
  output logic [511:0] mesh_rx_data,
  output logic         mesh_rx_poison,

  // Adapter
  output logic         adp_tx_valid,
  input  logic         adp_tx_ready,
  output logic [543:0] adp_tx_lanes,
  output logic         adp_tx_first,
  output logic         adp_tx_replay,
  output logic [7:0]   adp_tx_seq,
  input  logic         adp_rx_valid,
  output logic         adp_rx_ready,
  input  logic [511:0] adp_rx_data,
  input  logic [7:0]   adp_rx_seq,
  input  logic         adp_rx_first,
  input  logic         adp_ack_valid,
  input  logic [7:0]   adp_ack_seq,
  input  logic         adp_retry_valid,
  input  logic [7:0]   adp_retry_seq,

  // Status and events
  output logic [7:0]   tx_next_seq,
  output logic [7:0]   tx_oldest_seq,
  output logic [7:0]   rx_expected_seq,
  output logic         ot_walk_busy,
  output logic         ev_retry,
  output logic [1:0]   ev_protocol,
  output logic         ev_drop,
  output logic         ev_stale,
  output logic         ev_poison
);

  // Transmit to outstanding table
  logic [6:0]   ot_free_entry;
  logic [1:0]   ot_free_gen;
  logic         ot_alloc;
  logic [63:0]  ot_alloc_header;
  logic         poison_valid;
  logic         poison_ready;
  logic [63:0]  poison_header;

  // Transmit to retry buffer
  logic         buffer_enable;
  logic         buffer_write;
  logic [7:0]   buffer_address;
  logic [511:0] buffer_write_data;
  logic [511:0] buffer_read_data;

  // Select stage to steering
  logic         beat_valid;
  logic         beat_ready;
  logic [511:0] beat_data;
  logic         beat_first;
  logic         beat_last;
  logic         beat_replay;
  logic [7:0]   beat_seq;
  logic         flush;
  logic         sent_valid;
  logic [6:0]   sent_seq;

  // Receive buffer to outstanding table
  logic         rx_buffer_valid;
  logic         rx_buffer_ready;
  logic [511:0] rx_buffer_data;
  logic [1:0]   rx_buffer_beat;
  logic         frame_error;

  // Outstanding table to mesh output
  logic         deliver_valid;
  logic         deliver_ready;
  logic [511:0] deliver_data;
  logic         deliver_last;
  logic         poisoned_valid;
  logic         poisoned_ready;
  logic [63:0]  poisoned_header;

  llr_tx_path u_tx (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .link_up           (link_up),
    .link_down         (link_down),
    .link_stop         (link_stop),
    .link_replay       (link_replay),
    .link_init         (link_init),
    .link_settled      (link_settled),
    .steer_half        (steer_half),
    .mesh_tx_valid     (mesh_tx_valid),
    .mesh_tx_ready     (mesh_tx_ready),
    .mesh_tx_data      (mesh_tx_data),
    .ot_free_entry     (ot_free_entry),
    .ot_free_gen       (ot_free_gen),
    .ot_alloc          (ot_alloc),
    .ot_alloc_header   (ot_alloc_header),
    .poison_valid      (poison_valid),
    .poison_ready      (poison_ready),
    .poison_header     (poison_header),
    .adp_ack_valid     (adp_ack_valid),
    .adp_ack_seq       (adp_ack_seq),
    .adp_retry_valid   (adp_retry_valid),
    .adp_retry_seq     (adp_retry_seq),
    .buffer_enable     (buffer_enable),
    .buffer_write      (buffer_write),
    .buffer_address    (buffer_address),
    .buffer_write_data (buffer_write_data),
    .buffer_read_data  (buffer_read_data),
    .beat_valid        (beat_valid),
    .beat_ready        (beat_ready),
    .beat_data         (beat_data),
    .beat_first        (beat_first),
    .beat_last         (beat_last),
    .beat_replay       (beat_replay),
    .beat_seq          (beat_seq),
    .flush             (flush),
    .sent_valid        (sent_valid),
    .sent_seq          (sent_seq),
    .frame_error       (frame_error),
    .tx_next_seq       (tx_next_seq),
    .tx_oldest_seq     (tx_oldest_seq),
    .ev_retry          (ev_retry),
    .ev_protocol       (ev_protocol)
  );

  llr_retry_buffer u_retry (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .enable     (buffer_enable),
    .write      (buffer_write),
    .address    (buffer_address),
    .write_data (buffer_write_data),
    .read_data  (buffer_read_data)
  );

  llr_steer u_steer (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .link_up       (link_up),
    .steer_half    (steer_half),
    .steer_upper   (steer_upper),
    .steer_failed  (steer_failed),
    .flush         (flush),
    .beat_valid    (beat_valid),
    .beat_ready    (beat_ready),
    .beat_data     (beat_data),
    .beat_first    (beat_first),
    .beat_last     (beat_last),
    .beat_replay   (beat_replay),
    .beat_seq      (beat_seq),
    .sent_valid    (sent_valid),
    .sent_seq      (sent_seq),
    .adp_tx_valid  (adp_tx_valid),
    .adp_tx_ready  (adp_tx_ready),
    .adp_tx_lanes  (adp_tx_lanes),
    .adp_tx_first  (adp_tx_first),
    .adp_tx_replay (adp_tx_replay),
    .adp_tx_seq    (adp_tx_seq)
  );

  llr_rx_buffer u_rx (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .link_up         (link_up),
    .link_stop       (link_stop),
    .link_init       (link_init),
    .link_initializing (link_initializing),
    .adp_rx_valid    (adp_rx_valid),
    .adp_rx_ready    (adp_rx_ready),
    .adp_rx_data     (adp_rx_data),
    .adp_rx_seq      (adp_rx_seq),
    .adp_rx_first    (adp_rx_first),
    .buffer_valid    (rx_buffer_valid),
    .buffer_ready    (rx_buffer_ready),
    .buffer_data     (rx_buffer_data),
    .buffer_beat     (rx_buffer_beat),
    .rx_expected_seq (rx_expected_seq),
    .ev_drop         (ev_drop),
    .ev_frame        (frame_error)
  );

  llr_outstanding #(
    .OT_ENTRIES (OT_ENTRIES)
  ) u_table (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .link_down       (link_down),
    .link_draining   (link_draining),
    .credit_start    (credit_start),
    .ot_free_entry   (ot_free_entry),
    .ot_free_gen     (ot_free_gen),
    .ot_alloc        (ot_alloc),
    .ot_alloc_header (ot_alloc_header),
    .poison_valid    (poison_valid),
    .poison_ready    (poison_ready),
    .poison_header   (poison_header),
    .buffer_valid    (rx_buffer_valid),
    .buffer_ready    (rx_buffer_ready),
    .buffer_data     (rx_buffer_data),
    .buffer_beat     (rx_buffer_beat),
    .deliver_valid   (deliver_valid),
    .deliver_ready   (deliver_ready),
    .deliver_data    (deliver_data),
    .deliver_last    (deliver_last),
    .poisoned_valid  (poisoned_valid),
    .poisoned_ready  (poisoned_ready),
    .poisoned_header (poisoned_header),
    .mesh_tx_credit  (mesh_tx_credit),
    .ot_walk_busy    (ot_walk_busy),
    .ev_stale        (ev_stale),
    .ev_poison       (ev_poison)
  );

  llr_mesh_rx_out u_mesh_out (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .deliver_valid   (deliver_valid),
    .deliver_ready   (deliver_ready),
    .deliver_data    (deliver_data),
    .deliver_last    (deliver_last),
    .poisoned_valid  (poisoned_valid),
    .poisoned_ready  (poisoned_ready),
    .poisoned_header (poisoned_header),
    .mesh_rx_valid   (mesh_rx_valid),
    .mesh_rx_ready   (mesh_rx_ready),
    .mesh_rx_data    (mesh_rx_data),
    .mesh_rx_poison  (mesh_rx_poison)
  );

endmodule
