# Floorplan and scan check of the placed design

source flow/settings/platform.tcl
source flow/settings/floorplan.tcl
source flow/settings/pins.tcl
source flow/settings/power.tcl
source flow/settings/scan.tcl

set def_file [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "$::env(RESULTS_DIR)/placed.def"}]
puts "Checking $def_file"

read_lef $tech_lef
foreach file [concat $cell_lefs $macro_lefs] {
    read_lef $file
}
read_def $def_file

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]

set passed 0
set failed 0

# Run one check; its script returns the faults it found, and an error counts as a fault
proc check {name script} {
    global passed failed
    if {[catch {uplevel 1 $script} faults] == 1} {
        set faults [list "could not run: $faults"]
    }
    if {[llength $faults]} {
        incr failed
        puts "FAIL $name ([llength $faults] faults)"
        foreach fault [lrange $faults 0 9] {
            puts "     $fault"
        }
    } else {
        incr passed
        puts "PASS $name"
    }
}

proc um {value} {
    global dbu
    expr {$value / $dbu}
}

# Macros by link and master, west to east
proc macros {link master} {
    global block link_paths
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match [lindex $link_paths $link] [$inst getName]]} {
            lappend found [list $inst [[$inst getBBox] xMin]]
        }
    }
    lmap entry [lsort -integer -index 1 $found] { lindex $entry 0 }
}

# Mean place of the pins of one bus of an instance
proc pin_centre {inst bus} {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        if {[string match "$bus\\\[*" [[$iterm getMTerm] getName]]} {
            set box [$iterm getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0}]
        }
    }
    if {![llength $xs]} {
        error "[$inst getName] has no $bus pins"
    }
    list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

# Edge and place along it of a port
proc port_place {name} {
    global block die
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[$box yMax] >= [$die yMax]} {
        return [list top $x]
    } elseif {[$box yMin] <= [$die yMin]} {
        return [list bottom $x]
    } elseif {[$box xMin] <= [$die xMin]} {
        return [list left $y]
    } elseif {[$box xMax] >= [$die xMax]} {
        return [list right $y]
    }
    return [list inside $x]
}

proc ports {pattern} {
    global block
    set names [lmap bterm [$block getBTerms] { expr {[string match $pattern [$bterm getName]] ? [$bterm getName] : [continue]} }]
    if {![llength $names]} {
        error "no port matches $pattern"
    }
    lsort -dictionary $names
}

# Faults of ports that leave an edge or a span of it
proc ports_within {pattern edge {from -inf} {to inf}} {
    global dbu
    set faults {}
    foreach name [ports $pattern] {
        lassign [port_place $name] side place
        set place [um $place]
        if {$side ne $edge || $place < $from || $place > $to} {
            lappend faults [format "%s on the %s edge at %.2f um, not on the %s edge within %s to %s um" $name $side $place $edge $from $to]
        }
    }
    return $faults
}

# Receive columns bound the centre region
set centre_lx [um [[[lindex [macros 0 $buffer_master] end] getBBox] xMax]]
set centre_ux [um [[[lindex [macros 1 $buffer_master] 0] getBBox] xMin]]
set centre_mid [expr {($centre_lx + $centre_ux) / 2}]

check "utilization within $utilization_tolerance points of $utilization_target %" {
    set area 0
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        set area [expr {$area + double([$box getDX]) * [$box getDY]}]
    }
    set utilization [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]
    puts [format "     utilization %.2f %%" $utilization]
    expr {abs($utilization - $utilization_target) > $utilization_tolerance ? [list [format "utilization %.2f %%" $utilization]] : {}}
}

check "18 macros, fixed, inside the core and apart" {
    set faults {}
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend faults "[$inst getName] is [$inst getPlacementStatus]"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "[$inst getName] lies outside the core"
        }
        foreach other $boxes {
            lassign $other name other_box
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                lappend faults "[$inst getName] overlaps $name"
            }
        }
        lappend boxes [list [$inst getName] $box]
    }
    if {[llength $boxes] != 18} {
        lappend faults "[llength $boxes] macros"
    }
    return $faults
}

check "keep-outs of $macro_halo um around every macro" {
    set faults {}
    set halo [expr {round($macro_halo * $dbu)}]
    set grown {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getHalo]
        if {$box eq "NULL" || min([$box xMin], [$box yMin], [$box xMax], [$box yMax]) < $halo} {
            lappend faults "[$inst getName] has no halo of $macro_halo um"
        }
        set bbox [$inst getBBox]
        lappend grown [list [$inst getName] [expr {[$bbox xMin] - $halo}] [expr {[$bbox yMin] - $halo}] [expr {[$bbox xMax] + $halo}] [expr {[$bbox yMax] + $halo}]]
    }
    foreach row [$block getRows] {
        set box [$row getBBox]
        foreach keep_out $grown {
            lassign $keep_out name lx ly ux uy
            if {[$box xMin] < $ux && [$box xMax] > $lx && [$box yMin] < $uy && [$box yMax] > $ly} {
                lappend faults "row [$row getName] runs into the keep-out of $name"
            }
        }
    }
    return $faults
}

check "macro row from the data flow: transmit outer, receive inner, link 1 mirrored" {
    set faults {}
    foreach link {0 1} {
        set retry [macros $link $retry_master]
        set buffer [macros $link $buffer_master]
        set table [macros $link $table_master]
        if {[llength $retry] != 4 || [llength $buffer] != 4 || [llength $table] != 1} {
            lappend faults "link $link has [llength $retry] retry, [llength $buffer] buffer and [llength $table] table macros"
            continue
        }
        set retry_x [um [[[lindex $retry 0] getBBox] xMin]]
        set buffer_x [um [[[lindex $buffer 0] getBBox] xMin]]
        if {($link == 0) != ($retry_x < $buffer_x)} {
            lappend faults "link $link has its retry column inside its receive column"
        }
        set table_x [um [[[lindex $table 0] getBBox] xMin]]
        if {$table_x < $centre_lx || $table_x > $centre_ux} {
            lappend faults "link $link table lies outside the centre"
        }
        if {($link == 0) != ($retry_x < $centre_lx)} {
            lappend faults "link $link lies in the wrong half"
        }
    }
    if {$centre_ux - $centre_lx < $centre_min_width} {
        lappend faults [format "centre region %.1f um wide" [expr {$centre_ux - $centre_lx}]]
    }
    return $faults
}

check "macro orientations and pin channels" {
    set faults {}
    foreach link {0 1} {
        foreach {master orients upper lower} [list $retry_master $retry_orients wd_in rd_out $buffer_master $buffer_orients rd_out wd_in] {
            set row [macros $link $master]
            foreach {west east} $row {
                foreach inst [list $west $east] orient $orients {
                    if {[$inst getOrient] ne $orient} {
                        lappend faults "[$inst getName] is [$inst getOrient], not $orient"
                    }
                    if {[lindex [pin_centre $inst $upper] 1] <= [lindex [pin_centre $inst $lower] 1]} {
                        lappend faults "[$inst getName] has its $upper pins south of its $lower pins"
                    }
                }
                # The pair faces a shared channel between them
                if {abs([lindex [pin_centre $west $upper] 0] - [[$west getBBox] xMax]) > $dbu} {
                    lappend faults "[$west getName] turns its pins away from its pair"
                }
                if {abs([lindex [pin_centre $east $upper] 0] - [[$east getBBox] xMin]) > $dbu} {
                    lappend faults "[$east getName] turns its pins away from its pair"
                }
            }
        }
        set table [lindex [macros $link $table_master] 0]
        set pins_x [lindex [pin_centre $table wd_in] 0]
        set centre_x [expr {$centre_mid * $dbu}]
        set box [$table getBBox]
        if {abs($pins_x - $centre_x) > abs(([$box xMin] + [$box xMax]) / 2.0 - $centre_x)} {
            lappend faults "[$table getName] turns its pins away from the centre"
        }
    }
    return $faults
}

check "pins by interface and edge" {
    set faults {}
    foreach link {0 1} {
        if {$link == 0} {
            set from -inf
            set to $centre_lx
            set centre_from $centre_lx
            set centre_to $centre_mid
        } else {
            set from $centre_ux
            set to inf
            set centre_from $centre_mid
            set centre_to $centre_ux
        }
        lappend faults {*}[ports_within mesh${link}_* top $from $to]
        foreach group {tx_* rx_* ack_* retry_*} {
            lappend faults {*}[ports_within adp${link}_$group bottom $from $to]
        }
        foreach group {err_* phy_*} {
            lappend faults {*}[ports_within adp${link}_$group bottom $centre_from $centre_to]
        }

        # Acknowledge and retry beside the inner end of the transmit lanes
        set lanes [lmap name [ports adp${link}_tx_lanes*] { um [lindex [port_place $name] 1] }]
        set inner [expr {$link == 0 ? [tcl::mathfunc::max {*}$lanes] : [tcl::mathfunc::min {*}$lanes]}]
        set reach [expr {$beside_lanes_width + $pair_gap}]
        lappend faults {*}[ports_within adp${link}_ack_* bottom [expr {$inner - $reach}] [expr {$inner + $reach}]]
        lappend faults {*}[ports_within adp${link}_retry_* bottom [expr {$inner - $reach}] [expr {$inner + $reach}]]
    }

    # Nothing on the north edge of the centre
    foreach bterm [$block getBTerms] {
        lassign [port_place [$bterm getName]] side place
        if {$side eq "top" && [um $place] > $centre_lx && [um $place] < $centre_ux} {
            lappend faults "[$bterm getName] on the north edge of the centre"
        }
    }

    foreach pattern {apb_* irq test_mode scan_en scan_in* scan_out*} {
        lappend faults {*}[ports_within $pattern left]
    }
    set half [expr {$clock_pins_width / 2 + 1}]
    foreach pattern {clk rst_n} {
        lappend faults {*}[ports_within $pattern bottom [expr {$centre_mid - $half}] [expr {$centre_mid + $half}]]
    }
    return $faults
}

check "bus order kept along the edges" {
    set faults {}
    set buses {}
    foreach bterm [$block getBTerms] {
        if {[regexp {^(.+)\[(\d+)\]$} [$bterm getName] -> bus bit]} {
            dict lappend buses $bus [list $bit [lindex [port_place [$bterm getName]] 1]]
        }
    }
    dict for {bus bits} $buses {
        set places [lmap entry [lsort -integer -index 0 $bits] { lindex $entry 1 }]
        if {$places ne [lsort -integer -increasing $places] && $places ne [lsort -integer -decreasing $places]} {
            lappend faults "$bus is out of bit order"
        }
    }
    return $faults
}

check "signals on $signal_layers, supplies on $supply_layers" {
    set faults {}
    set tech [ord::get_db_tech]
    foreach layer [concat $signal_layers $clock_layers] {
        set level [[$tech findLayer $layer] getRoutingLevel]
        if {$level < 1 || $level > 7} {
            lappend faults "routing layer $layer lies outside M1 to M7"
        }
    }
    if {$supply_layers ne {M8 M9}} {
        lappend faults "supply layers $supply_layers"
    }
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set layer [[$box getTechLayer] getName]
                if {[$bterm getSigType] in {POWER GROUND}} {
                    if {$layer ni $supply_layers} {
                        lappend faults "supply pin [$bterm getName] on $layer"
                    }
                } elseif {[[$box getTechLayer] getRoutingLevel] > 7} {
                    lappend faults "pin [$bterm getName] on $layer"
                }
            }
        }
    }

    # Outside the SRAMs, straps run only on the supply layers, rails only on M1 and M2
    set macro_boxes {}
    set halo [expr {round($macro_halo * $dbu)}]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
        }
    }
    set long [expr {5 * $dbu}]
    set straps {}
    foreach net [$block getNets] {
        if {![$net isSpecial]} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} continue
                set layer [[$box getTechLayer] getName]
                dict incr straps $layer
                if {max([$box getDX], [$box getDY]) < $long || $layer in $supply_layers} continue
                if {$layer in {M1 M2} && [$box getWireShapeType] eq "FOLLOWPIN"} continue
                set inside 0
                foreach keep_out $macro_boxes {
                    lassign $keep_out lx ly ux uy
                    if {[$box xMin] >= $lx && [$box xMax] <= $ux && [$box yMin] >= $ly && [$box yMax] <= $uy} {
                        set inside 1
                        break
                    }
                }
                if {!$inside} {
                    lappend faults "[$net getName] strap on $layer at [um [$box xMin]] [um [$box yMin]] um outside the SRAMs"
                }
            }
        }
    }
    foreach layer $supply_layers {
        if {![dict exists $straps $layer]} {
            lappend faults "no supply strap on $layer"
        }
    }
    return $faults
}

# Clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_source {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return "undriven"
        }
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
            set input [$inst findITerm A]
        }
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return "logic"
        }
        set net [$input getNet]
    }
    return "loop"
}

# Data straight from a flop on another clock, through buffers and inverters
proc first_stage {flop clock} {
    set net [[$flop findITerm D] getNet]
    for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return 0
        }
        set inst [$driver getInst]
        set clock_pin [$inst findITerm CLK]
        if {$clock_pin ne "NULL"} {
            return [expr {[clock_source [$clock_pin getNet]] ne $clock}]
        }
        set input [$inst findITerm A]
        if {$input eq "NULL" || [llength [[$inst getMaster] getMTerms]] > 4} {
            return 0
        }
        set net [$input getNet]
    }
    return 0
}

# Next scan input, or the named scan output, behind a net and any buffers or inverters on it
proc chain_next {net port} {
    set queue [list $net]
    for {set step 0} {$step < 64 && [llength $queue]} {incr step} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq $port} {
                return [list port $bterm]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                return [list flop $inst]
            }
            set output [$inst findITerm Y]
            if {[[$iterm getMTerm] getName] eq "A" && $output ne "NULL" && [$output getNet] ne "NULL"
                && [llength [[$inst getMaster] getMTerms]] <= 4} {
                lappend queue [$output getNet]
            }
        }
    }
    return {}
}

check "$chain_count scan chains, the $apb_clock domain alone, balanced" {
    set faults {}
    set scan_flops 0
    foreach inst [$block getInsts] {
        if {[$inst findITerm SI] ne "NULL"} {
            incr scan_flops
        }
    }
    set lengths {}
    set covered 0
    set seen {}
    for {set index 0} {$index < $chain_count} {incr index} {
        set port $scan_out_port\[$index\]
        set net [[$block findBTerm $scan_in_port\[$index\]] getNet]
        set clocks {}
        set length 0
        set last NULL
        set reaches_out 0
        while {$net ne "NULL"} {
            set next [chain_next $net $port]
            if {![llength $next]} break
            lassign $next kind object
            if {$kind eq "port"} {
                set reaches_out 1
                break
            }
            if {[dict exists $seen [$object getName]]} {
                lappend faults "chain $index meets [$object getName] a second time"
                break
            }
            dict set seen [$object getName] 1
            incr length
            set last $object
            dict set clocks [clock_source [[$object findITerm CLK] getNet]] 1
            set net [[$object findITerm QN] getNet]
        }
        if {!$reaches_out} {
            lappend faults "chain $index does not reach $port"
        }
        set expected [expr {$index == $chain_count - 1 ? $apb_clock : $core_clock}]
        if {[dict keys $clocks] ne [list $expected]} {
            lappend faults "chain $index runs on [dict keys $clocks], not on $expected alone"
        }
        if {$last ne "NULL" && [first_stage $last $expected]} {
            lappend faults "chain $index ends on the synchronizer first stage [$last getName]"
        }
        if {$index < $chain_count - 1} {
            lappend lengths $length
        }
        incr covered $length
        puts "     chain $index: $length flops on [dict keys $clocks]"
    }
    if {$covered != $scan_flops} {
        lappend faults "chains hold $covered of $scan_flops scan flops"
    }
    if {[llength $lengths] && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
        lappend faults "core chains range from [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops"
    }
    return $faults
}

puts "$passed passed, $failed failed"
if {$failed} {
    exit 1
}
