// Receive elastic buffer

module llr_rx_buffer (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         link_up,
  input  logic         link_stop,
  input  logic         link_init,
  input  logic         link_initializing,

  input  logic         adp_rx_valid,
  output logic         adp_rx_ready,
  input  logic [511:0] adp_rx_data,
  input  logic [7:0]   adp_rx_seq,
  input  logic         adp_rx_first,

  output logic         buffer_valid,
  input  logic         buffer_ready,
  output logic [511:0] buffer_data,
  output logic [1:0]   buffer_beat,

  output logic [7:0]   rx_expected_seq,
  output logic         ev_drop,
  output logic         ev_frame
);

  localparam int GROUPS = 8;

  logic         input_valid;
  logic         input_ready;
  logic [511:0] input_data;
  logic [7:0]   input_seq;
  logic         input_first;
  logic         input_beat;

  logic [7:0]   expected;
  logic [7:0]   expected_next;
  logic [5:0]   write_flit;
  logic [1:0]   write_beat;
  logic         framed;
  logic [1:0]   beat_index;
  logic         match;
  logic         write_enable;
  logic         flit_done;
  logic [1:0]   beats_written;
  logic         flit_open;
  logic [7:0]   used_beats;

  logic [7:0]   issue_pointer;
  logic [7:0]   capture_pointer;
  logic         read_issue;
  logic         read_pending;
  logic         capture;
  logic         squash;
  logic [GROUPS-1:0] read_select;

  logic [1:0]   bank_write;
  logic [1:0]   bank_read;
  logic [5:0]   bank_address [2];
  logic [511:0] bank_data [2];
  logic         capture_clk;

  // Register the adapter inputs at the pins
  always_ff @(posedge clk) begin
    input_valid <= adp_rx_valid;
    input_data <= adp_rx_data;
    input_seq <= adp_rx_seq;
    input_first <= adp_rx_first;
  end

  // Remember the ready that the adapter saw with the beat
  always_ff @(posedge clk) begin
    if (rst) begin
      input_ready <= 1'b0;
    end else begin
      input_ready <= adp_rx_ready;
    end
  end

  assign input_beat = input_valid && input_ready;

  // Frame the beats by their first flag
  // A first beat restarts the flit in progress, whose beats are then overwritten. A later beat with no flit in progress is dropped.
  assign framed = input_beat && (input_first || write_beat != 2'd0);
  assign beat_index = input_first ? 2'd0 : write_beat;

  // Compare with the expected sequence number
  assign match = input_seq == expected;
  assign write_enable = framed && match;
  assign flit_done = write_enable && beat_index == 2'd3;

  // Track the flit being written
  // The next expected number is kept ready in its own register, so that the compare alone sets the update.
  // A partly received flit survives a retrain or a link loss, because the adapter finishes it.
  always_ff @(posedge clk) begin
    if (rst) begin
      expected <= '0;
      expected_next <= 8'd1;
      write_flit <= '0;
      write_beat <= '0;
      ev_drop <= 1'b0;
      ev_frame <= 1'b0;
    end else begin
      ev_drop <= input_beat && input_first && !match;
      ev_frame <= input_beat && (input_first == (write_beat != 2'd0));
      if (link_init) begin
        expected <= '0;
        expected_next <= 8'd1;
        write_beat <= '0;
      end else begin
        if (flit_done) begin
          expected <= expected_next;
          expected_next <= expected_next + 8'd1;
          write_flit <= write_flit + 6'd1;
        end
        if (framed) begin
          write_beat <= beat_index + 2'd1;
        end
      end
    end
  end

  assign rx_expected_seq = expected;

  // Hold ready low while three more beats would not fit
  // The beat in the input register, the one under the current ready and the one under the next all need a slot.
  assign used_beats = {write_flit, write_beat} - capture_pointer;

  // Keep ready for the rest of a started flit while the link is not up
  // The count includes the beat in the input register. With one beat left, the ready on the pin may be taking it now,
  // so ready is raised only from a cycle in which it is low, and never stays high past the last beat.
  // An initialization discards the flit, so ready stays low through it until the link is up.
  assign beats_written = framed ? beat_index + 2'd1 : write_beat;
  assign flit_open = beats_written != 2'd0 && !(beats_written == 2'd3 && adp_rx_ready);

  always_ff @(posedge clk) begin
    if (rst) begin
      adp_rx_ready <= 1'b0;
    end else begin
      adp_rx_ready <= (link_up && !link_stop || flit_open && !link_initializing) && used_beats <= 8'd125;
    end
  end

  // Read whole flits, yielding the bank to a write
  assign read_issue = issue_pointer[7:2] != write_flit && !(write_enable && beat_index[0] == issue_pointer[0]);

  // Capture the read data or read the beat again
  // A read is issued before it is known that the read register will be free, and a beat that finds the register
  // still full is read again from the capture pointer.
  assign capture = read_pending && (!buffer_valid || buffer_ready);
  assign squash = read_pending && !capture;

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_pointer <= '0;
      capture_pointer <= '0;
      read_pending <= 1'b0;
      buffer_valid <= 1'b0;
    end else begin
      read_pending <= read_issue && !squash;
      if (squash) begin
        issue_pointer <= capture_pointer;
      end else if (read_issue) begin
        issue_pointer <= issue_pointer + 8'd1;
      end
      if (capture) begin
        capture_pointer <= capture_pointer + 8'd1;
      end
      buffer_valid <= capture || (buffer_valid && !buffer_ready);
    end
  end

  // Split the beats over two banks, odd beats in bank 1
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    assign bank_write[bank] = write_enable && beat_index[0] == 1'(bank);
    assign bank_read[bank] = read_issue && issue_pointer[0] == 1'(bank);
    assign bank_address[bank] = bank_write[bank] ? {write_flit[4:0], beat_index[1]} : issue_pointer[6:1];

    for (genvar half = 0; half < 2; half++) begin : g_half
      llr_sram_64x256 u_sram (
        .clk        (clk),
        .enable     (bank_write[bank] || bank_read[bank]),
        .write      (bank_write[bank]),
        .address    (bank_address[bank]),
        .write_data (input_data[256*half +: 256]),
        .read_data  (bank_data[bank][256*half +: 256])
      );
    end
  end

  // Replicate the bank select for the read multiplexer
  always_ff @(posedge clk) begin
    read_select <= {GROUPS{issue_pointer[0]}};
  end

  llr_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  // Register the read data
  always_ff @(posedge capture_clk) begin
    buffer_beat <= capture_pointer[1:0];
    for (int group = 0; group < GROUPS; group++) begin
      buffer_data[64*group +: 64] <= read_select[group] ? bank_data[1][64*group +: 64] : bank_data[0][64*group +: 64];
    end
  end

endmodule
