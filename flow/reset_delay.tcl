# Reset delay on the routed design

source flow/common.tcl
source flow/settings/route.tcl
source flow/routed_edit.tcl
source flow/settings/reset_delay.tcl

# Open the routed design in shift mode, whose removal check this stage mends
open_built_stage 10_hold
set_layer_ranges
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the reset pins of the synchronizer's flops, which share one net
set loads [get_pins -hierarchical $reset_delay_registers/$reset_delay_pin]
if {[llength $loads] != $reset_delay_count} {
    error "found [llength $loads] pins $reset_delay_registers/$reset_delay_pin, expected $reset_delay_count"
}
set iterms [lmap pin $loads { sta::sta_to_db_pin $pin }]
set reset_net [[lindex $iterms 0] getNet]
foreach iterm $iterms {
    if {[$iterm getNet] ne $reset_net} {
        error "[$iterm getName] is not on [$reset_net getName] like the other reset pins"
    }
}
puts "Reset pins on net [$reset_net getName]: [lmap iterm $iterms { $iterm getName }]"

# Route on the gcell grid again, since the database keeps no global routes, and follow the edits from here
global_route
global_route -start_incremental

# Put the delay cell between the net and these pins, at the centre of the flops
set x 0
set y 0
foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu / [llength $iterms]}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu / [llength $iterms]}]
}
insert_buffer -buffer_cell $reset_delay_cell -load_pins $loads -location [list $x $y] \
    -buffer_name reset_delay -net_name reset_delay_net
set delay_net [[lindex $iterms 0] getNet]
set delay_cell [[$delay_net getFirstOutput] getInst]
puts "Inserted [$delay_cell getName] ([[$delay_cell getMaster] getName]) driving [$delay_net getName]"
global_connect

# Legalize the new cell alone
legalize_alone [list $delay_cell]
set location [$delay_cell getLocation]
puts [format "Placed [$delay_cell getName] at %.3f %.3f um" \
    [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}]]

# Route the nets whose pins changed again
reroute_nets [list $reset_net $delay_net] reset_delay

# Write the layout before extraction, which drops the router's patches
save_stage 10_reset

# Report the reset checks at the synchronizer on extracted wires, both corners
extract_parasitics -ext_model_file $extraction_rules -for_timing
sta::redirect_file_begin $results/10_reset_timing.rpt
foreach corner {slow fast} {
    report_checks -scenes $corner -path_delay min -to $loads -format end -digits 1
    report_checks -scenes $corner -path_delay max -to $loads -format end -digits 1
}
report_checks -scenes fast -path_delay min -through [get_pins [$delay_cell getName]/Y] -digits 1
sta::redirect_file_end
set file [open $results/10_reset_timing.rpt]
puts [read $file]
close $file
