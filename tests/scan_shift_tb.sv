// Scan shift testbench
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int MAX_CYCLES = 20000;
  localparam real PERIOD_NS = 10.0;
  localparam logic [63:0] MIXED = 64'hC3A5_96F0_1E2D_7B48;

  logic         clk = 0;
  logic         rst_n = 1;
  logic         apb_pclk = 0;
  logic         apb_presetn = 1;
  logic         test_mode = 1;
  logic         scan_en = 1;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  logic         mesh0_tx_valid = 0, mesh1_tx_valid = 0;
  logic         mesh0_tx_ready, mesh1_tx_ready;
  logic [511:0] mesh0_tx_data = '0, mesh1_tx_data = '0;
  logic         mesh0_tx_credit, mesh1_tx_credit;
  logic         mesh0_rx_valid, mesh1_rx_valid;
  logic         mesh0_rx_ready = 0, mesh1_rx_ready = 0;
  logic [511:0] mesh0_rx_data, mesh1_rx_data;
  logic         mesh0_rx_poison, mesh1_rx_poison;

  logic         adp0_tx_valid, adp1_tx_valid;
  logic         adp0_tx_ready = 0, adp1_tx_ready = 0;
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

  int length [CHAINS];
  int invert [CHAINS];
  int longest;
  int flush;
  int cycles;
  logic [CHAINS-1:0] seen [MAX_CYCLES];

  // Bit shifted into a chain at one rising edge
  // Each chain has its own offsets, so that two chains that are swapped or shorted differ.
  function automatic logic stimulus(int chain, int shift);
    int walk = flush + 2 * chain;
    int alternate = flush + 40;
    int mixed = alternate + 32;
    if (shift == walk) return 1'b1;
    if (shift >= alternate && shift < mixed) return logic'((shift + chain) % 2);
    if (shift >= mixed && shift < mixed + 64) return MIXED[(shift - mixed + 5 * chain) % 64];
    return 1'b0;
  endfunction

  initial begin
    automatic int failed = 0;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
        $display("no length for chain %0d", chain);
        $fatal(1, "SCAN FAIL");
      end
      if (!$value$plusargs($sformatf("invert%0d=%%d", chain), invert[chain])) invert[chain] = 0;
      if (length[chain] > longest) longest = length[chain];
    end
    if (longest == 0) longest = MAX_CYCLES / 4;
    flush = longest + 8;
    cycles = flush + 40 + 32 + 64 + longest + 8;
    if (cycles > MAX_CYCLES) $fatal(1, "SCAN FAIL: chains too long for %0d cycles", MAX_CYCLES);
    $display("shifting %0d cycles at %.1f ns on both clocks", cycles, PERIOD_NS);

    // Shift, with data set up half a period ahead of each rising edge
    for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = stimulus(chain, 0);
    for (int shift = 0; shift < cycles; shift++) begin
      #(PERIOD_NS / 2);
      clk = 1;
      apb_pclk = 1;
      #(PERIOD_NS / 2);
      clk = 0;
      apb_pclk = 0;
      seen[shift] = scan_out;
      for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = stimulus(chain, shift + 1);
      if (shift % 500 == 499) $display("  %0d of %0d shifts", shift + 1, cycles);
    end

    // Compare each chain with its input, delayed by its length
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int walk = flush + 2 * chain;
      automatic int measured = -1;
      automatic int wrong = 0;
      automatic int compared = 0;
      automatic int first_wrong = -1;
      for (int shift = walk + 1; shift < cycles && measured < 0; shift++)
        if (seen[shift][chain] !== seen[walk][chain]) measured = shift - walk + 1;
      if (length[chain] > 0) begin
        for (int shift = length[chain] - 1; shift < cycles; shift++) begin
          automatic logic expected = stimulus(chain, shift - length[chain] + 1) ^ logic'(invert[chain]);
          compared++;
          if (seen[shift][chain] !== expected) begin
            wrong++;
            if (first_wrong < 0) first_wrong = shift;
          end
        end
      end
      if (length[chain] > 0 && measured == length[chain] && wrong == 0) begin
        $display("chain %2d: %4d flops, walking one after %4d shifts, %0d bits compared: pass",
                 chain, length[chain], measured, compared);
      end else begin
        failed++;
        $display("chain %2d: %4d flops expected, walking one %s, %0d of %0d bits wrong%s: FAIL",
                 chain, length[chain], measured < 0 ? "never out" : $sformatf("after %0d shifts", measured),
                 wrong, compared, first_wrong < 0 ? "" : $sformatf(" from shift %0d", first_wrong + 1));
      end
    end
    $display("%0d passed, %0d failed", CHAINS - failed, failed);
    if (failed) $fatal(1, "SCAN FAIL");
    $display("SCAN PASS");
    $finish;
  end

endmodule
