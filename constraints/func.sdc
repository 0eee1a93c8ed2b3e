# Functional mode

# Clocks
create_clock -name clk -period 888.889 [get_ports clk]
create_clock -name apb_pclk -period 10000 [get_ports apb_pclk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Test controls
# test_mode is low in functional operation, so the reset synchronizers drive the resets and their bypass is idle.
set_case_analysis 0 [get_ports test_mode]
# The scan enable is low in functional operation, and every flop and clock gate then takes its functional input.
set_case_analysis 0 [get_ports scan_en]

# Drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# On-chip variation, doubled on the SRAMs, whose views are typical only
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256 */fakeram7_128x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256 */fakeram7_128x64}]

# Port budgets count from the mean clock arrival at the registers
# A revision with other budgets for the adapter outputs and mesh inputs sets them before it reads this file.
if {![info exists adapter_output_budget]} {
    set adapter_output_budget 356
}
if {![info exists mesh_input_budget]} {
    set mesh_input_budget 400
}
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set registers [at_mean_arrival apb_pclk]

# Adapter, both links
set adapter_inputs [get_ports {adp*_tx_ready adp*_rx_valid adp*_rx_data* adp*_rx_seq* adp*_rx_first adp*_ack_* adp*_retry_* adp*_err_* adp*_phy_done adp*_phy_ok adp*_phy_far_init}]
set_input_delay {*}$core -max 356 $adapter_inputs
set_input_delay {*}$core -min 0 $adapter_inputs

set adapter_outputs [get_ports {adp*_tx_valid adp*_tx_lanes* adp*_tx_first adp*_tx_replay adp*_tx_seq* adp*_rx_ready adp*_phy_req adp*_phy_kind* adp*_phy_half}]
set_output_delay {*}$core -max $adapter_output_budget $adapter_outputs
set_output_delay {*}$core -min 0 $adapter_outputs

# Mesh stop, both links
set mesh_inputs [get_ports {mesh*_tx_valid mesh*_tx_data* mesh*_rx_ready}]
set_input_delay {*}$core -max $mesh_input_budget $mesh_inputs
set_input_delay {*}$core -min 0 $mesh_inputs
# Drop both budgets once used, so that this file read again alone in the same session gives the base revision
unset adapter_output_budget mesh_input_budget

set mesh_outputs [get_ports {mesh*_tx_ready mesh*_tx_credit mesh*_rx_valid mesh*_rx_data* mesh*_rx_poison}]
set_output_delay {*}$core -max 400 $mesh_outputs
set_output_delay {*}$core -min 0 $mesh_outputs

# Interrupt
set_output_delay {*}$core -max 356 [get_ports irq]
set_output_delay {*}$core -min 0 [get_ports irq]

# Test ports, the last scan chain on the APB clock
set_input_delay {*}$core -max 356 [get_ports {test_mode scan_en}]
set_input_delay {*}$core -min 0 [get_ports {test_mode scan_en}]
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_in scan_in\[$chain\]
    lappend core_scan_out scan_out\[$chain\]
}
set_input_delay {*}$core -max 356 [get_ports $core_scan_in]
set_input_delay {*}$core -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core -max 356 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]
set_input_delay {*}$registers -max 356 [get_ports {scan_in[15]}]
set_input_delay {*}$registers -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$registers -max 356 [get_ports {scan_out[15]}]
set_output_delay {*}$registers -min 0 [get_ports {scan_out[15]}]

# APB
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_input_delay {*}$registers -max 5000 $apb_inputs
set_input_delay {*}$registers -min 0 $apb_inputs

set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_output_delay {*}$registers -max 5000 $apb_outputs
set_output_delay {*}$registers -min 0 $apb_outputs

# Resets
set_input_delay {*}$core -max 356 [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]
set_input_delay {*}$registers -max 5000 [get_ports apb_presetn]
set_input_delay {*}$registers -min 0 [get_ports apb_presetn]
# rst_n is asynchronous and only enters the core reset synchronizer, so it is bounded to one core period instead of timed.
set_max_delay 888.889 -ignore_clock_latency -from [get_ports rst_n]
# A synchronizer needs no hold margin on its asynchronous input.
set_false_path -hold -from [get_ports rst_n]
# apb_presetn is asynchronous and only enters the APB reset synchronizer, so it is bounded to one APB period instead of timed.
set_max_delay 10000 -ignore_clock_latency -from [get_ports apb_presetn]
# A synchronizer needs no hold margin on its asynchronous input.
set_false_path -hold -from [get_ports apb_presetn]

# APB to core crossing
# The request toggle passes a two-flop synchronizer, and the address and write data are held stable until the acknowledge returns, so one core period bounds these paths.
set_max_delay 888.889 -ignore_clock_latency -from [get_clocks apb_pclk] -to [get_clocks clk]
# Data held stable across a synchronized handshake has no hold race with the capturing clock.
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks clk]

# Core to APB crossing
# The acknowledge toggle passes a two-flop synchronizer, and the read data and error flag are held stable until the next request, so one core period bounds these paths.
set_max_delay 888.889 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_pclk]
# Data held stable across a synchronized handshake has no hold race with the capturing clock.
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_pclk]
