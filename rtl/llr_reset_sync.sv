// Reset synchronizer

module llr_reset_sync (
  input  logic clk,
  input  logic async_reset_n,
  input  logic test_mode,
  output logic sync_reset_n
);

  logic first_stage;
  logic second_stage;

  // Assert at once, release on the second edge
  always_ff @(posedge clk or negedge async_reset_n) begin
    if (!async_reset_n) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      second_stage <= first_stage;
    end
  end

  // Bypass in test mode so scan controls the reset directly
  assign sync_reset_n = test_mode ? async_reset_n : second_stage;

endmodule
