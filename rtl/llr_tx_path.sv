// Transmit path

module llr_tx_path (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // Link control
  input  logic         link_up,
  input  logic         link_down,
  input  logic         link_stop,
  input  logic         link_replay,
  input  logic         link_init,
  input  logic         link_settled,
  input  logic         steer_half,

  // Mesh transmit
  input  logic         mesh_tx_valid,
  output logic         mesh_tx_ready,
  input  logic [511:0] mesh_tx_data,

  // Outstanding table
  input  logic [6:0]   ot_free_entry,
  input  logic [1:0]   ot_free_gen,
  output logic         ot_alloc,
  output logic [63:0]  ot_alloc_header,
  output logic         poison_valid,
  input  logic         poison_ready,
  output logic [63:0]  poison_header,

  // Acknowledge and retry
  input  logic         adp_ack_valid,
  input  logic [7:0]   adp_ack_seq,
  input  logic         adp_retry_valid,
  input  logic [7:0]   adp_retry_seq,

  // Retry buffer
  output logic         buffer_enable,
  output logic         buffer_write,
  output logic [7:0]   buffer_address,
  output logic [511:0] buffer_write_data,
  input  logic [511:0] buffer_read_data,

  // Output stage
  output logic         beat_valid,
  input  logic         beat_ready,
  output logic [511:0] beat_data,
  output logic         beat_first,
  output logic         beat_last,
  output logic         beat_replay,
  output logic [7:0]   beat_seq,
  output logic         flush,
  input  logic         sent_valid,
  input  logic [6:0]   sent_seq,

  // Status and events
  input  logic         frame_error,
  output logic [7:0]   tx_next_seq,
  output logic [7:0]   tx_oldest_seq,
  output logic         ev_retry,
  output logic [1:0]   ev_protocol
);

  localparam logic [1:0] KIND_REQUEST = 2'd1;
  localparam logic [7:0] WINDOW = 8'd64;

  logic         in_ready;
  logic         in_valid;
  logic         in_sampled_valid;
  logic         in_used;
  logic         in_skid_valid;
  logic [511:0] in_data;
  logic [511:0] in_skid_data;
  logic [1:0]   in_beat;
  logic         drop_flit;
  logic         head_valid;
  logic [511:0] head_data;
  logic         head_first;
  logic         head_request;
  logic         head_drop;
  logic         head_poison;
  logic         pop;
  logic         in_kept;
  logic         in_skid_load;
  logic         in_skid_valid_next;

  logic         dec_valid;
  logic         dec_alloc;
  logic         dec_load;
  logic [495:0] dec_high;
  logic [11:0]  dec_tag;
  logic [3:0]   dec_low;
  logic [11:0]  link_tag;
  logic [511:0] dec_beat;

  logic [7:0]   next_seq;
  logic [7:0]   oldest_seq;
  logic [7:0]   sent_end;
  logic [9:0]   write_pos;
  logic [9:0]   read_pos;
  logic         window_full;
  logic         replaying;
  logic         replay_busy;

  logic         fetch_valid;
  logic [9:0]   fetch_pos;
  logic         read_issued;
  logic         return_valid;
  logic [9:0]   return_pos;
  logic         hold_valid;
  logic [9:0]   hold_pos;
  logic [511:0] hold_data;
  logic         hold_load;
  logic         head_replay_valid;
  logic [9:0]   head_replay_pos;
  logic [511:0] head_replay_data;
  logic [1:0]   replay_count;
  logic         replay_take;
  logic         fetch_issue;

  logic         sel_valid;
  logic         sel_ready;
  logic         sel_new;
  logic         sel_load;
  logic [511:0] sel_data;
  logic         sel_first;
  logic         sel_last;
  logic         sel_replay;
  logic [7:0]   sel_seq;

  logic         ack_valid;
  logic [7:0]   ack_seq;
  logic         retry_valid;
  logic [7:0]   retry_seq;
  logic [7:0]   lower_seq;
  logic [7:0]   ack_offset;
  logic [7:0]   retry_offset;
  logic [7:0]   next_offset;
  logic [7:0]   sent_offset;
  logic         ack_ok;
  logic         ack_bad;
  logic         retry_live;
  logic         retry_in_window;
  logic         retry_at_next;
  logic         retry_taken;
  logic         retry_nocut;
  logic         retry_beyond;
  logic         retry_bad;
  logic [7:0]   retry_target;
  logic         retry_cut;
  logic         clear;
  logic         start_replay;
  logic [9:0]   start_pos;
  logic         sent_advance;

  // Decide cuts and restarts
  assign retry_cut = retry_taken & ~retry_nocut;
  assign clear = link_init | link_down | link_stop | link_replay | retry_cut;
  assign start_replay = ~link_init & ~link_down & ~link_stop & (link_replay | retry_cut);
  assign start_pos = {link_replay ? oldest_seq : retry_target, 2'b00};

  // Pick the oldest ingress beat
  assign head_valid = in_skid_valid | in_valid;
  assign head_data = in_skid_valid ? in_skid_data : in_data;
  assign head_first = in_beat == 2'd0;
  assign head_request = head_first & (head_data[1:0] == KIND_REQUEST);
  assign head_poison = (link_down | ~link_settled) & head_request;
  assign head_drop = link_down | head_poison | (~head_first & drop_flit);
  assign pop = head_valid & ~poison_valid & (head_drop | ~dec_valid | sel_new);

  assign in_valid = in_sampled_valid & ~in_used;
  assign in_kept = in_valid & ~(pop & ~in_skid_valid);
  assign in_skid_load = in_ready & in_kept;
  assign in_skid_valid_next = in_skid_load | (in_skid_valid & ~pop);

  // Pace the ingress
  // Ready counts the ingress register as full whenever it may load, so it never depends on the valid pin. At half rate a beat is taken only into an empty ingress, which keeps the queue ahead of the adapter short enough for the latency bound.
  always_ff @(posedge clk) begin
    if (rst) begin
      in_ready <= 1'b0;
      in_used <= 1'b1;
      in_skid_valid <= 1'b0;
      in_beat <= 2'd0;
      drop_flit <= 1'b1;
    end else begin
      if (steer_half) begin
        in_ready <= ~(in_skid_valid_next | in_ready | in_kept);
      end else begin
        in_ready <= ~(in_skid_valid_next & (in_ready | in_kept));
      end
      if (in_ready) begin
        in_used <= 1'b0;
      end else if (pop && !in_skid_valid) begin
        in_used <= 1'b1;
      end
      in_skid_valid <= in_skid_valid_next;
      if (pop) begin
        in_beat <= in_beat + 2'd1;
      end
      if (link_down) begin
        drop_flit <= 1'b1;
      end else if (pop && head_first) begin
        drop_flit <= head_poison;
      end
    end
  end

  assign mesh_tx_ready = in_ready;

  // Capture mesh beats
  logic in_clk;
  logic in_skid_clk;

  llr_clock_gate u_in_gate (
    .clk         (clk),
    .enable      (in_ready),
    .test_enable (scan_en),
    .gated_clk   (in_clk)
  );

  llr_clock_gate u_in_skid_gate (
    .clk         (clk),
    .enable      (in_skid_load),
    .test_enable (scan_en),
    .gated_clk   (in_skid_clk)
  );

  always_ff @(posedge in_clk) begin
    in_data <= mesh_tx_data;
    in_sampled_valid <= mesh_tx_valid;
  end

  always_ff @(posedge in_skid_clk) begin
    in_skid_data <= in_data;
  end

  // Poison requests on a down link, or before the first drain is over
  logic poison_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      poison_valid <= 1'b0;
    end else if (poison_valid) begin
      poison_valid <= ~poison_ready;
    end else begin
      poison_valid <= pop & head_poison;
    end
  end

  llr_clock_gate u_poison_gate (
    .clk         (clk),
    .enable      (pop & head_poison),
    .test_enable (scan_en),
    .gated_clk   (poison_clk)
  );

  always_ff @(posedge poison_clk) begin
    poison_header <= head_data[63:0];
  end

  // Decode and allocate
  // A request is allocated in the cycle after it enters decode, so ot_alloc comes from a flop. The tag is substituted with the entry offered in that same cycle, whether the beat moves on or waits.
  assign dec_load = pop & ~head_drop;
  assign link_tag = {3'b000, ot_free_gen, ot_free_entry};
  assign dec_beat = {dec_high, dec_alloc ? link_tag : dec_tag, dec_low};

  always_ff @(posedge clk) begin
    if (rst) begin
      dec_valid <= 1'b0;
      dec_alloc <= 1'b0;
    end else begin
      dec_valid <= dec_load | (dec_valid & ~sel_new & ~link_down);
      dec_alloc <= dec_load & head_request;
    end
  end

  always_ff @(posedge clk) begin
    if (dec_load) begin
      dec_tag <= head_data[15:4];
    end else if (dec_alloc) begin
      dec_tag <= link_tag;
    end
  end

  logic dec_clk;

  llr_clock_gate u_dec_gate (
    .clk         (clk),
    .enable      (dec_load),
    .test_enable (scan_en),
    .gated_clk   (dec_clk)
  );

  always_ff @(posedge dec_clk) begin
    dec_high <= head_data[511:16];
    dec_low <= head_data[3:0];
  end

  assign ot_alloc = dec_alloc;
  assign ot_alloc_header = {dec_high[47:0], dec_tag, dec_low};

  // Pace the replay reads
  assign head_replay_valid = hold_valid | return_valid;
  assign head_replay_pos = hold_valid ? hold_pos : return_pos;
  assign head_replay_data = hold_valid ? hold_data : buffer_read_data;
  assign sel_ready = ~sel_valid | beat_ready;
  assign replay_take = head_replay_valid & sel_ready & ~clear;
  assign replay_count = {1'b0, fetch_valid} + {1'b0, return_valid} + {1'b0, hold_valid};
  assign fetch_issue = replaying & link_up & ~clear & ((replay_count <= 2'd1) | ((replay_count == 2'd2) & replay_take));
  assign hold_load = read_issued & return_valid & ~(replay_take & ~hold_valid) & ~clear;
  assign replay_busy = replaying | fetch_valid | return_valid | hold_valid;

  // Select a new beat
  assign sel_new = dec_valid & link_up & ~clear & ~replay_busy & sel_ready & ((write_pos[1:0] != 2'd0) | ~window_full);
  assign sel_load = sel_new | replay_take;

  // Address the retry buffer
  // Reads and writes never meet, because a new beat is selected only once the replay has drained.
  assign buffer_enable = sel_new | fetch_issue | start_replay;
  assign buffer_write = sel_new;
  assign buffer_write_data = dec_beat;

  always_comb begin
    if (sel_new) begin
      buffer_address = write_pos[7:0];
    end else if (start_replay) begin
      buffer_address = start_pos[7:0];
    end else begin
      buffer_address = read_pos[7:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_issued <= 1'b0;
      fetch_valid <= 1'b0;
      return_valid <= 1'b0;
      hold_valid <= 1'b0;
      replaying <= 1'b0;
    end else begin
      read_issued <= buffer_enable & ~buffer_write;

      if (start_replay) begin
        fetch_valid <= start_pos != write_pos;
      end else begin
        fetch_valid <= fetch_issue;
      end

      if (clear) begin
        return_valid <= 1'b0;
      end else if (read_issued) begin
        return_valid <= fetch_valid;
      end else if (replay_take && !hold_valid) begin
        return_valid <= 1'b0;
      end

      if (clear) begin
        hold_valid <= 1'b0;
      end else if (hold_load) begin
        hold_valid <= 1'b1;
      end else if (replay_take) begin
        hold_valid <= 1'b0;
      end

      if (start_replay) begin
        replaying <= (start_pos != write_pos) & (start_pos + 10'd1 != write_pos);
      end else if (clear) begin
        replaying <= 1'b0;
      end else if (fetch_issue) begin
        replaying <= read_pos + 10'd1 != write_pos;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_replay) begin
      read_pos <= start_pos + 10'd1;
    end else if (fetch_issue) begin
      read_pos <= read_pos + 10'd1;
    end
    if (start_replay) begin
      fetch_pos <= start_pos;
    end else if (fetch_issue) begin
      fetch_pos <= read_pos;
    end
    if (read_issued) begin
      return_pos <= fetch_pos;
    end
    if (hold_load) begin
      hold_pos <= return_pos;
    end
  end

  logic hold_clk;

  llr_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (hold_load),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_data <= buffer_read_data;
  end

  // Load the select register
  always_ff @(posedge clk) begin
    if (rst) begin
      sel_valid <= 1'b0;
    end else if (clear) begin
      sel_valid <= 1'b0;
    end else if (sel_ready) begin
      sel_valid <= sel_load;
    end
  end

  always_ff @(posedge clk) begin
    if (replay_take) begin
      sel_first <= head_replay_pos[1:0] == 2'd0;
      sel_last <= head_replay_pos[1:0] == 2'd3;
      sel_replay <= 1'b1;
      sel_seq <= head_replay_pos[9:2];
    end else if (sel_new) begin
      sel_first <= write_pos[1:0] == 2'd0;
      sel_last <= write_pos[1:0] == 2'd3;
      sel_replay <= 1'b0;
      sel_seq <= write_pos[9:2];
    end
  end

  logic sel_clk;

  llr_clock_gate u_sel_gate (
    .clk         (clk),
    .enable      (sel_load),
    .test_enable (scan_en),
    .gated_clk   (sel_clk)
  );

  always_ff @(posedge sel_clk) begin
    sel_data <= replay_take ? head_replay_data : dec_beat;
  end

  assign beat_valid = sel_valid;
  assign beat_data = sel_data;
  assign beat_first = sel_first;
  assign beat_last = sel_last;
  assign beat_replay = sel_replay;
  assign beat_seq = sel_seq;

  // Register acknowledge and retry at the pins
  // These flops have no reset, so nothing lies between pin and flop. They sample the pins through every reset cycle and are defined when reset ends.
  always_ff @(posedge clk) begin
    ack_valid <= adp_ack_valid;
    ack_seq <= adp_ack_seq;
    retry_valid <= adp_retry_valid;
    retry_seq <= adp_retry_seq;
  end

  // Check numbers against the window
  // A retry taken in the previous cycle already counts as applied, and an acknowledge in the same cycle is applied before the retry.
  assign lower_seq = retry_taken ? retry_target : oldest_seq;
  assign ack_offset = ack_seq - lower_seq;
  assign retry_offset = retry_seq - lower_seq;
  assign next_offset = next_seq - lower_seq;
  assign sent_offset = sent_end - lower_seq;
  assign ack_ok = ack_valid & ~sent_offset[7] & (ack_offset < sent_offset);
  assign ack_bad = ack_valid & ~ack_ok;
  assign retry_live = retry_valid & link_up & ~link_stop;
  assign retry_in_window = (retry_offset <= next_offset) & (~ack_ok | (retry_offset > ack_offset));
  assign retry_at_next = retry_offset == next_offset;

  // Withdraw the output stage one cycle ahead of the cut
  assign flush = clear | (retry_live & retry_in_window & ~retry_at_next);

  always_ff @(posedge clk) begin
    retry_target <= retry_seq;
    retry_nocut <= retry_at_next;
    retry_beyond <= sent_offset[7] | (retry_offset > sent_offset);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      retry_taken <= 1'b0;
      retry_bad <= 1'b0;
    end else begin
      retry_taken <= retry_live & retry_in_window;
      retry_bad <= retry_live & ~retry_in_window;
    end
  end

  // Step the sequence pointers
  assign sent_advance = sent_valid & (sent_seq == sent_end[6:0]);

  always_ff @(posedge clk) begin
    if (rst || link_init) begin
      next_seq <= 8'd0;
      oldest_seq <= 8'd0;
      sent_end <= 8'd0;
      write_pos <= 10'd0;
      window_full <= 1'b0;
    end else begin
      window_full <= next_seq - oldest_seq == WINDOW;
      if (link_down) begin
        oldest_seq <= next_seq;
        sent_end <= next_seq;
        write_pos <= {next_seq, 2'b00};
      end else begin
        if (ack_ok) begin
          oldest_seq <= ack_seq + 8'd1;
        end else if (retry_taken) begin
          oldest_seq <= retry_target;
        end
        if (retry_taken && retry_beyond) begin
          sent_end <= retry_target;
        end else if (sent_advance) begin
          sent_end <= sent_end + 8'd1;
        end
        if (sel_new) begin
          write_pos <= write_pos + 10'd1;
          if (write_pos[1:0] == 2'd0) begin
            next_seq <= next_seq + 8'd1;
          end
        end
      end
    end
  end

  assign tx_next_seq = next_seq;
  assign tx_oldest_seq = oldest_seq;

  // Count events
  // An acknowledge, a retry and a received beat can all be refused in one cycle, so the count carries up to three.
  logic ack_bad_late;

  always_ff @(posedge clk) begin
    if (rst) begin
      ack_bad_late <= 1'b0;
      ev_protocol <= 2'd0;
      ev_retry <= 1'b0;
    end else begin
      ack_bad_late <= ack_bad;
      ev_protocol <= {1'b0, ack_bad_late} + {1'b0, retry_bad} + {1'b0, frame_error};
      ev_retry <= retry_taken;
    end
  end

endmodule
