# Pin move of the ECO revision

source flow/common.tcl
source flow/settings/pins.tcl
source flow/settings/route.tcl
source flow/routed_edit.tcl
source eco/routing.tcl
source eco/settings.tcl
source eco/ports.tcl
source eco/clock_tree.tcl

# Open the base's final layout under the ECO constraints
open_built_stage 11_final $::env(ECO_BASE)
set_layer_ranges
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Format a length in database units as microns
proc um {value} {
    global dbu
    format %.3f [expr {double($value) / $dbu}]
}

# Find the pins that move, west to east, each a single shape
set moving {}
foreach bterm [$block getBTerms] {
    if {![string match $moved_ports [$bterm getName]]} continue
    set bpins [$bterm getBPins]
    set boxes [expr {[llength $bpins] == 1 ? [[lindex $bpins 0] getBoxes] : {}}]
    if {[llength $boxes] != 1} {
        error "[$bterm getName] has [llength $bpins] pins and [llength $boxes] shapes, expected one of each"
    }
    set box [lindex $boxes 0]
    lappend moving [list $bterm $box [expr {([$box xMin] + [$box xMax]) / 2}]]
}
if {![llength $moving]} {
    error "no port matches $moved_ports"
}
set moving [lsort -integer -index 2 $moving]
set layer [[lindex $moving 0 1] getTechLayer]
foreach entry $moving {
    lassign $entry bterm box
    if {[$box getTechLayer] ne $layer || [$box yMax] != [$die yMax]} {
        error "[$bterm getName] is not on [$layer getName] at the north edge like [[lindex $moving 0 0] getName]"
    }
}
set order [lmap entry $moving { [lindex $entry 0] getName }]
puts "Moving [llength $moving] pins on [$layer getName], [lindex $order 0] to [lindex $order end],\
    from x [um [lindex $moving 0 2]] to [um [lindex $moving end 2]] um"

# Find the pin-free centre between the receive columns of the two links
proc macro_span {link master} {
    global block link_paths
    set lx {}
    set ux {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master || ![string match [lindex $link_paths $link] [$inst getName]]} continue
        lappend lx [[$inst getBBox] xMin]
        lappend ux [[$inst getBBox] xMax]
    }
    if {![llength $lx]} {
        error "no $master macro found for link $link"
    }
    list [tcl::mathfunc::min {*}$lx] [tcl::mathfunc::max {*}$ux]
}
set centre [list [lindex [macro_span 0 $buffer_master] 1] [lindex [macro_span 1 $buffer_master] 0]]
puts "Centre between the receive columns: x [um [lindex $centre 0]] to [um [lindex $centre 1]] um"

# Work out each pin's new place on the nearest track of its layer
set tracks [lsort -integer -unique [[$block findTrackGrid $layer] getGridX]]
set pitch [$layer getPitch]
set shift [expr {round($pin_shift * $dbu)}]
set places {}
foreach entry $moving {
    lassign $entry bterm box x
    set target [expr {$x + $shift}]
    set nearest [lindex $tracks 0]
    foreach track $tracks {
        if {abs($track - $target) < abs($nearest - $target)} {
            set nearest $track
        }
    }
    lappend places $nearest
}
set moved_by [expr {[lindex $places 0] - [lindex $moving 0 2]}]
puts "Each pin moves by [um $moved_by] um, [expr {$moved_by / $pitch}] tracks of [um $pitch] um"

# Check the new places: on a track near the target, inside the die, in the same order, and clear of every pin that stays
set half_width [expr {([[lindex $moving 0 1] xMax] - [[lindex $moving 0 1] xMin]) / 2}]
set least_spacing [expr {$pin_spacing * $pitch}]
set staying {}
foreach bterm [$block getBTerms] {
    if {[string match $moved_ports [$bterm getName]]} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box getTechLayer] eq $layer && [$box yMax] == [$die yMax]} {
                lappend staying [list [$bterm getName] [expr {([$box xMin] + [$box xMax]) / 2}]]
            }
        }
    }
}
set faults {}
set previous ""
foreach entry $moving x $places {
    set name [[lindex $entry 0] getName]
    if {$x ni $tracks} {
        lappend faults "$name at x [um $x] um is off the [$layer getName] tracks"
    }
    if {abs($x - [lindex $entry 2] - $shift) > $pitch / 2} {
        lappend faults "$name has no track within half a pitch of x [um [expr {[lindex $entry 2] + $shift}]] um"
    }
    if {$x - $half_width < [$die xMin] || $x + $half_width > [$die xMax]} {
        lappend faults "$name at x [um $x] um leaves the die"
    }
    if {$previous ne "" && $x - $previous < $least_spacing} {
        lappend faults "$name at x [um $x] um is closer than $pin_spacing tracks to the pin before it"
    }
    set previous $x
    foreach other $staying {
        lassign $other other_name other_x
        if {abs($other_x - $x) < $least_spacing} {
            lappend faults "$name at x [um $x] um is closer than $pin_spacing tracks to $other_name"
        }
    }
}
if {[llength $faults]} {
    puts [join [lrange $faults 0 19] \n]
    error "[llength $faults] faults in the new pin places"
}
puts "New places checked: on track, inside the die, in order, clear of [llength $staying] other pins on the edge"

# Say where the bus lands against the centre, which the plan meant it to reach
set west [expr {[lindex $places 0] - $half_width}]
set east [expr {[lindex $places end] + $half_width}]
set inside [expr {max(0, min($east, [lindex $centre 1]) - max($west, [lindex $centre 0]))}]
puts [format "The bus lands at x %s to %s um, %.0f %% of it inside the centre" [um $west] [um $east] \
    [expr {100.0 * $inside / ($east - $west)}]]

# Route on the gcell grid again, since the database keeps no global routes, and follow the edits from here
global_route
global_route -start_incremental

# Move each pin with its size, layer and status, and take the wires off its net
foreach entry $moving x $places {
    lassign $entry bterm box
    set width [expr {[$box xMax] - [$box xMin]}]
    set height [expr {[$box yMax] - [$box yMin]}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    place_pin -pin_name [$bterm getName] -layer [$layer getName] -location [list [um $x] [um $y]] \
        -pin_size [list [um $width] [um $height]] -placed_status
    set wire [[$bterm getNet] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}

# Check that every pin landed where it was meant to, in the old order
set faults {}
foreach entry $moving x $places {
    set bterm [lindex $entry 0]
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    if {([$box xMin] + [$box xMax]) / 2 != $x || [$box getTechLayer] ne $layer || [$box yMax] != [$die yMax]} {
        lappend faults "[$bterm getName] is at x [um [$box xMin]] to [um [$box xMax]] um on [[$box getTechLayer] getName]"
    }
}
set landed [lsort -integer -index 1 [lmap entry $moving {
    set box [lindex [[lindex [[lindex $entry 0] getBPins] 0] getBoxes] 0]
    list [[lindex $entry 0] getName] [$box xMin]
}]]
if {[lmap entry $landed { lindex $entry 0 }] ne $order} {
    lappend faults "the pins are no longer in their old order"
}
if {[llength $faults]} {
    puts [join [lrange $faults 0 19] \n]
    error "[llength $faults] pins are not where they were meant to be"
}

# Find the boundary cells of each moved port, which follow their pin
# Left in place they drive the whole new wire from the north edge, where they are crowded, and the drop there
# broke the limit.
set followers [boundary_cells [lmap entry $moving { lindex $entry 0 }]]
puts "Cells that follow the moved pins: [llength $followers], [llength $moving] port buffers and\
    [expr {[llength $followers] - [llength $moving]}] cells that feed an output buffer alone"

# Move them by the pins' shift, and legalize them alone, with the fill taken out
remove_fillers
set targets {}
foreach inst $followers {
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + $moved_by}] $y
    lappend targets [list [expr {$x + $moved_by}] $y]
}
legalize_alone $followers
set off 0
foreach inst $followers target $targets {
    lassign [$inst getLocation] x y
    set off [expr {max($off, abs($x - [lindex $target 0]) + abs($y - [lindex $target 1]))}]
}
puts "Legalized them at most [um $off] um from their targets"

# Take the wires off every net of the moved pins and of the cells that follow them, and route them again
set nets [signal_nets [lmap entry $moving { lindex $entry 0 }] $followers]
puts "Nets to route again: [dict size $nets]"
set clock_nets [dict get [clock_network $block $clock_ports] nets]
reroute_alone [dict values $nets] $clock_nets pins

# Check that each moved net's wire reaches its new pin
set faults {}
foreach entry $moving {
    set bterm [lindex $entry 0]
    set wire [[$bterm getNet] getWire]
    set pin [[lindex [$bterm getBPins] 0] getBBox]
    if {$wire eq "NULL"} {
        lappend faults "[$bterm getName] has no wire"
        continue
    }
    set reach [$wire getBBox]
    if {[$reach xMin] > [$pin xMax] || [$reach xMax] < [$pin xMin] || [$reach yMax] < [$pin yMin]} {
        lappend faults "the wire of [$bterm getName] does not reach its pin"
    }
}
if {[llength $faults]} {
    puts [join [lrange $faults 0 19] \n]
    error "[llength $faults] moved pins are not wired"
}

# Write the layout before extraction, which drops the router's patches
save_stage 1_pins

# Report the port slack on extracted wires
extract_parasitics -ext_model_file $extraction_rules -for_timing
set moved_pins [get_ports $moved_ports]
set table [port_slack_table [concat $eco_port_groups moved_pins]]
set out [open $results/1_pins_ports.rpt w]
puts $out [join $table \n]
close $out
puts [join $table \n]
