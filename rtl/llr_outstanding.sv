// Outstanding table

module llr_outstanding #(
  parameter int OT_ENTRIES = 48
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         link_down,
  input  logic         link_draining,
  input  logic         credit_start,

  output logic [6:0]   ot_free_entry,
  output logic [1:0]   ot_free_gen,
  input  logic         ot_alloc,
  input  logic [63:0]  ot_alloc_header,

  input  logic         poison_valid,
  output logic         poison_ready,
  input  logic [63:0]  poison_header,

  input  logic         buffer_valid,
  output logic         buffer_ready,
  input  logic [511:0] buffer_data,
  input  logic [1:0]   buffer_beat,

  output logic         deliver_valid,
  input  logic         deliver_ready,
  output logic [511:0] deliver_data,
  output logic         deliver_last,

  output logic         poisoned_valid,
  input  logic         poisoned_ready,
  output logic [63:0]  poisoned_header,

  output logic         mesh_tx_credit,
  output logic         ot_walk_busy,
  output logic         ev_stale,
  output logic         ev_poison
);

  localparam int GROUPS = (OT_ENTRIES + 7) / 8;

  logic [OT_ENTRIES-1:0] entry_valid;
  logic [1:0]            entry_gen [OT_ENTRIES];

  logic                  search_any [GROUPS];
  logic [2:0]            search_index [GROUPS];
  logic [1:0]            search_gen [GROUPS];

  logic [1:0]            head_kind;
  logic [6:0]            head_entry;
  logic [1:0]            head_gen;
  logic                  head_completion;
  logic                  lookup_valid;
  logic [1:0]            lookup_gen;
  logic                  hit;
  logic                  take_head;
  logic                  completion_read;
  logic                  completion_free;
  logic                  dropping;
  logic                  forward;

  logic                  fetch_valid;
  logic [511:0]          fetch_data;
  logic [1:0]            fetch_beat;
  logic                  fetch_restore;
  logic                  fetch_load;
  logic                  fetch_clk;
  logic                  merge_valid;
  logic [511:0]          merge_data;
  logic [1:0]            merge_beat;
  logic                  merge_restore;
  logic                  merge_ready;
  logic                  merge_load;
  logic                  merge_clk;
  logic                  completion_read_delayed;
  logic [31:4]           restored_tag;

  logic                  pending_write;
  logic [6:0]            pending_address;
  logic [63:0]           pending_header;
  logic                  pending_clk;
  logic                  write_go;
  logic                  ram_enable;
  logic [6:0]            ram_address;
  logic [63:0]           ram_read_data;

  logic                  down_delayed;
  logic                  walk_start;
  logic                  walk_active;
  logic                  walk_busy;
  logic [6:0]            walk_entry;
  logic                  walk_entry_valid;
  logic                  walk_read;
  logic                  walk_step;
  logic                  walk_read_delayed;

  logic                  poison_accept;
  logic                  poisoned_clk;

  logic                  credits_granted;
  logic [6:0]            credits_owed;
  logic [6:0]            credits_added;

  // Decode the head beat of the receive buffer
  assign head_kind = buffer_data[1:0];
  assign head_entry = buffer_data[10:4];
  assign head_gen = buffer_data[12:11];
  assign head_completion = buffer_valid && buffer_beat == 2'd0 && head_kind == 2'd2;

  // Look up the entry named by the link tag
  always_comb begin
    lookup_valid = 1'b0;
    lookup_gen = '0;
    for (int entry = 0; entry < OT_ENTRIES; entry++) begin
      if (head_entry == 7'(entry)) begin
        lookup_valid = entry_valid[entry];
        lookup_gen = entry_gen[entry];
      end
    end
  end

  // Match nothing while the link drains
  assign hit = lookup_valid && lookup_gen == head_gen && !link_draining;

  // Decide each flit as its head leaves the receive buffer
  // The entry is freed at the edge of its lookup, to leave no window in which the walk could free it too.
  assign take_head = buffer_valid && buffer_ready && buffer_beat == 2'd0;
  assign completion_read = take_head && head_kind == 2'd2;
  assign completion_free = completion_read && hit;
  assign forward = buffer_beat == 2'd0 ? !(head_kind == 2'd2 && !hit) : !dropping;

  always_ff @(posedge clk) begin
    if (rst) begin
      dropping <= 1'b0;
      ev_stale <= 1'b0;
    end else begin
      if (take_head) begin
        dropping <= head_kind == 2'd2 && !hit;
      end
      ev_stale <= completion_read && !hit;
    end
  end

  // Hold the beat while its saved header is read
  assign merge_ready = !merge_valid || deliver_ready;
  assign buffer_ready = !fetch_valid || merge_ready;
  assign fetch_load = buffer_valid && buffer_ready && forward;
  assign merge_load = fetch_valid && merge_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_valid <= 1'b0;
      merge_valid <= 1'b0;
      completion_read_delayed <= 1'b0;
    end else begin
      fetch_valid <= fetch_load || (fetch_valid && !merge_ready);
      merge_valid <= merge_load || (merge_valid && !deliver_ready);
      completion_read_delayed <= completion_read;
    end
  end

  llr_clock_gate u_fetch_gate (
    .clk         (clk),
    .enable      (fetch_load),
    .test_enable (scan_en),
    .gated_clk   (fetch_clk)
  );

  always_ff @(posedge fetch_clk) begin
    fetch_data <= buffer_data;
    fetch_beat <= buffer_beat;
    fetch_restore <= completion_free;
  end

  // Restore tag and requester in the merge stage
  llr_clock_gate u_merge_gate (
    .clk         (clk),
    .enable      (merge_load),
    .test_enable (scan_en),
    .gated_clk   (merge_clk)
  );

  always_ff @(posedge merge_clk) begin
    merge_data <= fetch_data;
    merge_beat <= fetch_beat;
    merge_restore <= fetch_restore;
  end

  always_ff @(posedge clk) begin
    if (completion_read_delayed) begin
      restored_tag <= ram_read_data[31:4];
    end
  end

  assign deliver_valid = merge_valid;
  assign deliver_last = merge_beat == 2'd3;
  assign deliver_data = {merge_data[511:32], merge_restore ? restored_tag : merge_data[31:4], merge_data[3:0]};

  // Buffer one header write
  always_ff @(posedge clk) begin
    if (rst) begin
      pending_write <= 1'b0;
    end else begin
      pending_write <= ot_alloc || (pending_write && !write_go);
    end
  end

  llr_clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (ot_alloc),
    .test_enable (scan_en),
    .gated_clk   (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    pending_address <= ot_free_entry;
    pending_header <= ot_alloc_header;
  end

  // Share the payload port: completion reads, then the write, then the walk
  assign write_go = pending_write && !completion_read;
  assign ram_enable = completion_read || write_go || walk_read;

  always_comb begin
    if (completion_read) begin
      ram_address = head_entry;
    end else if (pending_write) begin
      ram_address = pending_address;
    end else begin
      ram_address = walk_entry;
    end
  end

  llr_sram_128x64 u_payload (
    .clk        (clk),
    .enable     (ram_enable),
    .write      (write_go),
    .address    (ram_address),
    .write_data (pending_header),
    .read_data  (ram_read_data)
  );

  // Walk the table after the link goes down
  // The walk pauses while a completion head waits in the receive buffer, because both could otherwise free one entry.
  assign walk_start = link_down && !down_delayed;

  always_comb begin
    walk_entry_valid = 1'b0;
    for (int entry = 0; entry < OT_ENTRIES; entry++) begin
      if (walk_entry == 7'(entry)) begin
        walk_entry_valid = entry_valid[entry];
      end
    end
  end

  assign walk_read = walk_active && walk_entry_valid && !head_completion && !pending_write
                     && !poisoned_valid && !walk_read_delayed;
  assign walk_step = walk_active && (!walk_entry_valid || walk_read);

  always_ff @(posedge clk) begin
    if (rst) begin
      down_delayed <= 1'b1;
      walk_active <= 1'b0;
      walk_busy <= 1'b0;
      walk_entry <= '0;
      walk_read_delayed <= 1'b0;
    end else begin
      down_delayed <= link_down;
      walk_read_delayed <= walk_read;
      if (walk_start) begin
        walk_active <= 1'b1;
        walk_busy <= 1'b1;
        walk_entry <= '0;
      end else begin
        if (walk_step) begin
          walk_entry <= walk_entry + 7'd1;
          walk_active <= walk_entry != 7'(OT_ENTRIES - 1);
        end
        if (!walk_active && !walk_read_delayed && !poisoned_valid) begin
          walk_busy <= 1'b0;
        end
      end
    end
  end

  assign ot_walk_busy = walk_busy || walk_start;

  // Send poisoned completions from the walk, or at once for a request on a down or draining link
  // New requests are taken only after the walk has finished, which keeps the register to one source at a time.
  assign poison_ready = !poisoned_valid && !walk_busy;
  assign poison_accept = poison_valid && poison_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      poisoned_valid <= 1'b0;
      ev_poison <= 1'b0;
    end else begin
      poisoned_valid <= walk_read_delayed || poison_accept || (poisoned_valid && !poisoned_ready);
      ev_poison <= poisoned_valid && poisoned_ready;
    end
  end

  llr_clock_gate u_poisoned_gate (
    .clk         (clk),
    .enable      (walk_read_delayed || poison_accept),
    .test_enable (scan_en),
    .gated_clk   (poisoned_clk)
  );

  always_ff @(posedge poisoned_clk) begin
    if (walk_read_delayed) begin
      poisoned_header <= {ram_read_data[63:2], 2'd2};
    end else begin
      poisoned_header <= {poison_header[63:2], 2'd2};
    end
  end

  // Ignore the kind bits, which are always replaced
  logic [3:0] unused_kind;
  assign unused_kind = {ram_read_data[1:0], poison_header[1:0]};

  // Update the state array
  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= '0;
      for (int entry = 0; entry < OT_ENTRIES; entry++) begin
        entry_gen[entry] <= '0;
      end
    end else begin
      for (int entry = 0; entry < OT_ENTRIES; entry++) begin
        if (ot_alloc && ot_free_entry == 7'(entry)) begin
          entry_valid[entry] <= 1'b1;
        end
        if (completion_free && head_entry == 7'(entry)) begin
          entry_valid[entry] <= 1'b0;
        end
        if (walk_read && walk_entry == 7'(entry)) begin
          entry_valid[entry] <= 1'b0;
          entry_gen[entry] <= entry_gen[entry] + 2'd1;
        end
      end
    end
  end

  // Find the first free entry in each group of eight
  always_ff @(posedge clk) begin
    for (int group = 0; group < GROUPS; group++) begin
      search_any[group] <= 1'b0;
      search_index[group] <= '0;
      search_gen[group] <= '0;
      for (int slot = 7; slot >= 0; slot--) begin
        if (group * 8 + slot < OT_ENTRIES) begin
          if (!entry_valid[group * 8 + slot]) begin
            search_any[group] <= 1'b1;
            search_index[group] <= 3'(slot);
            search_gen[group] <= entry_gen[group * 8 + slot];
          end
        end
      end
    end
  end

  // Pick the first group with a free entry
  always_ff @(posedge clk) begin
    for (int group = GROUPS - 1; group >= 0; group--) begin
      if (search_any[group]) begin
        ot_free_entry <= {4'(group), search_index[group]};
        ot_free_gen <= search_gen[group];
      end
    end
  end

  // Return credits, one per cycle
  assign credits_added = 7'(completion_free) + 7'(walk_read) + 7'(poison_accept)
                         + (credit_start && !credits_granted ? 7'(OT_ENTRIES) : 7'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      credits_granted <= 1'b0;
      credits_owed <= '0;
      mesh_tx_credit <= 1'b0;
    end else begin
      if (credit_start) begin
        credits_granted <= 1'b1;
      end
      credits_owed <= credits_owed + credits_added - 7'(credits_owed != 7'd0);
      mesh_tx_credit <= credits_owed != 7'd0;
    end
  end

endmodule
