// Retry buffer

module llr_retry_buffer (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         enable,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [511:0] write_data,
  output logic [511:0] read_data
);

  logic [511:0] sram_data;
  logic         read_issued;
  logic         read_clk;

  // Four macros side by side
  for (genvar slice = 0; slice < 4; slice++) begin : g_slice
    llr_sram_256x128 u_sram (
      .clk        (clk),
      .enable     (enable),
      .write      (write),
      .address    (address),
      .write_data (write_data[128*slice +: 128]),
      .read_data  (sram_data[128*slice +: 128])
    );
  end

  // Register the read data once
  always_ff @(posedge clk) begin
    if (rst) begin
      read_issued <= 1'b0;
    end else begin
      read_issued <= enable & ~write;
    end
  end

  llr_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_issued),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= sram_data;
  end

endmodule
