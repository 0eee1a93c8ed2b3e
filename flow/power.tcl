# Power grid

source flow/common.tcl
source flow/settings/power.tcl

open_stage 2_pins

set block [ord::get_db_block]

# Join every supply pin to its net
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid: rails on the rows and stacks from the rails to the M9 straps
# M8 stays off the rows, because a wide M8 strap needs 1 um to any other M8 shape and would cut the stacks of the rails beneath.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
# Centre each rail's straps on its pads, from the first VDD strap left of the first VDD pad
set core_x [expr {[[$block getCoreArea] xMin] / double([$block getDbUnitsPerMicron])}]
set first_vdd [expr {[lindex [dict get $bump_pad_places VDD] 0] * $bump_pitch - $upright_pitch / 2}]
set strap_offset [expr {fmod($first_vdd - $core_x, $upright_pitch)}]
add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing [expr {$upright_pitch / 2 - $strap_width}] \
    -pitch $upright_pitch -offset $strap_offset -starts_with POWER
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch $stack_cut_pitch -max_columns $stack_cuts

# Build one macro grid for each SRAM master: its M4 supply pins up to M5 straps, then M8 straps over it, then M9
# Each master's M8 straps are offset to the heights of those over the retry SRAMs, so that the straps of
# neighbouring SRAMs line up and can be joined across the gaps and channels between them.
set dbu [$block getDbUnitsPerMicron]
proc macro_y {master} {
    global block dbu
    set heights {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend heights [[$inst getBBox] yMin]
        }
    }
    set heights [lsort -unique $heights]
    if {[llength $heights] != 1} {
        error "the $master macros stand at [llength $heights] heights"
    }
    expr {double($heights) / $dbu}
}

set strap_phase [expr {[macro_y $retry_master] + $row_pitch / 4}]
foreach master $macro_masters {
    set offset [expr {fmod($strap_phase - [macro_y $master], $row_pitch)}]
    if {$offset < $strap_width / 2} {
        set offset [expr {$offset + $row_pitch}]
    }
    puts [format "M8 straps of %s from %.3f um above its origin" $master $offset]
    define_pdn_grid -name sram_$master -macro -cells $master -voltage_domains CORE -halo [lrepeat 4 $macro_halo]
    set pin_strap_pitch [expr {[dict exists $macro_strap_pitches $master] ? [dict get $macro_strap_pitches $master] : $row_pitch}]
    add_pdn_stripe -grid sram_$master -layer M5 -width $macro_strap_width \
        -spacing [expr {$pin_strap_pitch / 2 - $macro_strap_width}] -pitch $pin_strap_pitch -offset [expr {$row_pitch / 4}]
    add_pdn_stripe -grid sram_$master -layer M8 -width $strap_width -spacing [expr {$row_pitch / 2 - $strap_width}] \
        -pitch $row_pitch -offset $offset
    add_pdn_connect -grid sram_$master -layers {M4 M5}
    add_pdn_connect -grid sram_$master -layers {M5 M8} -cut_pitch $stack_cut_pitch -max_rows $stack_cuts
    add_pdn_connect -grid sram_$master -layers {M8 M9} -cut_pitch $stack_cut_pitch
}

pdngen -failed_via_report $results/power_failed_vias.rpt

# Straps of each net on M8 and M9
foreach net_name {VDD VSS} {
    foreach layer {M8 M9} {
        set straps($net_name,$layer) {}
    }
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia]} continue
            set layer [[$shape getTechLayer] getName]
            if {$layer in {M8 M9}} {
                lappend straps($net_name,$layer) [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
        }
    }
}

# M8 straps of a net over an SRAM, as the span of each strap by its lower and upper edge
proc sram_straps {net_name inst} {
    global straps
    set box [$inst getBBox]
    set spans {}
    foreach shape $straps($net_name,M8) {
        lassign $shape lx ly ux uy
        if {$ux <= [$box xMin] || $lx >= [$box xMax] || $ly < [$box yMin] || $uy > [$box yMax]} continue
        if {[dict exists $spans [list $ly $uy]]} {
            lassign [dict get $spans [list $ly $uy]] low high
            dict set spans [list $ly $uy] [list [expr {min($low, $lx)}] [expr {max($high, $ux)}]]
        } else {
            dict set spans [list $ly $uy] [list $lx $ux]
        }
    }
    return $spans
}

# Via from an M8 bridge up to an M9 strap, with the cuts and enclosures of the grid's own M8 to M9 vias
set via_template {}
foreach swire [[$block findNet VDD] getSWires] {
    foreach shape [$swire getWires] {
        set via [$shape getBlockVia]
        if {[$shape isVia] && $via ne "NULL" && [[[$via getViaParams] getBottomLayer] getName] eq "M8"} {
            set via_template $via
            break
        }
    }
    if {$via_template ne ""} break
}
if {$via_template eq ""} {
    error "no M8 to M9 via in the grid to copy"
}
proc bridge_via {width height} {
    global block via_template
    set name bridge_via_${width}_${height}
    set via [$block findVia $name]
    if {$via ne "NULL"} {
        return $via
    }
    set params [$via_template getViaParams]
    set cut_pitch_x [expr {[$params getXCutSize] + [$params getXCutSpacing]}]
    set cut_pitch_y [expr {[$params getYCutSize] + [$params getYCutSpacing]}]
    set enclosure_x [expr {max([$params getXBottomEnclosure], [$params getXTopEnclosure])}]
    set enclosure_y [expr {max([$params getYBottomEnclosure], [$params getYTopEnclosure])}]
    $params setNumCutCols [expr {($width - 2 * $enclosure_x + [$params getXCutSpacing]) / $cut_pitch_x}]
    $params setNumCutRows [expr {($height - 2 * $enclosure_y + [$params getYCutSpacing]) / $cut_pitch_y}]
    set via [odb::dbVia_create $block $name]
    $via setViaGenerateRule [$via_template getViaGenerateRule]
    $via setViaParams $params
    return $via
}

# Pad centres of a net along one axis of the die, in dbu, for pads that reach into the die
proc pad_centres {net_name axis} {
    global block dbu bump_pitch bump_pad bump_pad_places
    set share [lindex [dict get $bump_pad_places $net_name] [expr {$axis eq "x" ? 0 : 1}]]
    set die [$block getDieArea]
    set extent [expr {$axis eq "x" ? [$die xMax] : [$die yMax]}]
    set centres {}
    for {set index 0} {($index + $share) * $bump_pitch - $bump_pad / 2 < $extent / double($dbu)} {incr index} {
        lappend centres [expr {round(($index + $share) * $bump_pitch * $dbu)}]
    }
    return $centres
}

# Straps of a net under a pad of that net, from straps that each begin with their lower and upper edge
proc under_pads {net_name axis straps} {
    global dbu bump_pad
    set reach [expr {$bump_pad / 2 * $dbu}]
    set found {}
    foreach strap $straps {
        set middle [expr {([lindex $strap 0] + [lindex $strap 1]) / 2.0}]
        foreach centre [pad_centres $net_name $axis] {
            if {abs($middle - $centre) <= $reach} {
                lappend found $strap
                break
            }
        }
    }
    return $found
}

# Heights of the bridges of a net: its pad rows, and halfway between them unless asked for the rows alone
proc bridge_heights {net_name rows_only} {
    set rows [pad_centres $net_name y]
    set heights $rows
    if {!$rows_only} {
        foreach low [lrange $rows 0 end-1] high [lrange $rows 1 end] {
            lappend heights [expr {($low + $high) / 2}]
        }
    }
    lsort -integer $heights
}

# Straps nearest the bridge heights of a net, within a quarter pitch of each
proc at_bridge_heights {net_name straps rows_only} {
    global dbu bump_pitch
    set reach [expr {$bump_pitch / 4 * $dbu}]
    set picked {}
    foreach height [bridge_heights $net_name $rows_only] {
        set best ""
        foreach strap $straps {
            set distance [expr {abs(([lindex $strap 0] + [lindex $strap 1]) / 2.0 - $height)}]
            if {$distance <= $reach && ($best eq "" || $distance < $best_distance)} {
                set best $strap
                set best_distance $distance
            }
        }
        if {$best ne ""} {
            lappend picked $best
        }
    }
    lsort -unique $picked
}

# M9 straps of a net, as spans across the strip, that a pad of the net feeds
proc fed_uprights {net_name} {
    global straps
    set spans [lmap shape $straps($net_name,M9) { list [lindex $shape 0] [lindex $shape 2] }]
    under_pads $net_name x $spans
}

# Pick the M8 bridges that join neighbouring SRAMs along the row, so that each SRAM reaches M9 straps under pads
# Between two neighbours, straps of a net at the same height are joined: every one across a gap between pairs,
# and across a pin channel or the centre those at the bridge heights.
set found {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend found [list $inst [[$inst getBBox] xMin]]
    }
}
set row_of_macros [lmap entry [lsort -integer -index 1 $found] { lindex $entry 0 }]

# Reach of the SRAM at each end of the row, by net: a fed M9 strap crosses it, one lies over the end of the strip
# beyond it, or neither. In the last case its pin channel carries a bridge at every strap of the net under a pad row.
set core [$block getCoreArea]
set halo [expr {round($macro_halo * $dbu)}]
set ends [list west [lindex $row_of_macros 0] [$core xMin] [expr {[[[lindex $row_of_macros 0] getBBox] xMin] - $halo}] \
    east [lindex $row_of_macros end] [expr {[[[lindex $row_of_macros end] getBBox] xMax] + $halo}] [$core xMax]]
foreach {end outer from to} $ends {
    foreach net_name {VDD VSS} {
        set box [$outer getBBox]
        set reach($end,$net_name) none
        set beyond($end,$net_name) {}
        foreach span [fed_uprights $net_name] {
            lassign $span lx ux
            if {$lx < [$box xMax] && $ux > [$box xMin]} {
                set reach($end,$net_name) crossed
            } elseif {$lx >= $from && $ux <= $to} {
                lappend beyond($end,$net_name) $span
            }
        }
        if {$reach($end,$net_name) eq "none" && [llength $beyond($end,$net_name)]} {
            set reach($end,$net_name) beyond
        }
        puts "SRAM [$outer getName] at the $end end: $net_name reach $reach($end,$net_name)"
    }
}

# Each bridge is kept as: net, whether rows beneath are cleared, lower and upper edge, the open span between the
# straps it joins, how far it runs onto the strap at each end, and the edges of the cleared region.
set bridges {}
foreach west [lrange $row_of_macros 0 end-1] east [lrange $row_of_macros 1 end] {
    set from_edge [[$west getBBox] xMax]
    set to_edge [[$east getBBox] xMin]
    set channel 0
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box xMin] >= $from_edge && [$box xMax] <= $to_edge} {
            set channel 1
            break
        }
    }
    foreach net_name {VDD VSS} {
        set east_straps [sram_straps $net_name $east]
        set joined {}
        dict for {edges span} [sram_straps $net_name $west] {
            if {[dict exists $east_straps $edges]} {
                lappend joined [list {*}$edges [lindex $span 1] [lindex [dict get $east_straps $edges] 0]]
            }
        }
        if {$channel} {
            # An SRAM no taller than the bump pitch lies within half a pitch of a pad row, so the rows suffice.
            # Between taller SRAMs the bridges halfway between the rows keep the current's path on M5 short.
            set short [expr {min([[$west getBBox] getDY], [[$east getBBox] getDY]) <= $bump_pitch * $dbu}]
            set picked [at_bridge_heights $net_name $joined $short]
            if {($west eq [lindex $row_of_macros 0] && $reach(west,$net_name) eq "none") ||
                ($east eq [lindex $row_of_macros end] && $reach(east,$net_name) eq "none")} {
                set picked [lsort -unique [concat $picked [under_pads $net_name y $joined]]]
            }
            set joined $picked
        }
        foreach strap $joined {
            set width [expr {[lindex $strap 1] - [lindex $strap 0]}]
            lappend bridges [list $net_name $channel {*}$strap $width $width $from_edge $to_edge]
        }
    }
}

# Extend the other straps of the SRAMs beside a pin channel over their keep-out to the M9 straps of their net
# that lie wholly inside it, where no row lies beneath
set stubs 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach net_name {VDD VSS} {
        foreach upright $straps($net_name,M9) {
            lassign $upright lx ly ux uy
            if {$lx >= [$box xMax] && $ux <= [$box xMax] + $halo} {
                set side east
            } elseif {$ux <= [$box xMin] && $lx >= [$box xMin] - $halo} {
                set side west
            } else {
                continue
            }
            dict for {edges span} [sram_straps $net_name $inst] {
                lassign $edges low high
                set covered 0
                foreach bridge $bridges {
                    lassign $bridge bridge_net channel bridge_low bridge_high from to
                    if {$bridge_net eq $net_name && $bridge_low == $low && $from <= $lx && $to >= $ux} {
                        set covered 1
                        break
                    }
                }
                if {$covered} continue
                if {$side eq "east"} {
                    lappend bridges [list $net_name 0 $low $high [lindex $span 1] $ux [expr {$high - $low}] 0]
                } else {
                    lappend bridges [list $net_name 0 $low $high $lx [lindex $span 0] 0 [expr {$high - $low}]]
                }
                incr stubs
            }
        }
    }
}

# Reach over an end of the strip from the outer SRAM to the fed M9 straps there, at every strap under a pad row
foreach {end outer from to} $ends {
    foreach net_name {VDD VSS} {
        if {$reach($end,$net_name) ne "beyond"} continue
        set spans {}
        dict for {edges span} [sram_straps $net_name $outer] {
            lappend spans [list {*}$edges {*}$span]
        }
        set box [$outer getBBox]
        foreach strap [under_pads $net_name y $spans] {
            lassign $strap low high strap_lx strap_ux
            foreach upright $beyond($end,$net_name) {
                lassign $upright lx ux
                if {$end eq "east"} {
                    lappend bridges [list $net_name 1 $low $high $strap_ux $ux [expr {$high - $low}] 0 [$box xMax] $to]
                } else {
                    lappend bridges [list $net_name 1 $low $high $lx $strap_lx 0 [expr {$high - $low}] $from [$box xMin]]
                }
            }
        }
    }
}
puts "Picked [llength $bridges] M8 bridges, $stubs of them over a keep-out only"

# Clear the channels under the bridges of their rows, and of the rails and stacks on them
# The rows are cut here and not in the floorplan, because pdngen takes out any run of channel rows that the cuts
# part from both ends of the channel. The rails beside a bridge keep their stacks, whose M8 landings stay clear
# of it by the clearance less half a landing.
set clearance [expr {round($bridge_clearance * $dbu)}]
set cut_rows 0
set cut_shapes 0
foreach bridge $bridges {
    lassign $bridge net_name channel low high from to reach_west reach_east from_edge to_edge
    if {!$channel} continue
    set band_low [expr {$low - $clearance}]
    set band_high [expr {$high + $clearance}]
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box xMin] >= $from_edge && [$box xMax] <= $to_edge && [$box yMax] > $band_low && [$box yMin] < $band_high} {
            odb::dbRow_destroy $row
            incr cut_rows
        }
    }
    foreach other {VDD VSS} {
        foreach swire [[$block findNet $other] getSWires] {
            foreach shape [$swire getWires] {
                set middle [expr {([$shape yMin] + [$shape yMax]) / 2}]
                if {[$shape xMin] < $from_edge || [$shape xMax] > $to_edge || $middle <= $band_low || $middle >= $band_high} continue
                if {![$shape isVia] && [[$shape getTechLayer] getName] eq "M9"} continue
                odb::dbSBox_destroy $shape
                incr cut_shapes
            }
        }
    }
}
puts "Cut $cut_rows channel rows and $cut_shapes rail and stack shapes under the bridges"

# Draw the bridges, each with a via to every M9 strap of its net that it crosses
set bridge_layer [[ord::get_db_tech] findLayer M8]
set bridge_vias 0
foreach bridge $bridges {
    lassign $bridge net_name channel low high from to reach_west reach_east
    set swire [lindex [[$block findNet $net_name] getSWires] 0]
    set width [expr {$high - $low}]
    odb::dbSBox_create $swire $bridge_layer [expr {$from - $reach_west}] $low [expr {$to + $reach_east}] $high STRIPE
    foreach shape $straps($net_name,M9) {
        lassign $shape lx ly ux uy
        if {$lx < $from || $ux > $to || $ly > $low || $uy < $high} continue
        set via [bridge_via [expr {$ux - $lx}] $width]
        odb::dbSBox_create $swire $via [expr {($lx + $ux) / 2}] [expr {($low + $high) / 2}] STRIPE
        incr bridge_vias
    }
}
puts "Drew [llength $bridges] M8 bridges between SRAMs, with $bridge_vias vias to M9"

# Check that every supply shape is joined and every supply pin is on a net
foreach {layer resistance} $top_layer_resistance {
    set_layer_rc -layer $layer -resistance $resistance
}
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning -error_file $results/power_$net.rpt
}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
        }
    }
}

save_stage 3_power
