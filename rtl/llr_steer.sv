// Lane steering and adapter output

module llr_steer (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // Lane map
  input  logic         link_up,
  input  logic         steer_half,
  input  logic         steer_upper,
  input  logic [67:0]  steer_failed,

  // Select stage
  input  logic         flush,
  input  logic         beat_valid,
  output logic         beat_ready,
  input  logic [511:0] beat_data,
  input  logic         beat_first,
  input  logic         beat_last,
  input  logic         beat_replay,
  input  logic [7:0]   beat_seq,
  output logic         sent_valid,
  output logic [6:0]   sent_seq,

  // Adapter transmit
  output logic         adp_tx_valid,
  input  logic         adp_tx_ready,
  output logic [543:0] adp_tx_lanes,
  output logic         adp_tx_first,
  output logic         adp_tx_replay,
  output logic [7:0]   adp_tx_seq
);

  localparam int LANES = 68;
  localparam int GROUPS = 9;
  localparam logic [2:0] CODE_LOWER = 3'd5;
  localparam logic [2:0] CODE_UPPER = 3'd6;
  localparam logic [2:0] CODE_ZERO = 3'd7;

  function automatic logic [2:0] count_ones(input logic [7:0] bits);
    count_ones = 3'd0;
    for (int i = 0; i < 8; i++) begin
      count_ones = count_ones + {2'b00, bits[i]};
    end
  endfunction

  logic [GROUPS-2:0][2:0] group_count;
  logic [GROUPS-1:0][2:0] group_offset;
  logic [2:0]             pair01;
  logic [2:0]             pair23;
  logic [2:0]             pair45;
  logic [2:0]             pair67;
  logic [2:0]             quad0123;
  logic [2:0]             quad4567;
  logic [LANES-1:0][2:0]  lane_code_next;
  logic [LANES-1:0][2:0]  lane_code;
  logic                   half_mode;

  // Copy the lane map beside the lanes
  // The loss handler sits in the centre of the strip, so the map is registered here before it is counted.
  logic [67:0] failed_copy;
  logic        half_copy;
  logic        upper_copy;

  always_ff @(posedge clk) begin
    failed_copy <= steer_failed;
    half_copy <= steer_half;
    upper_copy <= steer_upper;
  end

  // Count failed lanes per group of eight
  // Counts wrap above seven, which is harmless because they are used only with four or fewer failed lanes. The last group needs no count of its own.
  always_ff @(posedge clk) begin
    for (int group = 0; group < GROUPS - 1; group++) begin
      group_count[group] <= count_ones(failed_copy[8*group +: 8]);
    end
  end

  // Sum the groups below each group
  assign pair01 = group_count[0] + group_count[1];
  assign pair23 = group_count[2] + group_count[3];
  assign pair45 = group_count[4] + group_count[5];
  assign pair67 = group_count[6] + group_count[7];
  assign quad0123 = pair01 + pair23;
  assign quad4567 = pair45 + pair67;

  always_ff @(posedge clk) begin
    group_offset[0] <= 3'd0;
    group_offset[1] <= group_count[0];
    group_offset[2] <= pair01;
    group_offset[3] <= pair01 + group_count[2];
    group_offset[4] <= quad0123;
    group_offset[5] <= quad0123 + group_count[4];
    group_offset[6] <= quad0123 + pair45;
    group_offset[7] <= quad0123 + pair45 + group_count[6];
    group_offset[8] <= quad0123 + quad4567;
  end

  // Code the source of each physical lane
  // Codes 0 to 4 shift by that many lanes, and the half-width codes pick their source by the phase.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_code
    localparam int GROUP = lane / 8;

    logic [2:0] prefix_next;
    logic [2:0] prefix;
    logic [2:0] below;

    // Count failed lanes below this one in its group, beside the group offsets
    always_comb begin
      prefix_next = 3'd0;
      for (int i = 8 * GROUP; i < lane; i++) begin
        prefix_next = prefix_next + {2'b00, failed_copy[i]};
      end
    end

    always_ff @(posedge clk) begin
      prefix <= prefix_next;
    end

    assign below = group_offset[GROUP] + prefix;

    always_comb begin
      if (half_copy) begin
        if (upper_copy) begin
          lane_code_next[lane] = lane >= 36 ? CODE_UPPER : CODE_ZERO;
        end else begin
          lane_code_next[lane] = lane < 32 ? CODE_LOWER : CODE_ZERO;
        end
      end else if (failed_copy[lane] || below > 3'd4 || (lane > 63 && int'(below) < lane - 63)) begin
        lane_code_next[lane] = CODE_ZERO;
      end else begin
        lane_code_next[lane] = below;
      end
    end
  end

  // Load the shadow map while the link is stopped
  logic code_clk;

  llr_clock_gate u_code_gate (
    .clk         (clk),
    .enable      (~link_up),
    .test_enable (scan_en),
    .gated_clk   (code_clk)
  );

  always_ff @(posedge code_clk) begin
    lane_code <= lane_code_next;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      half_mode <= 1'b0;
    end else if (!link_up) begin
      half_mode <= steer_half;
    end
  end

  // Steer each lane
  // The phase flop is copied once per group of eight lanes so that no copy drives more than 64 bits.
  logic [1087:0]      padded;
  logic [GROUPS-1:0]  phase;
  logic               phase_control;
  logic [543:0]       steered;

  assign padded = {288'd0, beat_data, 288'd0};

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    localparam int GROUP = lane / 8;

    logic [2:0] code;
    logic       second;
    logic [6:0] pick;

    assign code = lane_code[lane];
    assign second = phase[GROUP];
    assign pick[0] = code == 3'd0 || (code == CODE_LOWER && !second);
    assign pick[1] = code == 3'd1;
    assign pick[2] = code == 3'd2;
    assign pick[3] = code == 3'd3;
    assign pick[4] = code == 3'd4 || (code == CODE_UPPER && second);
    assign pick[5] = code == CODE_LOWER && second;
    assign pick[6] = code == CODE_UPPER && !second;

    // Find logical lane i at padded lane i + 36
    assign steered[8*lane +: 8] = ({8{pick[0]}} & padded[8*(lane+36) +: 8])
                                | ({8{pick[1]}} & padded[8*(lane+35) +: 8])
                                | ({8{pick[2]}} & padded[8*(lane+34) +: 8])
                                | ({8{pick[3]}} & padded[8*(lane+33) +: 8])
                                | ({8{pick[4]}} & padded[8*(lane+32) +: 8])
                                | ({8{pick[5]}} & padded[8*(lane+68) +: 8])
                                | ({8{pick[6]}} & padded[8*lane +: 8]);
  end

  // Hold transfers for the adapter
  logic         take;
  logic         out_load;
  logic         xfer_first;
  logic         xfer_done;
  logic         out_valid;
  logic         out_first;
  logic         out_replay;
  logic         out_done;
  logic [7:0]   out_seq;
  logic [543:0] out_lanes;
  logic         skid_valid;
  logic         skid_first;
  logic         skid_replay;
  logic         skid_done;
  logic [7:0]   skid_seq;
  logic [543:0] skid_lanes;

  assign take = beat_valid & ~skid_valid;
  assign beat_ready = ~skid_valid & (~half_mode | phase_control);
  assign xfer_first = beat_first & ~(half_mode & phase_control);
  assign xfer_done = beat_last & (~half_mode | phase_control);
  assign out_load = adp_tx_ready | ~out_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
      phase <= '0;
      phase_control <= 1'b0;
      sent_valid <= 1'b0;
      out_first <= 1'b0;
      out_replay <= 1'b0;
    end else begin
      sent_valid <= adp_tx_ready & out_valid & out_done;
      if (flush) begin
        out_valid <= 1'b0;
        out_first <= 1'b0;
        out_replay <= 1'b0;
        skid_valid <= 1'b0;
        phase <= '0;
        phase_control <= 1'b0;
      end else begin
        // Keep the flags low with no transfer, so that they are known from reset on
        if (out_load) begin
          out_valid <= skid_valid | take;
          out_first <= skid_valid ? skid_first : xfer_first & take;
          out_replay <= skid_valid ? skid_replay : beat_replay & take;
        end
        skid_valid <= ~adp_tx_ready & out_valid & (skid_valid | take);
        if (take && half_mode) begin
          phase <= ~phase;
          phase_control <= ~phase_control;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    sent_seq <= out_seq[6:0];
    if (out_load) begin
      out_done <= skid_valid ? skid_done : xfer_done;
      out_seq <= skid_valid ? skid_seq : beat_seq;
    end
    if (take) begin
      skid_first <= xfer_first;
      skid_replay <= beat_replay;
      skid_done <= xfer_done;
      skid_seq <= beat_seq;
    end
  end

  logic out_clk;
  logic skid_clk;

  llr_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  llr_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge out_clk) begin
    out_lanes <= skid_valid ? skid_lanes : steered;
  end

  always_ff @(posedge skid_clk) begin
    skid_lanes <= steered;
  end

  assign adp_tx_valid = out_valid;
  assign adp_tx_lanes = out_lanes;
  assign adp_tx_first = out_first;
  assign adp_tx_replay = out_replay;
  assign adp_tx_seq = out_seq;

endmodule
