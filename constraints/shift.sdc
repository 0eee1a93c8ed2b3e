# Scan shift mode

# Clocks, both shifting at 100 MHz
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name apb_pclk -period 10000 [get_ports apb_pclk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Test controls
# The tester holds test_mode high in every test mode, which bypasses both reset synchronizers.
set_case_analysis 1 [get_ports test_mode]
# Scan enable is held high while shifting, so every flop loads its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# Drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# On-chip variation, doubled on the SRAMs, whose views are typical only
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256 */fakeram7_128x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256 */fakeram7_128x64}]

# Port budgets count from the mean clock arrival at the registers
# While shifting, every port has half the 10 ns shift period each way, against the clock of its registers.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set registers [at_mean_arrival apb_pclk]
set shift_budget 5000

# Test ports, the last scan chain on the APB clock
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_in scan_in\[$chain\]
    lappend core_scan_out scan_out\[$chain\]
}
set core_inputs [get_ports [concat {test_mode scan_en} $core_scan_in]]
set core_outputs [get_ports $core_scan_out]
set apb_inputs [get_ports {scan_in[15]}]
set apb_outputs [get_ports {scan_out[15]}]

# Adapter, both links
lappend core_inputs {*}[get_ports {adp*_tx_ready adp*_rx_valid adp*_rx_data* adp*_rx_seq* adp*_rx_first adp*_ack_* adp*_retry_* adp*_err_* adp*_phy_done adp*_phy_ok adp*_phy_far_init}]
lappend core_outputs {*}[get_ports {adp*_tx_valid adp*_tx_lanes* adp*_tx_first adp*_tx_replay adp*_tx_seq* adp*_rx_ready adp*_phy_req adp*_phy_kind* adp*_phy_half}]

# Mesh stop, both links
lappend core_inputs {*}[get_ports {mesh*_tx_valid mesh*_tx_data* mesh*_rx_ready}]
lappend core_outputs {*}[get_ports {mesh*_tx_ready mesh*_tx_credit mesh*_rx_valid mesh*_rx_data* mesh*_rx_poison}]

# Interrupt
lappend core_outputs {*}[get_ports irq]

# APB
lappend apb_inputs {*}[get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
lappend apb_outputs {*}[get_ports {apb_prdata* apb_pready apb_pslverr}]

# Resets
# test_mode bypasses both reset synchronizers, so the tester drives the resets as ordinary inputs on their clocks.
lappend core_inputs {*}[get_ports rst_n]
lappend apb_inputs {*}[get_ports apb_presetn]

# Budgets of both groups
set_input_delay {*}$core -max $shift_budget $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max $shift_budget $core_outputs
set_output_delay {*}$core -min 0 $core_outputs
set_input_delay {*}$registers -max $shift_budget $apb_inputs
set_input_delay {*}$registers -min 0 $apb_inputs
set_output_delay {*}$registers -max $shift_budget $apb_outputs
set_output_delay {*}$registers -min 0 $apb_outputs

# APB to core crossing
# The two clocks stay asynchronous while shifting, and the functional crossing keeps the bound it has in functional mode.
set_max_delay 888.889 -ignore_clock_latency -from [get_clocks apb_pclk] -to [get_clocks clk]
# Data held stable across a synchronized handshake has no hold race with the capturing clock.
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks clk]

# Core reset into the APB domain
# The port is timed against clk, and in shift it keeps its 5 ns budget into the APB domain's flops too. The
# one-period bound above is for the handshake registers, so this more specific bound takes the port's paths.
set_max_delay 10000 -from [get_ports rst_n] -to [get_clocks apb_pclk]

# Core to APB crossing
# The two clocks stay asynchronous while shifting, and the functional crossing keeps the bound it has in functional mode.
set_max_delay 888.889 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_pclk]
# Data held stable across a synchronized handshake has no hold race with the capturing clock.
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_pclk]
