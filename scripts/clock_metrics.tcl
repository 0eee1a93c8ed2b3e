# Clock tree and cell figures at one corner

source flow/settings/platform.tcl
source flow/settings/floorplan.tcl

# Limits in ps and percent
set skew_limit 80.0
set insertion_limit 350.0
set sram_lead_limit 60.0
set slvt_limit 32.0
set clock_port clk
set sram_clock_pin clk

set passed 0
set failed 0

proc result {ok text} {
    global passed failed
    if {$ok} {
        incr passed
        puts "PASS $text"
    } else {
        incr failed
        puts "FAIL $text"
    }
}

# Run one measurement, and count an error in it as a failure
proc measure {name script} {
    if {[catch {uplevel 1 $script} message]} {
        result 0 "$name could not be measured: $message"
    }
}

proc give_up {text} {
    global passed failed
    incr failed
    puts "FAIL $text"
    puts "$passed passed, $failed failed"
    exit 1
}

# Check the inputs
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set corner_names {slow SS fast FF}
if {![dict exists $corner_names $corner]} {
    give_up "corner $corner is neither slow nor fast"
}
if {![info exists ::env(CLOCK_DEF)]} {
    give_up "no DEF given in CLOCK_DEF"
}
set def_file $::env(CLOCK_DEF)
set sdc_file [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : "constraints/func.sdc"}]
set spef_file [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : ""}]
set libs [corner_libs [dict get $corner_names $corner]]
foreach file [concat [list $def_file $sdc_file $tech_lef] $cell_lefs $macro_lefs $libs [expr {$spef_file eq "" ? {} : [list $spef_file]}]] {
    if {![file exists $file]} {
        give_up "missing $file"
    }
}
puts "Clock and cell figures of $def_file at the $corner corner"

# Read the layout
read_lef $tech_lef
foreach file [concat $cell_lefs $macro_lefs] {
    read_lef $file
}
foreach file $libs {
    read_liberty $file
}
read_def $def_file
set block [ord::get_db_block]
if {$block eq "NULL"} {
    give_up "$def_file holds no design"
}

proc is_buffer {master} {
    regexp {^(BUF|HB\d|INV)} [$master getName]
}

# Walk the clock network from the port, through buffers, inverters and clock gates
# Each sink is a register or SRAM clock pin, and each net remembers how many clock pins it drives.
set port [$block findBTerm $clock_port]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    give_up "no net on port $clock_port"
}
set flop_pins {}
set sram_pins {}
set clock_buffers 0
set widest 0
set widest_net ""
set queue [list [$port getNet]]
set visited {}
while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $visited [$net getName]]} continue
    dict set visited [$net getName] 1
    set clock_pins 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set pin [[$iterm getMTerm] getName]
        if {[$master isBlock]} {
            if {$pin eq $sram_clock_pin} {
                lappend sram_pins "[$inst getName]/$pin"
                incr clock_pins
            }
        } elseif {[string match ICG* [$master getName]]} {
            incr clock_pins
            set output [$inst findITerm GCLK]
            if {[$output getNet] ne "NULL"} {
                lappend queue [$output getNet]
            }
        } elseif {[$master isSequential]} {
            if {$pin eq "CLK"} {
                lappend flop_pins "[$inst getName]/$pin"
                incr clock_pins
            }
        } elseif {[is_buffer $master]} {
            incr clock_buffers
            incr clock_pins
            set output [$inst findITerm Y]
            if {[$output getNet] ne "NULL"} {
                lappend queue [$output getNet]
            }
        }
    }
    if {$clock_pins > $widest} {
        set widest $clock_pins
        set widest_net [$net getName]
    }
}
puts "     $clock_port reaches [llength $flop_pins] flops and [llength $sram_pins] SRAM clock pins through $clock_buffers buffers"
puts "     widest clock net $widest_net drives $widest clock pins"
if {![llength $flop_pins]} {
    give_up "$clock_port reaches no flop"
}

# Stop on a layout with no tree, whose ideal or single-net figures mean nothing
# A net that still drives hundreds of clock pins has not been split by the tree builder.
if {$clock_buffers < 2 || $widest > 200} {
    give_up "no clock tree: $clock_buffers buffers on $clock_port, and $widest_net drives $widest clock pins"
}

# Time the tree
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Take the figures without the OCV derates, which the port budgets add on top of them
unset_timing_derate
if {$spef_file ne ""} {
    # Refuse parasitics of another layout
    # A SPEF whose nets do not match the DEF is read with warnings only, and its figures are then wrong.
    utl::teeStringBegin
    set failed [catch {read_spef $spef_file} message]
    set text [utl::teeStringEnd]
    if {$failed} {
        give_up "could not read $spef_file: $message"
    }
    set mismatches [regexp -all -line {^\[WARNING STA-\d+\]} $text]
    if {$mismatches} {
        give_up "$spef_file does not match $def_file: $mismatches warnings while reading it"
    }
    puts "     parasitics from $spef_file"
} else {
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    set_wire_rc -clock -layer $clock_wire_layer
    estimate_parasitics -placement
    puts "     parasitics estimated from placement"
}
report_worst_slack -max > /dev/null

# Clock arrival of a pin, latest or earliest
proc arrival {pin which} {
    set value [get_property [get_pins $pin] arrival_${which}_rise]
    if {![string is double -strict $value]} {
        error "no clock arrival at $pin"
    }
    return $value
}

set time_unit [sta::unit_scale time]
proc ps {value} {
    global time_unit
    expr {$value * $time_unit / 1e-12}
}

if {[catch {
    set late {}
    set early {}
    foreach pin $flop_pins {
        dict set late $pin [ps [arrival $pin max]]
        dict set early $pin [ps [arrival $pin min]]
    }
    set sram_late {}
    set sram_early {}
    foreach pin $sram_pins {
        dict set sram_late $pin [ps [arrival $pin max]]
        dict set sram_early $pin [ps [arrival $pin min]]
    }
} message]} {
    give_up "could not time the clock pins: $message"
}

proc extreme {which values} {
    tcl::mathfunc::$which {*}$values
}
proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Skew over the flops
measure "skew" {
    set flop_late [dict values $late]
    set skew [expr {[extreme max $flop_late] - [extreme min $flop_late]}]
    result [expr {$skew <= $skew_limit}] [format "skew %.1f ps over %d flops of %s, limit %.0f ps" $skew [llength $flop_late] $clock_port $skew_limit]
}

# Insertion delay to every sink
measure "insertion delay" {
    set all_late [concat $flop_late [dict values $sram_late]]
    set all_early [concat [dict values $early] [dict values $sram_early]]
    set insertion_max [extreme max $all_late]
    set insertion_min [extreme min $all_early]
    result [expr {$insertion_max <= $insertion_limit}] [format "insertion delay %.1f ps at most, %.1f ps at least, over %d sinks, limit %.0f ps" $insertion_max $insertion_min [llength $all_late] $insertion_limit]
}

measure "SRAM offset" {
    if {![llength $sram_pins]} {
        result 0 "no SRAM clock pin on $clock_port"
    } else {
        set flop_mean [mean $flop_late]
        set offsets [lmap value [dict values $sram_late] { expr {$value - $flop_mean} }]
        set lead [expr {-[extreme min $offsets]}]
        result [expr {$lead <= $sram_lead_limit}] [format "SRAM clock pins from %+.1f to %+.1f ps against the mean flop arrival %.1f ps, %d pins, lead limit %.0f ps" [extreme min $offsets] [extreme max $offsets] $flop_mean [llength $offsets] $sram_lead_limit]
    }
}

# Spread of the port registers around the mean flop arrival
# A port register is a flop of clk reached from a port through buffers alone, at its data input or its output.
set port_register_limit 35.0
set constant_ports {clk apb_pclk rst_n apb_presetn test_mode scan_en}
proc buffered_flops {net direction} {
    set found {}
    set queue [list $net]
    set seen {}
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {$direction eq "in" && [$iterm isInputSignal]} {
                if {[$master isSequential] && ![string match ICG* [$master getName]]} {
                    lappend found "[$inst getName]/CLK"
                } elseif {[is_buffer $master]} {
                    set output [$inst findITerm Y]
                    if {[$output getNet] ne "NULL"} {
                        lappend queue [$output getNet]
                    }
                }
            } elseif {$direction eq "out" && [$iterm isOutputSignal]} {
                if {[$master isSequential]} {
                    lappend found "[$inst getName]/CLK"
                } elseif {[is_buffer $master]} {
                    set input [$inst findITerm A]
                    if {[$input getNet] ne "NULL"} {
                        lappend queue [$input getNet]
                    }
                }
            }
        }
    }
    return $found
}
measure "port registers" {
    set flop_mean [mean $flop_late]
    set port_pins {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[lsearch -exact $constant_ports $name] >= 0 || [$bterm getNet] eq "NULL"} continue
        set direction [expr {[$bterm getIoType] eq "INPUT" ? "in" : "out"}]
        foreach pin [buffered_flops [$bterm getNet] $direction] {
            if {[dict exists $late $pin]} {
                dict set port_pins $pin 1
            }
        }
    }
    if {![dict size $port_pins]} {
        result 0 "no port register found on $clock_port"
    } else {
        set worst 0.0
        set worst_pin ""
        foreach pin [dict keys $port_pins] {
            foreach value [list [dict get $late $pin] [dict get $early $pin]] {
                if {abs($value - $flop_mean) > $worst} {
                    set worst [expr {abs($value - $flop_mean)}]
                    set worst_pin $pin
                }
            }
        }
        result [expr {$worst <= $port_register_limit}] [format "port registers within %.1f ps of the mean flop arrival %.1f ps (worst %s), %d registers, limit %.0f ps" $worst $flop_mean $worst_pin [dict size $port_pins] $port_register_limit]
    }
}

# Utilization of the routed core, with the hold buffers apart
# The placed utilization is held to its target by the floorplan check. The routed figure is reported beside it.
measure "utilization" {
    set core [$block getCoreArea]
    set area 0.0
    set hold_area 0.0
    set hold_count 0
    # Leave out fill, which a routed layout has in every free site
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
            continue
        }
        set box [$inst getBBox]
        set area [expr {$area + double([$box getDX]) * [$box getDY]}]
        if {[string match hold* [$inst getName]]} {
            set hold_area [expr {$hold_area + double([$box getDX]) * [$box getDY]}]
            incr hold_count
        }
    }
    set core_area [expr {[$core dx] * double([$core dy])}]
    puts [format "     routed utilization %.1f %%, of which %d hold buffers %.1f %%" \
        [expr {100.0 * $area / $core_area}] $hold_count [expr {100.0 * $hold_area / $core_area}]]
}

# Share of SLVT cells among the cells with logic, taps, fill and decaps aside
measure "SLVT share" {
    set logic_cells 0
    set slvt_cells 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        set signals [lmap mterm [$master getMTerms] { expr {[$mterm getSigType] eq "SIGNAL" ? 1 : [continue]} }]
        if {![llength $signals]} continue
        incr logic_cells
        if {[string match *_ASAP7_75t_SL [$master getName]]} {
            incr slvt_cells
        }
    }
    set slvt_share [expr {100.0 * $slvt_cells / $logic_cells}]
    result [expr {$slvt_share <= $slvt_limit}] [format "SLVT cells %.1f %% (%d of %d), limit %.0f %%" $slvt_share $slvt_cells $logic_cells $slvt_limit]
}

puts "$passed passed, $failed failed"
if {$failed} {
    exit 1
}
