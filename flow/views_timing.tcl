# Parasitics and timing model of a routed revision at one corner

source flow/common.tcl
source flow/settings/route.tcl
source flow/settings/power.tcl

set revision $::env(VIEWS_REVISION)
set views $::env(VIEWS_DIR)
set corner $::env(VIEWS_CORNER)

# Open the routed design at this corner, the SRAMs' typical views included
foreach file [corner_libs $corner] {
    read_liberty $file
}
read_db $results/11_final.odb

# Time the netlist once before the constraints, so that the kit's notes on its own views are not taken for
# faults of the constraints
sta::worst_slack_cmd max
set ::clock_tree_built 1
read_constraints
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
foreach {layer resistance} $top_layer_resistance {
    set_layer_rc -layer $layer -resistance $resistance
}

# Take the router's own settings of the views, where the tools give any
if {[info exists ::env(VIEWS_HOOK)] && $::env(VIEWS_HOOK) ne ""} {
    source $::env(VIEWS_HOOK)
}

# Extract the routed wires and time on them
extract_parasitics -ext_model_file $extraction_rules
write_spef $views/${revision}_$corner.spef
read_spef $views/${revision}_$corner.spef
check_constrained
puts [format "Corner %s: worst setup %.1f ps, worst hold %.1f ps" $corner \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# Write the timing model of this corner alone
write_timing_model -library_name ${revision}_$corner -cell_name [[ord::get_db_block] getName] \
    $views/${revision}_$corner.lib
