// Control outputs after reset
`timescale 1ps/1ps

module reset_x_tb;

  localparam int CLK_HALF_PS = 444;
  localparam int APB_HALF_PS = 5000;
  localparam int RESET_PS = 100000;
  localparam int CYCLES_AFTER = 200;

  logic         clk = 0;
  logic         rst_n = 1;
  logic         apb_pclk = 0;
  logic         apb_presetn = 1;
  logic         test_mode = 0;
  logic         scan_en = 0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  logic         mesh0_tx_valid = 0, mesh1_tx_valid = 0;
  logic         mesh0_tx_ready, mesh1_tx_ready;
  logic [511:0] mesh0_tx_data = '0, mesh1_tx_data = '0;
  logic         mesh0_tx_credit, mesh1_tx_credit;
  logic         mesh0_rx_valid, mesh1_rx_valid;
  logic         mesh0_rx_ready = 1, mesh1_rx_ready = 1;
  logic [511:0] mesh0_rx_data, mesh1_rx_data;
  logic         mesh0_rx_poison, mesh1_rx_poison;

  logic         adp0_tx_valid, adp1_tx_valid;
  logic         adp0_tx_ready = 1, adp1_tx_ready = 1;
  logic [543:0] adp0_tx_lanes, adp1_tx_lanes;
  logic         adp0_tx_first, adp1_tx_first;
  logic         adp0_tx_replay, adp1_tx_replay;
  logic [7:0]   adp0_tx_seq, adp1_tx_seq;
  logic         adp0_rx_valid = 0, adp1_rx_valid = 0;
  logic         adp0_rx_ready, adp1_rx_ready;
  logic [511:0] adp0_rx_data = '0, adp1_rx_data = '0;
  logic [7:0]   adp0_rx_seq = '0, adp1_rx_seq = '0;
  logic         adp0_rx_first = 0, adp1_rx_first = 0;
  logic         adp0_ack_valid = 0, adp1_ack_valid = 0;
  logic [7:0]   adp0_ack_seq = '0, adp1_ack_seq = '0;
  logic         adp0_retry_valid = 0, adp1_retry_valid = 0;
  logic [7:0]   adp0_retry_seq = '0, adp1_retry_seq = '0;
  logic         adp0_err_valid = 0, adp1_err_valid = 0;
  logic [3:0]   adp0_err_code = '0, adp1_err_code = '0;
  logic [67:0]  adp0_err_lanes = '0, adp1_err_lanes = '0;
  logic         adp0_phy_req, adp1_phy_req;
  logic [1:0]   adp0_phy_kind, adp1_phy_kind;
  logic         adp0_phy_half, adp1_phy_half;
  logic         adp0_phy_done = 0, adp1_phy_done = 0;
  logic         adp0_phy_ok = 0, adp1_phy_ok = 0;
  logic         adp0_phy_far_init = 0, adp1_phy_far_init = 0;

  logic         apb_psel = 0, apb_penable = 0, apb_pwrite = 0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready, apb_pslverr;
  logic         irq;

  d2d_llr dut (.*);

  always #(CLK_HALF_PS) clk = ~clk;
  always #(APB_HALF_PS) apb_pclk = ~apb_pclk;

  // Every control output, data buses aside
  localparam int OUTPUTS = 25;
  string names [OUTPUTS] = '{
    "mesh0_tx_ready", "mesh0_tx_credit", "mesh0_rx_valid", "mesh0_rx_poison",
    "mesh1_tx_ready", "mesh1_tx_credit", "mesh1_rx_valid", "mesh1_rx_poison",
    "adp0_tx_valid", "adp0_tx_first", "adp0_tx_replay", "adp0_rx_ready",
    "adp0_phy_req", "adp0_phy_kind", "adp0_phy_half",
    "adp1_tx_valid", "adp1_tx_first", "adp1_tx_replay", "adp1_rx_ready",
    "adp1_phy_req", "adp1_phy_kind", "adp1_phy_half",
    "irq", "apb_pready", "apb_pslverr"
  };
  logic [15:0] values [OUTPUTS];

  always_comb begin
    values = '{
      16'(mesh0_tx_ready), 16'(mesh0_tx_credit), 16'(mesh0_rx_valid), 16'(mesh0_rx_poison),
      16'(mesh1_tx_ready), 16'(mesh1_tx_credit), 16'(mesh1_rx_valid), 16'(mesh1_rx_poison),
      16'(adp0_tx_valid), 16'(adp0_tx_first), 16'(adp0_tx_replay), 16'(adp0_rx_ready),
      16'(adp0_phy_req), 16'(adp0_phy_kind), 16'(adp0_phy_half),
      16'(adp1_tx_valid), 16'(adp1_tx_first), 16'(adp1_tx_replay), 16'(adp1_rx_ready),
      16'(adp1_phy_req), 16'(adp1_phy_kind), 16'(adp1_phy_half),
      16'(irq), 16'(apb_pready), 16'(apb_pslverr)
    };
  end

  int first_unknown [OUTPUTS];

  initial begin
    automatic int failed = 0;
    foreach (first_unknown[index]) first_unknown[index] = -1;

    // Assert both resets with the clocks running, from an unknown state
    #2000;
    $display("asserting rst_n and apb_presetn at %0d ps", $time);
    rst_n = 0;
    apb_presetn = 0;
    #(RESET_PS);
    rst_n = 1;
    apb_presetn = 1;
    $display("released both resets at %0d ps, after %0d clk and %0d apb_pclk cycles",
             $time, RESET_PS / (2 * CLK_HALF_PS), RESET_PS / (2 * APB_HALF_PS));

    // Look at every control output at each falling edge of clk
    for (int cycle = 0; cycle < CYCLES_AFTER; cycle++) begin
      @(negedge clk);
      for (int index = 0; index < OUTPUTS; index++)
        if ($isunknown(values[index]) && first_unknown[index] < 0) first_unknown[index] = cycle;
      if (cycle % 50 == 49) $display("  %0d of %0d cycles after reset", cycle + 1, CYCLES_AFTER);
    end

    for (int index = 0; index < OUTPUTS; index++) begin
      if (first_unknown[index] >= 0) begin
        failed++;
        $display("%-16s unknown from cycle %0d after reset: FAIL", names[index], first_unknown[index]);
      end else begin
        $display("%-16s known: pass", names[index]);
      end
    end
    $display("%0d passed, %0d failed", OUTPUTS - failed, failed);
    if (failed) $fatal(1, "RESET X FAIL");
    $display("RESET X PASS");
    $finish;
  end

endmodule
