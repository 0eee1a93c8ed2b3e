# Hold repair on the routed design

source flow/common.tcl
source flow/settings/route.tcl
source flow/routed_edit.tcl

open_built_stage 10_route
set_layer_ranges
set_dont_use $dont_use_cells
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]

# Route on the gcell grid again, since the database keeps no global routes, and follow the edits from here
global_route
global_route -start_incremental

# Time on extracted wires, as sign-off does
extract_parasitics -ext_model_file $extraction_rules -for_timing
report_corners 10_hold_before_repair

# Repair hold with the margin that sign-off's own extraction needs
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}
repair_hold $routed_hold_margin

# Find the new and resized cells, and the nets whose pins changed
set changed {}
set nets {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} continue
    lappend changed $inst
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
            lappend nets [$iterm getNet]
        }
    }
}
set nets [lsort -unique $nets]
puts "Hold repair changed [llength $changed] cells on [llength $nets] nets"

# Legalize the changed cells alone, then route their nets again
legalize_alone $changed
global_connect
reroute_nets $nets hold

# Write the layout before extraction, which drops the router's patches
save_stage 10_hold

extract_parasitics -ext_model_file $extraction_rules -for_timing
report_corners 10_hold
