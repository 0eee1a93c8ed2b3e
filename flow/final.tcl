# Fill, final checks, DEF and netlist

source flow/common.tcl
source flow/settings/route.tcl
source flow/settings/power.tcl

# Start from the last stage of the base flow, unless a revision names its own
set final_start [expr {[info exists ::env(FINAL_START)] ? $::env(FINAL_START) : "10_reset"}]
open_built_stage $final_start

# Fill every gap in the rows
filler_placement $fill_cells
global_connect
check_placement -verbose

# Check the routing once more with the fill in place
detailed_route -check_only -output_drc $results/final_drc.rpt
set file [open $results/final_drc.rpt]
set violations [regexp -all {violation type} [read $file]]
close $file
if {$violations || [file size $results/final_drc.rpt]} {
    error "$violations routing violations after fill, see $results/final_drc.rpt"
}
check_antennas
foreach {layer resistance} $top_layer_resistance {
    set_layer_rc -layer $layer -resistance $resistance
}
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $results/final_power_$net.rpt
}

# Write the layout before extraction, which drops the router's patches
save_stage 11_final
write_def $results/final.def
write_verilog -remove_cells $fill_cells $results/final.v

# Report timing on extracted wires
extract_parasitics -ext_model_file $extraction_rules -for_timing
check_constrained
report_corners final

# Report slew and load with the test controls free, since the timer leaves out nets that are held constant
unset_case_analysis [get_ports {scan_en test_mode}]
sta::redirect_file_begin $results/final_limits.rpt
report_check_types -max_slew -max_capacitance -violators
sta::redirect_file_end
