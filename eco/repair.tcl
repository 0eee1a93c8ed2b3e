# Repair of the ECO revision

source flow/common.tcl
source flow/settings/route.tcl
source flow/routed_edit.tcl
source eco/routing.tcl
source eco/settings.tcl
source eco/ports.tcl
source eco/clock_tree.tcl

# Stage read and stage written, and whether misses may be left for a later round
set repair_from $::env(REPAIR_FROM)
set repair_to $::env(REPAIR_TO)
set last_round $::env(REPAIR_LAST)

open_built_stage $repair_from
set_layer_ranges
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set moved_pins [get_ports $moved_ports]
set moved_bterms [lmap bterm [$block getBTerms] { expr {[string match $moved_ports [$bterm getName]] ? $bterm : [continue]} }]

# Time the layout with the moved pins on extracted wires
extract_parasitics -ext_model_file $extraction_rules -for_timing
check_constrained
set before [port_slack_table [concat $eco_port_groups moved_pins]]
puts [join $before \n]

# Find what misses on the extracted wires: setup under the margin, hold under zero, any slew, load or fanout
# violation, and a slew or load within the room that sign-off's extraction needs
proc find_misses {} {
    global eco_setup_margin eco_limit_room eco_bus_room moved_bterms
    set misses {}
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        set setup [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
        set hold [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
        puts [format "%-5s setup worst %7.1f ps, hold worst %7.1f ps" $corner $setup $hold]
        if {$setup < $eco_setup_margin} {
            dict set misses setup 1
        }
        if {$hold < 0} {
            dict set misses hold 1
        }
    }
    set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]
    set slew_room [expr {100.0 * [sta::max_slew_check_slack_limit]}]
    set load_room [expr {100.0 * [sta::max_capacitance_check_slack_limit]}]
    puts [format "Slew, load and fanout violations: %d, least room under the slew limit %.1f %%, under the load limit %.1f %%" \
        $limits $slew_room $load_room]
    if {$limits || $slew_room < $eco_limit_room || $load_room < $eco_limit_room} {
        dict set misses limits 1
    }
    set bus_room [slew_room [port_chain_nets $moved_bterms]]
    puts [format "Least room under the slew limit between the moved pins and their registers %.1f %%" $bus_room]
    if {$bus_room < $eco_bus_room} {
        dict set misses bus 1
    }
    return $misses
}
set misses [find_misses]

# Keep the clock network as it is, with every cell that it clocks
# A resized register would load its leaf otherwise, and the legalizer could move it off its place.
set clocks [clock_network $block $clock_ports]
foreach name [dict get $clocks nets] {
    [$block findNet $name] setDoNotTouch 1
}
set held {}
dict for {name sinks} [dict get $clocks sinks] {
    foreach sink $sinks {
        dict set held [string range $sink 0 [string last / $sink]-1] 1
    }
}
foreach name [concat [dict keys [dict get $clocks cells]] [dict keys $held]] {
    [$block findInst $name] setDoNotTouch 1
}
puts "Clock network held: [llength [dict get $clocks nets]] nets, [dict size [dict get $clocks cells]] cells,\
    [dict size $held] cells that it reaches"
set clock_start [clock_summary $clocks]

# Note every cell but fill as it stands: master, place and orientation
proc cell_states {} {
    global block fill_cells
    set states {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {$master in $fill_cells} continue
        dict set states [$inst getName] [list $master {*}[$inst getLocation] [$inst getOrient]]
    }
    return $states
}
set old_states [cell_states]

# Repair only what misses, without moving cells or changing logic
remove_fillers
global_route
global_route -start_incremental
# Repair slews with a small margin, since sign-off's extraction read pins of the lengthened wires up to 2.3% over
# the limit where the router's read them within it
if {[dict exists $misses limits]} {
    repair_design -slew_margin $eco_slew_margin
}

# Repair the moved bus again with its own room, every other signal net held for the while
if {[dict exists $misses bus]} {
    set bus_nets [port_chain_nets $moved_bterms]
    set held {}
    foreach net [$block getNets] {
        if {[$net getSigType] eq "SIGNAL" && ![$net isDoNotTouch] && ![dict exists $bus_nets [$net getName]]} {
            $net setDoNotTouch 1
            lappend held $net
        }
    }
    repair_design -slew_margin $eco_bus_room
    foreach net $held {
        $net setDoNotTouch 0
    }
}
if {[dict exists $misses setup]} {
    repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap -skip_remap -skip_gate_cloning \
        -skip_buffer_removal -skip_cell_moves -skip_last_gasp -skip_placing_again
}
if {[dict exists $misses hold]} {
    repair_timing -hold -hold_margin 0 -skip_cell_moves -skip_last_gasp -skip_placing_again
}
if {![dict size $misses]} {
    puts "Nothing misses, so nothing is repaired"
}

# Sort the cells into added, resized, moved and removed
set new_states [cell_states]
set changed {}
foreach kind {added resized moved removed} {
    dict set changed $kind {}
}
dict for {name state} $new_states {
    if {![dict exists $old_states $name]} {
        dict lappend changed added $name
    } elseif {[lindex $state 0] ne [lindex [dict get $old_states $name] 0]} {
        dict lappend changed resized $name
    } elseif {$state ne [dict get $old_states $name]} {
        dict lappend changed moved $name
    }
}
dict for {name state} $old_states {
    if {![dict exists $new_states $name]} {
        dict lappend changed removed $name
    }
}
dict for {kind names} $changed {
    puts [format "%-8s %5d %s" $kind [llength $names] [lrange $names 0 4]]
}
if {[llength [dict get $changed moved]]} {
    error "the repair moved [llength [dict get $changed moved]] cells that it should have left in place"
}

# Stop if the repair added a cell away from the nets of the moved pins and their boundary cells
set eco_nets [dict merge [signal_nets $moved_bterms [boundary_cells $moved_bterms]] [port_chain_nets $moved_bterms]]
set stray {}
foreach name [dict get $changed added] {
    set inst [$block findInst $name]
    set driver [[[signal_iterm $inst INPUT] getNet] getFirstOutput]
    set near [dict keys [signal_nets {} [concat [list $inst] [expr {$driver ne "NULL" ? [$driver getInst] : {}}]]]]
    if {![llength [lmap net $near { expr {[dict exists $eco_nets $net] ? $net : [continue]} }]]} {
        lappend stray $name
    }
}
if {[llength $stray]} {
    error "the repair added [llength $stray] cells away from the moved pins: [lrange $stray 0 9]"
}

# Legalize the new and resized cells alone: every other placed cell is locked for the while
set free {}
foreach name [concat [dict get $changed added] [dict get $changed resized]] {
    dict set free $name 1
}
if {[dict size $free]} {
    legalize_alone [lmap name [dict keys $free] { $block findInst $name }]
}
set legal_states [cell_states]
set shifted [lmap name [dict keys $free] {
    expr {[dict exists $old_states $name] && [lrange [dict get $old_states $name] 1 end] ne [lrange [dict get $legal_states $name] 1 end] ? $name : [continue]}
}]
puts "Legalized [dict size $free] new and resized cells, [llength $shifted] of the resized ones shifted: $shifted"

# Take the wires off every net of a new or resized cell, and route them again
set nets {}
foreach name [dict keys $free] {
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set nets [$net getName] $net
        }
    }
}
puts "Nets to route again: [dict size $nets]"
if {[dict size $nets]} {
    reroute_alone [dict values $nets] [dict get $clocks nets] $repair_to
}

# Stop if the clock network changed after all
if {[clock_summary [clock_network $block $clock_ports]] ne $clock_start} {
    error "the clock network changed in the repair"
}

# Write the layout before extraction, which drops the router's patches
save_stage $repair_to

# Report the ports and both corners on extracted wires
extract_parasitics -ext_model_file $extraction_rules -for_timing
check_constrained
set after [port_slack_table [concat $eco_port_groups moved_pins]]
set out [open $results/${repair_to}_ports.rpt w]
puts $out "Before the repair, with the moved pins\n[join $before \n]\n\nAfter the repair\n[join $after \n]\n"
foreach kind {added resized moved removed} {
    puts $out [format "%-8s %5d %s" $kind [llength [dict get $changed $kind]] [lrange [dict get $changed $kind] 0 9]]
}
close $out
puts [join $after \n]
report_corners $repair_to

# Stop in the last round if anything still misses, and take its layout away
# A round routes its nets with every other net held, so a wire can come out longer or on more vias than the global
# route that the repair estimated, and the next round repairs what that breaks.
set left [find_misses]
if {[dict size $left]} {
    if {$last_round} {
        file delete $results/$repair_to.odb
        error "misses are left after the last repair round: [dict keys $left]"
    }
    puts "Left for the next round: [dict keys $left]"
}
