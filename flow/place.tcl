# Global placement and first repair

source flow/common.tcl
source flow/settings/place.tcl

open_stage 5_scan
set_layer_ranges
set_dont_use $dont_use_cells

# Stop at anything untimed
check_constrained

# Place for timing and routing
global_placement -timing_driven -routability_driven -density $place_density

# Buffer the ports and repair slew, capacitance and fanout
# The test inputs are held by case analysis, which buffer_ports passes over, so they get their buffers here.
estimate_parasitics -placement
buffer_ports
foreach port {test_mode scan_en} {
    buffer_input $port
}
repair_design

# Legalize and check
detailed_placement
check_placement -verbose
check_constrained

report_design_area
save_stage 6_place
