// Register file

module llr_regs #(
  parameter int OT_ENTRIES = 48
) (
  input  logic             clk,
  input  logic             rst,

  input  logic             host_request,
  input  logic [11:2]      host_address,
  input  logic             host_write,
  input  logic [19:0]      host_write_data,
  output logic             host_acknowledge,
  output logic [31:0]      host_read_data,
  output logic             host_error,

  input  logic [1:0][2:0]  link_state,
  input  logic [1:0]       steer_half,
  input  logic [1:0]       steer_upper,
  input  logic [1:0][67:0] steer_failed,
  input  logic [1:0][3:0]  error_code,
  input  logic [1:0]       ev_error,
  input  logic [1:0]       ev_retrain,
  input  logic [1:0]       ev_down,
  input  logic [1:0]       ev_retrain_ok,
  input  logic [1:0]       ev_init_ok,
  output logic [15:0]      drain_cycles,
  output logic [19:0]      retrain_timeout,
  output logic [1:0]       link_enable,
  output logic [1:0]       link_revive,

  input  logic [1:0]       ev_retry,
  input  logic [1:0][1:0]  ev_protocol,
  input  logic [1:0]       ev_drop,
  input  logic [1:0]       ev_stale,
  input  logic [1:0]       ev_poison,
  input  logic [1:0][7:0]  tx_next_seq,
  input  logic [1:0][7:0]  tx_oldest_seq,
  input  logic [1:0][7:0]  rx_expected_seq,
  input  logic [1:0]       ot_walk_busy,
  input  logic [1:0]       link_draining,

  output logic             irq
);

  localparam logic [23:0] ID_CODE = 24'h4C4C52;
  localparam logic [15:0] DRAIN_RESET = 16'd4096;
  localparam logic [19:0] TIMEOUT_RESET = 20'd4096;
  localparam int COUNTERS = 7;

  logic                           request_sync;
  logic                           request_last;
  logic                           respond;
  logic                           access;
  logic                           write_access;
  logic                           global_region;
  logic [1:0]                     link_region;
  logic                           link_select;
  logic [5:0]                     word;
  logic [31:0]                    read_value;
  logic                           read_hit;
  logic [1:0][3:0]                irq_status;
  logic [1:0][3:0]                irq_mask;
  logic [1:0][3:0]                irq_event;
  logic [1:0][3:0]                last_error_code;
  logic [1:0][COUNTERS-1:0][1:0]  count_step;
  logic [1:0][COUNTERS-1:0][16:0] count_sum;
  logic [1:0][COUNTERS-1:0]       count_clear;
  logic [1:0][COUNTERS-1:0][15:0] count;

  llr_sync u_request_sync (
    .clk (clk),
    .d   (host_request),
    .q   (request_sync)
  );

  // Answer each request once
  // request_last resets high, so a request that is still raised when the core leaves reset
  // is answered with an error and not performed.
  always_ff @(posedge clk) begin
    if (rst) begin
      request_last <= 1'b1;
      host_acknowledge <= 1'b0;
    end else begin
      request_last <= request_sync;
      host_acknowledge <= request_sync;
    end
  end

  assign respond = request_sync && !host_acknowledge;
  assign access = respond && !request_last;
  assign write_access = access && host_write;

  // Decode the address
  assign word = host_address[7:2];
  assign global_region = host_address[11:8] == 4'h0;
  assign link_region[0] = host_address[11:8] == 4'h1;
  assign link_region[1] = host_address[11:8] == 4'h2;
  assign link_select = host_address[9];

  // Select the read data
  always_comb begin
    read_value = '0;
    read_hit = 1'b1;
    if (global_region) begin
      case (word)
        6'h00: read_value = {ID_CODE, 8'(OT_ENTRIES)};
        6'h01: read_value = {16'b0, drain_cycles};
        6'h02: read_value = {12'b0, retrain_timeout};
        6'h03: read_value = {20'b0, irq_status[1], 4'b0, irq_status[0]};
        6'h04: read_value = {20'b0, irq_mask[1], 4'b0, irq_mask[0]};
        default: read_hit = 1'b0;
      endcase
    end else if (link_region != 2'b00) begin
      case (word)
        6'h00: read_value = {31'b0, link_enable[link_select]};
        6'h01: read_value = {rx_expected_seq[link_select],
                             tx_oldest_seq[link_select],
                             tx_next_seq[link_select],
                             1'b0,
                             link_draining[link_select],
                             ot_walk_busy[link_select],
                             steer_upper[link_select],
                             steer_half[link_select],
                             link_state[link_select]};
        6'h02: read_value = steer_failed[link_select][31:0];
        6'h03: read_value = steer_failed[link_select][63:32];
        6'h04: read_value = {28'b0, steer_failed[link_select][67:64]};
        6'h05: read_value = {16'b0, count[link_select][0]};
        6'h06: read_value = {16'b0, count[link_select][1]};
        6'h07: read_value = {28'b0, last_error_code[link_select]};
        6'h08: read_value = {16'b0, count[link_select][2]};
        6'h09: read_value = {16'b0, count[link_select][3]};
        6'h0A: read_value = {16'b0, count[link_select][4]};
        6'h0B: read_value = {16'b0, count[link_select][5]};
        6'h0C: read_value = {16'b0, count[link_select][6]};
        default: read_hit = 1'b0;
      endcase
    end else begin
      read_hit = 1'b0;
    end
  end

  // Hold the answer until the request falls
  always_ff @(posedge clk) begin
    if (respond) begin
      host_read_data <= read_value;
      host_error <= !read_hit || request_last;
    end
  end

  // Global registers
  always_ff @(posedge clk) begin
    if (rst) begin
      drain_cycles <= DRAIN_RESET;
      retrain_timeout <= TIMEOUT_RESET;
      irq_mask <= '0;
    end else if (write_access && global_region) begin
      if (word == 6'h01) begin
        drain_cycles <= host_write_data[15:0];
      end
      if (word == 6'h02) begin
        retrain_timeout <= host_write_data[19:0];
      end
      if (word == 6'h04) begin
        irq_mask <= {host_write_data[11:8], host_write_data[3:0]};
      end
    end
  end

  for (genvar link = 0; link < 2; link++) begin : g_link

    // Collect the events of the link
    assign irq_event[link] = {|ev_protocol[link], ev_init_ok[link], ev_retrain_ok[link], ev_down[link]};
    assign count_step[link] = {ev_protocol[link],
                               {1'b0, ev_stale[link]},
                               {1'b0, ev_drop[link]},
                               {1'b0, ev_poison[link]},
                               {1'b0, ev_retrain[link]},
                               {1'b0, ev_error[link]},
                               {1'b0, ev_retry[link]}};

    // Clear status bits written with 1, events first
    always_ff @(posedge clk) begin
      if (rst) begin
        irq_status[link] <= '0;
      end else if (write_access && global_region && word == 6'h03) begin
        irq_status[link] <= (irq_status[link] & ~host_write_data[8*link +: 4]) | irq_event[link];
      end else begin
        irq_status[link] <= irq_status[link] | irq_event[link];
      end
    end

    // Write the link control
    always_ff @(posedge clk) begin
      if (rst) begin
        link_enable[link] <= 1'b1;
        link_revive[link] <= 1'b0;
      end else begin
        link_revive[link] <= write_access && link_region[link] && word == 6'h00 && host_write_data[1];
        if (write_access && link_region[link] && word == 6'h00) begin
          link_enable[link] <= host_write_data[0];
        end
      end
    end

    // Record the last error code
    always_ff @(posedge clk) begin
      if (rst) begin
        last_error_code[link] <= '0;
      end else if (ev_error[link]) begin
        last_error_code[link] <= error_code[link];
      end
    end

    // Count events, saturating
    // A write of any value clears a counter and wins over an event in the same cycle.
    for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
      localparam logic [5:0] WORD = (index < 2) ? 6'(index + 5) : 6'(index + 6);

      assign count_clear[link][index] = write_access && link_region[link] && word == WORD;
      assign count_sum[link][index] = {1'b0, count[link][index]} + {15'd0, count_step[link][index]};

      always_ff @(posedge clk) begin
        if (rst || count_clear[link][index]) begin
          count[link][index] <= '0;
        end else if (count_sum[link][index][16]) begin
          count[link][index] <= 16'hFFFF;
        end else begin
          count[link][index] <= count_sum[link][index][15:0];
        end
      end
    end

  end

  // Drive the interrupt
  always_ff @(posedge clk) begin
    if (rst) begin
      irq <= 1'b0;
    end else begin
      irq <= |(irq_status & irq_mask);
    end
  end

endmodule
