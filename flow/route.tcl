# Antennas and detailed routing

source flow/common.tcl
source flow/settings/route.tcl

open_built_stage 9_groute
set_layer_ranges
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Route again on the gcell grid, since the database keeps no global routes
global_route -congestion_report_file $results/route_congestion.rpt

# Repair antennas on the global routes
# The kit's technology LEF holds no antenna rules, so the check is expected to find nothing.
set antennas [check_antennas]
if {$antennas} {
    repair_antennas -jumper_only
}

# Route in detail and stop at any violation left
detailed_route -output_drc $results/route_drc.rpt -verbose 1
detailed_route -check_only -output_drc $results/route_drc_check.rpt
set file [open $results/route_drc_check.rpt]
set violations [regexp -all {violation type} [read $file]]
close $file
if {$violations || [file size $results/route_drc_check.rpt]} {
    error "$violations routing violations are left, see $results/route_drc_check.rpt"
}
check_antennas

save_stage 10_route
