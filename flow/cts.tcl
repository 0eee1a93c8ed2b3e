# Clock tree and timing repair

source flow/common.tcl
source flow/settings/cts.tcl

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

# Collect the leaf nets of the tree below a net, through buffers only, not through clock gates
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
            } elseif {[$master isSequential] && ![string match ICG* [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
                incr registers
            }
        }
        if {$registers} {
            lappend leaves $net
        }
    }
    return $leaves
}

# Hang each SRAM on the tree beside the leaf buffer nearest its clock pin
# The SRAM gets a buffer of its own, driven from the leaf buffer's input net and placed at the pin, so it
# is clocked with the registers of that leaf and no leaf net has to reach across the macro row.
set sram_buffers {}
foreach entry $srams {
    lassign $entry inst root_name
    set pin [$inst findITerm $sram_clock_pin]
    set box [$pin getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    foreach net [leaf_nets [$block findNet $root_name]] {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        lassign [[$driver getInst] getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best [$driver getInst]
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "no register leaf found under $root_name for [$inst getName]"
    }
    set chain [list [[$best findITerm Y] getNet]]
    set driver $best
    while {[llength $chain] <= $sram_clock_levels && [string match BUF* [[$driver getMaster] getName]]} {
        set net [[$driver findITerm A] getNet]
        set output [$net getFirstOutput]
        if {$output eq "NULL"} break
        lappend chain $net
        set driver [$output getInst]
    }
    set parent [lindex $chain 1]
    $pin connect $parent
    set name [string map {. _ [ _ ] _ \\ {}} [$inst getName]]
    set halo [expr {$macro_halo * 1000}]
    set x [expr {([$inst getOrient] in {R0 MX} ? [$box xMin] - 2 * $halo : [$box xMax] + $halo) / 1000.0}]
    set buffer [insert_buffer -buffer_cell [[$best getMaster] getName] -load_pins [list [$inst getName]/$sram_clock_pin] \
        -location [list $x [expr {$pin_y / 1000.0}]] -buffer_name clkbuf_sram_$name -net_name clknet_sram_$name]
    lappend sram_buffers [list $inst [$block findInst [get_full_name $buffer]] $chain]
    puts [format "SRAM %-55s beside %-30s %6.1f um away" [$inst getName] [$best getName] [expr {$best_distance / 1000.0}]]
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

# Put each SRAM buffer on the level of the tree that makes the SRAM lead the mean register arrival by about
# the aimed amount. The lead gives the SRAM inputs their 50 ps of hold without chains of hold buffers.
# Every level from the leaf net up to the root is timed with all buffers on it, and each SRAM then takes its best.
lassign $sram_clock_lead least_lead aimed_lead most_lead
set deepest [tcl::mathfunc::max {*}[lmap entry $sram_buffers { llength [lindex $entry 2] }]]
set leads {}
for {set level 0} {$level < $deepest} {incr level} {
    foreach entry $sram_buffers {
        lassign $entry inst buffer chain
        set input [$buffer findITerm A]
        $input disconnect
        $input connect [lindex $chain [expr {min($level, [llength $chain] - 1)}]]
    }
    estimate_parasitics -placement
    set mean [mean_clock_arrival clk slow]
    foreach entry $sram_buffers {
        lassign $entry inst buffer
        dict set leads $buffer $level [expr {$mean - [clock_arrival [$inst getName]/$sram_clock_pin]}]
    }
}
foreach entry $sram_buffers {
    lassign $entry inst buffer chain
    set best_level 0
    dict for {level lead} [dict get $leads $buffer] {
        if {abs($lead - $aimed_lead) < abs([dict get $leads $buffer $best_level] - $aimed_lead)} {
            set best_level $level
        }
    }
    set input [$buffer findITerm A]
    $input disconnect
    $input connect [lindex $chain [expr {min($best_level, [llength $chain] - 1)}]]
    dict set levels $buffer $best_level
}
estimate_parasitics -placement
set mean [mean_clock_arrival clk slow]
foreach entry $sram_buffers {
    lassign $entry inst buffer
    set lead [expr {$mean - [clock_arrival [$inst getName]/$sram_clock_pin]}]
    puts [format "SRAM %-55s leads the registers by %5.1f ps, %d levels above the leaf" [$inst getName] $lead [dict get $levels $buffer]]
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
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
check_constrained
report_corners 8_cts
save_stage 8_cts
