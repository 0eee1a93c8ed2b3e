# Clock tree and timing repair

source flow/common.tcl
source flow/settings/cts.tcl
source flow/settings/scan.tcl
source flow/scan_common.tcl

read_both_corners
read_db $results/7_stitched.odb
read_constraints
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_layer_ranges
set_dont_use $dont_use_cells

set block [ord::get_db_block]

# Take the SRAM clock pins off their net
# The tree builder would put the SRAMs on a macro tree of their own and clock them far ahead of the flops.
set srams {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm $sram_clock_pin]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        error "SRAM [$inst getName] has no clock"
    }
    lappend srams [list $inst [$net getName]]
    $pin disconnect
}

# Build both trees
estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew

# Clock the core reset synchronizer one level ahead of its leaf
# In shift mode rst_n is timed as an ordinary input, and its removal check at these flops meets only with
# their clock ahead of the mean arrival. Delay on rst_n would lengthen the bounded functional path through them.
foreach inst [$block getInsts] {
    set clock_pin [$inst findITerm CLK]
    if {![string match $early_registers [$inst getName]] || $clock_pin eq "NULL"} continue
    set leaf [[[$clock_pin getNet] getFirstOutput] getInst]
    if {![string match BUF* [[$leaf getMaster] getName]]} {
        error "[$inst getName] is not clocked from a buffer of the tree"
    }
    $clock_pin disconnect
    $clock_pin connect [[$leaf findITerm A] getNet]
    puts "Clocked [$inst getName] ahead of [$leaf getName]"
}

# Order each scan chain by clock leaf
# The chains were stitched by placement before the tree, so neighbours in a chain often sit on different leaves
# and the skew between them falls on the short shift path, which hold repair then pads with buffers. The flops of
# each leaf are made neighbours, in the order in which the chain first meets the leaf, so the wiring stays local.
proc scan_loads {net} {
    set pins {}
    set queue [list $net]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend pins $iterm
            } elseif {[string match BUF* [[$inst getMaster] getName]] && [[$inst findITerm Y] getNet] ne "NULL"} {
                lappend queue [[$inst findITerm Y] getNet]
            }
        }
    }
    return $pins
}

set neighbours_before 0
set neighbours_after 0
for {set index 0} {$index < $chain_count} {incr index} {
    set scan_in [$block findBTerm $scan_in_port\[$index\]]
    set start [[[[lindex [[$scan_in getNet] getITerms] 0] getInst] findITerm Y] getNet]
    set chain {}
    set net $start
    while {[llength [set loads [scan_loads $net]]]} {
        if {[llength $loads] != 1} {
            error "chain $index branches to [llength $loads] scan inputs at [$net getName]"
        }
        set flop [[lindex $loads 0] getInst]
        lappend chain $flop
        set net [[$flop findITerm QN] getNet]
    }
    set scan_out [$block findBTerm $scan_out_port\[$index\]]
    set output_buffer [[[$scan_out getNet] getFirstOutput] getInst]

    # Group by leaf
    set groups [dict create]
    foreach flop $chain {
        dict lappend groups [[$flop findITerm CLK] getNet] $flop
    }
    set ordered [concat {*}[dict values $groups]]

    # Keep a synchronizer's first stage off the end
    set clock [clock_source [[[lindex $ordered 0] findITerm CLK] getNet]]
    set last [expr {[llength $ordered] - 1}]
    for {set end $last} {$end >= 0 && [first_stage [lindex $ordered $end] $clock]} {incr end -1} {}
    if {$end < 0} {
        error "chain $index holds only synchronizer first stages"
    }
    if {$end != $last} {
        set ordered [concat [lreplace $ordered $end $end] [list [lindex $ordered $end]]]
    }

    # Stitch again in the new order
    set old_nets {}
    foreach flop $chain {
        set input [$flop findITerm SI]
        lappend old_nets [$input getNet]
        $input disconnect
    }
    set output_input [$output_buffer findITerm A]
    lappend old_nets [$output_input getNet]
    $output_input disconnect
    set previous $start
    foreach flop $ordered {
        [$flop findITerm SI] connect $previous
        set previous [[$flop findITerm QN] getNet]
    }
    $output_input connect $previous
    foreach net [lsort -unique $old_nets] {
        set driver [$net getFirstOutput]
        if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
            drop_unused $net
        }
    }

    # Count neighbours on one leaf
    foreach list [list $chain $ordered] counter {neighbours_before neighbours_after} {
        foreach first [lrange $list 0 end-1] second [lrange $list 1 end] {
            if {[[$first findITerm CLK] getNet] eq [[$second findITerm CLK] getNet]} {
                incr $counter
            }
        }
    }
    puts [format "Chain %2d: %5d flops on %4d leaves" $index [llength $chain] [dict size $groups]]
}
puts "Neighbours in a chain on one leaf: $neighbours_before before, $neighbours_after after"

# Collect the nets of the tree below a net that clock registers or clock gates, through buffers only
proc leaf_nets {root} {
    set leaves {}
    set queue [list $root]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set registers 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[string match BUF* [$master getName]]} {
                set output [$inst findITerm Y]
                if {[$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            } elseif {[$master isSequential] && [[$iterm getMTerm] getName] eq "CLK"} {
                incr registers
            }
        }
        if {$registers} {
            lappend leaves $net
        }
    }
    return $leaves
}

# Hang each SRAM on the tree with a buffer of its own, placed at its clock pin
# The buffer's input can take any net of the tree above the leaves nearest the pin, up to a few levels. Every
# such net is timed, and each SRAM takes the one that makes it lead the mean register arrival by about the aimed
# amount. The lead gives the SRAM inputs their 50 ps of hold without chains of hold buffers, and the choice follows
# the tree wherever the floorplan puts the SRAM.
set sram_buffers {}
foreach entry $srams {
    lassign $entry inst root_name
    set pin [$inst findITerm $sram_clock_pin]
    set box [$pin getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set near {}
    foreach net [leaf_nets [$block findNet $root_name]] {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        lassign [[$driver getInst] getLocation] x y
        lappend near [list [$driver getInst] [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
    }
    set near [lrange [lsort -integer -index 1 $near] 0 [expr {$sram_clock_leaves - 1}]]
    if {![llength $near]} {
        error "no register leaf found under $root_name for [$inst getName]"
    }

    # Nets from each near leaf up the tree
    set options {}
    foreach candidate $near {
        set driver [lindex $candidate 0]
        set level 0
        set net [[$driver findITerm Y] getNet]
        while {$level <= $sram_clock_levels} {
            lappend options [list $net $level]
            if {![string match BUF* [[$driver getMaster] getName]]} break
            set net [[$driver findITerm A] getNet]
            set output [$net getFirstOutput]
            if {$output eq "NULL"} break
            set driver [$output getInst]
            incr level
        }
    }
    set unique {}
    foreach option $options {
        if {[lsearch -exact -index 0 $unique [lindex $option 0]] < 0} {
            lappend unique $option
        }
    }
    set options $unique

    set best [lindex $near 0 0]
    $pin connect [lindex $options 0 0]
    set name [string map {. _ [ _ ] _ \\ {}} [$inst getName]]
    set halo [expr {$macro_halo * 1000}]
    set x [expr {([$inst getOrient] in {R0 MX} ? [$box xMin] - 2 * $halo : [$box xMax] + $halo) / 1000.0}]
    set buffer [insert_buffer -buffer_cell [[$best getMaster] getName] -load_pins [list [$inst getName]/$sram_clock_pin] \
        -location [list $x [expr {$pin_y / 1000.0}]] -buffer_name clkbuf_sram_$name -net_name clknet_sram_$name]
    lappend sram_buffers [list $inst [$block findInst [get_full_name $buffer]] $options]
    puts [format "SRAM %-55s near %-30s %6.1f um away, %d nets to try" [$inst getName] [$best getName] \
        [expr {[lindex $near 0 1] / 1000.0}] [llength $options]]
}

# Read the constraints again with the tree built, so that port budgets count from the mean arrival
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# Mid arrival of a clock pin between early and late, at the slow corner
proc clock_arrival {pin} {
    with_output_to_variable text [list report_arrival -scene slow -digits 3 [get_pins $pin]]
    if {![regexp {\(clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
        error "no rising clk arrival at $pin"
    }
    expr {($early + $late) / 2}
}

# Time every SRAM on its n-th net at once, for each n, and let each SRAM take its best
lassign $sram_clock_lead least_lead aimed_lead most_lead
set most_options [tcl::mathfunc::max {*}[lmap entry $sram_buffers { llength [lindex $entry 2] }]]
set leads {}
for {set option 0} {$option < $most_options} {incr option} {
    foreach entry $sram_buffers {
        lassign $entry inst buffer options
        set input [$buffer findITerm A]
        $input disconnect
        $input connect [lindex $options [expr {min($option, [llength $options] - 1)}] 0]
    }
    estimate_parasitics -placement
    set mean [mean_clock_arrival clk slow]
    foreach entry $sram_buffers {
        lassign $entry inst buffer options
        if {$option < [llength $options]} {
            dict set leads $buffer $option [expr {$mean - [clock_arrival [$inst getName]/$sram_clock_pin]}]
        }
    }
}
foreach entry $sram_buffers {
    lassign $entry inst buffer options
    set best_option 0
    dict for {option lead} [dict get $leads $buffer] {
        if {abs($lead - $aimed_lead) < abs([dict get $leads $buffer $best_option] - $aimed_lead)} {
            set best_option $option
        }
    }
    set input [$buffer findITerm A]
    $input disconnect
    $input connect [lindex $options $best_option 0]
    dict set chosen $buffer [lindex $options $best_option]
}

# Choose again, one SRAM at a time with the others in place, for each SRAM whose lead falls outside its window
# SRAMs that share a net of the tree load it together, so a lead timed with all SRAMs on their n-th net can move.
proc hang_sram {buffer net} {
    set input [$buffer findITerm A]
    $input disconnect
    $input connect $net
}
proc sram_lead {inst} {
    global sram_clock_pin
    estimate_parasitics -placement
    expr {[mean_clock_arrival clk slow] - [clock_arrival [$inst getName]/$sram_clock_pin]}
}
for {set round 0} {$round < 3} {incr round} {
    estimate_parasitics -placement
    set mean [mean_clock_arrival clk slow]
    set outside {}
    foreach entry $sram_buffers {
        lassign $entry inst buffer options
        set lead [expr {$mean - [clock_arrival [$inst getName]/$sram_clock_pin]}]
        if {$lead > $most_lead || $lead < $least_lead} {
            lappend outside $entry
        }
    }
    if {![llength $outside]} break
    foreach entry $outside {
        lassign $entry inst buffer options
        set best ""
        foreach option $options {
            hang_sram $buffer [lindex $option 0]
            set lead [sram_lead $inst]
            if {$best eq "" || abs($lead - $aimed_lead) < abs($best_lead - $aimed_lead)} {
                set best $option
                set best_lead $lead
            }
        }
        hang_sram $buffer [lindex $best 0]
        dict set chosen $buffer $best
        puts [format "SRAM %-55s chosen again, %5.1f ps on its own" [$inst getName] $best_lead]
    }
}

estimate_parasitics -placement
set mean [mean_clock_arrival clk slow]
foreach entry $sram_buffers {
    lassign $entry inst buffer
    lassign [dict get $chosen $buffer] net level
    set lead [expr {$mean - [clock_arrival [$inst getName]/$sram_clock_pin]}]
    puts [format "SRAM %-55s leads the registers by %5.1f ps, on %s, %d levels above a leaf" [$inst getName] $lead [$net getName] $level]
    if {$lead > $most_lead || $lead < $least_lead} {
        error "[$inst getName] leads the registers by [format %.1f $lead] ps, outside $least_lead to $most_lead ps"
    }
}
report_corners 8_cts_before_repair

# Keep the port buffers through repair, which would otherwise take out those on unread inputs and merge others
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]] && ![[$inst getMaster] isBlock]} {
            set_dont_touch [get_cells [$inst getName]]
        }
    }
}

# Repair slew and load, then setup and hold at both corners
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
check_constrained
report_corners 8_cts
save_stage 8_cts
