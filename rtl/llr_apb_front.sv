// APB front end

module llr_apb_front (
  input  logic        apb_pclk,
  input  logic        rst,
  input  logic        core_active,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  output logic        host_request,
  output logic [11:2] host_address,
  output logic        host_write,
  output logic [19:0] host_write_data,
  input  logic        host_acknowledge,
  input  logic [31:0] host_read_data,
  input  logic        host_error
);

  logic acknowledge_sync;
  logic core_active_sync;
  logic [2:0] request_age;
  logic start;
  logic refuse;
  logic abort;
  logic answer;
  logic finish;

  llr_sync u_acknowledge_sync (
    .clk (apb_pclk),
    .d   (host_acknowledge),
    .q   (acknowledge_sync)
  );

  llr_sync u_core_active_sync (
    .clk (apb_pclk),
    .d   (core_active),
    .q   (core_active_sync)
  );

  // Start once the previous handshake has closed
  assign start = apb_psel && !host_request && !apb_pready && !acknowledge_sync && !rst;

  // Refuse while the core is in reset
  assign refuse = start && !core_active_sync;

  // Abort a request that the core can no longer answer
  // Abort only a request that is four cycles old. The core has then surely been in reset since the request rose, so it
  // either lost the access in that reset or will answer it as stale. A younger request waits for its answer instead.
  assign abort = host_request && !acknowledge_sync && !core_active_sync && request_age == 3'd4;

  assign answer = host_request && acknowledge_sync;
  assign finish = refuse || abort || answer;

  // Hold the access for the core
  // These flops have no reset, so an APB reset never changes them under a request that the core
  // may still take. No register is wider than 20 bits, so the upper write data is not held.
  always_ff @(posedge apb_pclk) begin
    if (start) begin
      host_address <= apb_paddr[11:2];
      host_write <= apb_pwrite;
      host_write_data <= apb_pwdata[19:0];
    end
  end

  // Run the handshake
  always_ff @(posedge apb_pclk) begin
    if (rst) begin
      host_request <= 1'b0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
    end else begin
      host_request <= (start && core_active_sync) || (host_request && !finish);
      apb_pready <= finish;
      apb_pslverr <= refuse || abort || (answer && host_error);
    end
  end

  // Count the age of the request
  always_ff @(posedge apb_pclk) begin
    if (rst || !host_request) begin
      request_age <= '0;
    end else if (request_age != 3'd4) begin
      request_age <= request_age + 3'd1;
    end
  end

  // Return the read data
  always_ff @(posedge apb_pclk) begin
    if (answer) begin
      apb_prdata <= host_read_data;
    end
  end

  // Ignore penable, since an access starts in its setup phase
  logic [14:0] unused_inputs;
  assign unused_inputs = {apb_penable, apb_paddr[1:0], apb_pwdata[31:20]};

endmodule
