# Global routing and repair on its wires

source flow/common.tcl
source flow/settings/cts.tcl
source flow/settings/route.tcl

open_built_stage 8_cts
set_layer_ranges
set_dont_use $dont_use_cells

# Route on the gcell grid and stop at any overflow
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $results/groute_congestion.rpt -verbose
estimate_parasitics -global_routing
report_corners 9_groute_before_repair

# Repair on the routed estimates, and reroute what moved
# The scan enable is held by case analysis but still switches in test, so its port net is buffered too.
global_route -start_incremental
repair_design -case_ports -slew_margin $slew_margin

# Repair slew on the test control trees with their case analysis lifted
# The timer gives a net that is held constant no slew, and sign-off read 542 ps on a scan enable branch
# that the repair had passed over. The functional mode holds both controls at 0, which is set again after.
set test_controls [get_ports {scan_en test_mode}]
unset_case_analysis $test_controls
repair_design -slew_margin $slew_margin
set_case_analysis 0 $test_controls

# Repair setup, then hold with the margin that extraction at sign-off needs
repair_timing -setup -setup_margin $setup_margin
repair_hold $route_hold_margin
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $results/groute_congestion_repaired.rpt

estimate_parasitics -global_routing
check_constrained
report_corners 9_groute
save_stage 9_groute
