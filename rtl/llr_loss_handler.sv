// Loss handler

module llr_loss_handler (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  input  logic [1:0]       adp_err_valid,
  input  logic [1:0][3:0]  adp_err_code,
  input  logic [1:0][67:0] adp_err_lanes,
  output logic [1:0]       adp_phy_req,
  output logic [1:0][1:0]  adp_phy_kind,
  output logic [1:0]       adp_phy_half,
  input  logic [1:0]       adp_phy_done,
  input  logic [1:0]       adp_phy_ok,
  input  logic [1:0]       adp_phy_far_init,

  input  logic [15:0]      drain_cycles,
  input  logic [19:0]      retrain_timeout,
  input  logic [1:0]       link_enable,
  input  logic [1:0]       link_revive,
  output logic [1:0][2:0]  link_state,
  output logic [1:0][3:0]  error_code,
  output logic [1:0]       ev_error,
  output logic [1:0]       ev_retrain,
  output logic [1:0]       ev_down,
  output logic [1:0]       ev_retrain_ok,
  output logic [1:0]       ev_init_ok,

  input  logic [1:0]       ot_walk_busy,
  output logic [1:0]       link_up,
  output logic [1:0]       link_down,
  output logic [1:0]       link_stop,
  output logic [1:0]       link_replay,
  output logic [1:0]       link_init,
  output logic [1:0]       link_initializing,
  output logic [1:0]       link_draining,
  output logic [1:0]       link_settled,
  output logic [1:0]       credit_start,
  output logic [1:0]       steer_half,
  output logic [1:0]       steer_upper,
  output logic [1:0][67:0] steer_failed
);

  localparam logic [2:0] STATE_DOWN = 3'd0;
  localparam logic [2:0] STATE_INIT = 3'd1;
  localparam logic [2:0] STATE_UP = 3'd2;
  localparam logic [2:0] STATE_REPAIR = 3'd3;
  localparam logic [2:0] STATE_DEGRADE = 3'd4;

  localparam logic [1:0] KIND_INIT = 2'd1;
  localparam logic [1:0] KIND_REPAIR = 2'd2;
  localparam logic [1:0] KIND_DEGRADE = 2'd3;

  localparam logic [1:0] PHASE_COUNT = 2'd0;
  localparam logic [1:0] PHASE_DECIDE = 2'd1;
  localparam logic [1:0] PHASE_WAIT = 2'd2;
  localparam logic [1:0] PHASE_SETTLE = 2'd3;

  localparam logic [19:0] SETTLE_CYCLES = 20'd3;

  logic                   started;

  logic [1:0]             error_valid;
  logic [1:0][67:0]       error_lanes;
  logic [1:0]             phy_done;
  logic [1:0]             phy_ok;
  logic [1:0]             far_request;

  logic [1:0][1:0]        phase;
  logic [1:0]             request_live;
  logic [1:0]             request_aged;
  logic [1:0][1:0]        down_history;
  logic [1:0][19:0]       timer;
  logic [1:0][15:0]       drain_count;
  logic [1:0]             drained;
  logic [1:0]             far_pending;
  logic [1:0][3:0][4:0]   group_count;
  logic [1:0][6:0]        failed_total;
  logic [1:0]             few_failed;
  logic [1:0]             lower_clean;
  logic [1:0]             upper_clean;

  logic [1:0]             retraining;
  logic [1:0]             deciding;
  logic [1:0]             done_taken;
  logic [1:0]             timed_out;
  logic [1:0]             revive_taken;
  logic [1:0]             init_start;
  logic [1:0]             repair_start;
  logic [1:0]             degrade_start;
  logic [1:0]             request_start;
  logic [1:0]             settle_start;
  logic [1:0]             settle_end;
  logic [1:0]             init_up;
  logic [1:0]             drain_start;
  logic [1:0]             drain_over;
  logic [1:0]             far_event;
  logic [1:0]             far_down;
  logic [1:0]             lost;
  logic [1:0]             down_start;

  function automatic logic [4:0] count_ones(input logic [16:0] bits);
    count_ones = '0;
    for (int index = 0; index < 17; index++) begin
      count_ones = count_ones + 5'(bits[index]);
    end
  endfunction

  // Register the adapter inputs at the pins
  // These flops have no reset, so nothing but buffers lies between pin and flop.
  // The sample taken in the last reset cycle is masked through started.
  always_ff @(posedge clk) begin
    error_valid <= adp_err_valid;
    error_code <= adp_err_code;
    error_lanes <= adp_err_lanes;
    phy_done <= adp_phy_done;
    phy_ok <= adp_phy_ok;
    far_request <= adp_phy_far_init;
  end

  // Mark the first cycle after a core reset
  always_ff @(posedge clk) begin
    if (rst) begin
      started <= 1'b0;
    end else begin
      started <= 1'b1;
    end
  end

  for (genvar link = 0; link < 2; link++) begin : g_link

    // Stop the link in the cycle of the registered report
    // link_stop is not registered again, so a retry registered at the link's own pin in the same cycle loses to it.
    // A far-end request in the same cycle wins, and the report is only counted.
    assign ev_error[link] = error_valid[link] && started;
    assign far_event[link] = far_request[link] && started;
    assign link_stop[link] = ev_error[link] && link_up[link] && !far_event[link];
    assign ev_retrain[link] = link_stop[link];

    // Decode the steps of the link
    // A done is taken only when the PHY drove it after the first cycle of the request, so the request must have
    // been high for the two cycles before the one that holds the registered done.
    assign retraining[link] = !link_up[link] && !link_down[link];
    assign deciding[link] = retraining[link] && phase[link] == PHASE_DECIDE;
    assign done_taken[link] = phy_done[link] && request_aged[link] && request_live[link] && adp_phy_req[link];
    assign timed_out[link] = adp_phy_req[link] && !done_taken[link] && timer[link] == '0;
    assign revive_taken[link] = (link_revive[link] || far_pending[link]) && down_history[link][1] && !ot_walk_busy[link];
    assign init_start[link] = link_down[link] && ((!started && link_enable[link]) || revive_taken[link]);
    assign repair_start[link] = deciding[link] && few_failed[link];
    assign degrade_start[link] = deciding[link] && !few_failed[link] && (lower_clean[link] || upper_clean[link]);
    assign request_start[link] = init_start[link] || repair_start[link] || degrade_start[link];
    assign settle_start[link] = done_taken[link] && phy_ok[link];
    assign settle_end[link] = retraining[link] && phase[link] == PHASE_SETTLE && timer[link] == '0;
    assign init_up[link] = settle_end[link] && link_state[link] == STATE_INIT;
    assign lost[link] = (deciding[link] && !few_failed[link] && !lower_clean[link] && !upper_clean[link])
                      || (done_taken[link] && !phy_ok[link])
                      || timed_out[link];

    // Take the link down for a far-end request, after any retrain has been answered
    // far_pending is clear in INIT, so a settle that ends with it set ends a retrain.
    assign far_down[link] = (far_event[link] && link_up[link]) || (far_pending[link] && settle_end[link]);
    assign down_start[link] = lost[link] || far_down[link];

    // Show an initialization in progress
    assign link_initializing[link] = link_state[link] == STATE_INIT;

    // Report a new loss once
    assign ev_down[link] = link_down[link] && !down_history[link][0];
    assign ev_init_ok[link] = link_init[link];
    assign ev_retrain_ok[link] = link_replay[link];

    // Step the link state
    always_ff @(posedge clk) begin
      if (rst) begin
        link_state[link] <= STATE_DOWN;
        link_up[link] <= 1'b0;
        link_down[link] <= 1'b1;
        phase[link] <= PHASE_WAIT;
        link_init[link] <= 1'b0;
        link_replay[link] <= 1'b0;
      end else begin
        link_init[link] <= init_up[link];
        link_replay[link] <= settle_end[link] && link_state[link] != STATE_INIT && !far_pending[link];

        if (init_start[link]) begin
          link_state[link] <= STATE_INIT;
          link_down[link] <= 1'b0;
          phase[link] <= PHASE_WAIT;
        end

        if (link_stop[link]) begin
          link_state[link] <= STATE_REPAIR;
          link_up[link] <= 1'b0;
          phase[link] <= PHASE_COUNT;
        end

        if (retraining[link]) begin
          case (phase[link])
            PHASE_COUNT: begin
              phase[link] <= PHASE_DECIDE;
            end
            PHASE_DECIDE: begin
              phase[link] <= PHASE_WAIT;
              if (degrade_start[link]) begin
                link_state[link] <= STATE_DEGRADE;
              end
            end
            PHASE_WAIT: begin
              if (settle_start[link]) begin
                phase[link] <= PHASE_SETTLE;
              end
            end
            default: begin
              if (settle_end[link]) begin
                link_state[link] <= STATE_UP;
                link_up[link] <= 1'b1;
              end
            end
          endcase
        end

        if (down_start[link]) begin
          link_state[link] <= STATE_DOWN;
          link_up[link] <= 1'b0;
          link_down[link] <= 1'b1;
        end
      end
    end

    // Hold a far-end request until the link can be initialized
    // A down link takes it only while enabled, and one taken together with a revive makes one initialization.
    always_ff @(posedge clk) begin
      if (rst) begin
        far_pending[link] <= 1'b0;
      end else if (init_start[link]) begin
        far_pending[link] <= 1'b0;
      end else if (far_event[link] && (link_down[link] ? link_enable[link] : link_state[link] != STATE_INIT)) begin
        far_pending[link] <= 1'b1;
      end
    end

    // Drain after the first successful initialization
    // The interval ends early when the link goes down, and then runs again after the next initialization.
    assign drain_start[link] = init_up[link] && !drained[link] && drain_cycles != '0;
    assign drain_over[link] = link_draining[link] && drain_count[link] >= drain_cycles;

    always_ff @(posedge clk) begin
      if (rst) begin
        link_draining[link] <= 1'b0;
        drained[link] <= 1'b0;
      end else begin
        link_draining[link] <= drain_start[link] || (link_draining[link] && !drain_over[link] && !down_start[link]);
        drained[link] <= drained[link] || drain_over[link] || (init_up[link] && !drain_start[link]);
      end
    end

    always_ff @(posedge clk) begin
      if (drain_start[link]) begin
        drain_count[link] <= 16'd1;
      end else if (link_draining[link]) begin
        drain_count[link] <= drain_count[link] + 16'd1;
      end
    end

    // Poison requests until the drain after the first initialization is over
    // A request taken during that initialization would be sent in the drain, and its completion dropped.
    assign link_settled[link] = drained[link];

    // Release the credits at the end of the first initialization or of its drain
    // The table takes only the first pulse after a core reset. Until then a loss can only end a first initialization or a drain.
    always_ff @(posedge clk) begin
      if (rst) begin
        credit_start[link] <= 1'b0;
      end else begin
        credit_start[link] <= down_start[link] || drain_over[link] || (init_up[link] && !drain_start[link]);
      end
    end

    // Drive the PHY request and the steering
    always_ff @(posedge clk) begin
      if (rst) begin
        adp_phy_req[link] <= 1'b0;
        adp_phy_kind[link] <= 2'd0;
        adp_phy_half[link] <= 1'b0;
        steer_half[link] <= 1'b0;
        steer_upper[link] <= 1'b0;
        request_live[link] <= 1'b0;
        request_aged[link] <= 1'b0;
      end else begin
        request_live[link] <= adp_phy_req[link];
        request_aged[link] <= request_live[link];
        if (request_start[link]) begin
          adp_phy_req[link] <= 1'b1;
        end else if (done_taken[link] || timed_out[link]) begin
          adp_phy_req[link] <= 1'b0;
        end

        if (init_start[link]) begin
          adp_phy_kind[link] <= KIND_INIT;
          adp_phy_half[link] <= 1'b0;
          steer_half[link] <= 1'b0;
          steer_upper[link] <= 1'b0;
        end else if (repair_start[link]) begin
          adp_phy_kind[link] <= KIND_REPAIR;
          adp_phy_half[link] <= 1'b0;
          steer_half[link] <= 1'b0;
          steer_upper[link] <= 1'b0;
        end else if (degrade_start[link]) begin
          adp_phy_kind[link] <= KIND_DEGRADE;
          adp_phy_half[link] <= !lower_clean[link];
          steer_half[link] <= 1'b1;
          steer_upper[link] <= !lower_clean[link];
        end
      end
    end

    // Keep a short history of link_down
    // Revive waits two cycles after the loss, so that the table walk has started before its busy flag is trusted.
    always_ff @(posedge clk) begin
      if (rst) begin
        down_history[link] <= 2'b11;
      end else begin
        down_history[link] <= {down_history[link][0], link_down[link]};
      end
    end

    // Time the PHY request, then the settling of the steering
    always_ff @(posedge clk) begin
      if (request_start[link]) begin
        timer[link] <= retrain_timeout;
      end else if (settle_start[link]) begin
        timer[link] <= SETTLE_CYCLES;
      end else if (timer[link] != '0) begin
        timer[link] <= timer[link] - 20'd1;
      end
    end

    // Load the failed-lane map on a retrain, clear it on an initialization
    logic        failed_clock;
    logic [67:0] failed_map;

    llr_clock_gate u_failed_gate (
      .clk         (clk),
      .enable      (rst || link_stop[link] || init_start[link]),
      .test_enable (scan_en),
      .gated_clk   (failed_clock)
    );

    always_ff @(posedge failed_clock) begin
      if (rst || init_start[link]) begin
        failed_map <= '0;
      end else begin
        failed_map <= error_lanes[link];
      end
    end

    assign steer_failed[link] = failed_map;

    // Count the failed lanes in two steps
    for (genvar group = 0; group < 4; group++) begin : g_group
      always_ff @(posedge clk) begin
        if (link_stop[link]) begin
          group_count[link][group] <= count_ones(error_lanes[link][17*group +: 17]);
        end
      end
    end

    assign failed_total[link] = 7'(group_count[link][0])
                              + 7'(group_count[link][1])
                              + 7'(group_count[link][2])
                              + 7'(group_count[link][3]);

    always_ff @(posedge clk) begin
      few_failed[link] <= failed_total[link] <= 7'd4;
      lower_clean[link] <= steer_failed[link][31:0] == '0;
      upper_clean[link] <= steer_failed[link][67:36] == '0;
    end

  end

endmodule
