# Scan chains by placement

source flow/common.tcl
source flow/settings/scan.tcl
source flow/scan_common.tcl

open_stage 6_place
set_layer_ranges
set_dont_use $dont_use_cells

set block [ord::get_db_block]

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Sort the scan flops by clock
set flops [dict create $core_clock {} $apb_clock {}]
foreach inst [$block getInsts] {
    if {[$inst findITerm SI] eq "NULL"} continue
    set clock [clock_source [[$inst findITerm CLK] getNet]]
    if {![dict exists $flops $clock]} {
        error "scan flop [$inst getName] runs on $clock, which has no chain"
    }
    lassign [centre $inst] x y
    dict lappend flops $clock [list $inst $x $y [first_stage $inst $clock]]
}

# Order a group as a loop from the west: east along its lower half, back west along its upper half
proc loop_order {group} {
    set by_y [lsort -integer -index 2 $group]
    set half [expr {[llength $by_y] / 2}]
    set outward [lsort -integer -index 1 [lrange $by_y 0 [expr {$half - 1}]]]
    set inward [lsort -integer -decreasing -index 1 [lrange $by_y $half end]]
    set chain [concat $outward $inward]

    # Move a synchronizer first stage off the end of the chain
    set last [expr {[llength $chain] - 1}]
    for {set index $last} {$index >= 0 && [lindex $chain $index 3]} {incr index -1} {}
    if {$index < 0} {
        error "a chain holds only synchronizer first stages"
    }
    if {$index != $last} {
        set chain [concat [lreplace $chain $index $index] [list [lindex $chain $index]]]
    }
    return $chain
}

# Split the core clock into bands of equal count from south to north, and give the APB clock the last chain
set core_chains [expr {$chain_count - 1}]
set core_flops [lsort -integer -index 2 [dict get $flops $core_clock]]
set total [llength $core_flops]
set chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * $total / $core_chains}]
    set last [expr {($chain + 1) * $total / $core_chains - 1}]
    lappend chains [loop_order [lrange $core_flops $first $last]]
}
if {![llength [dict get $flops $apb_clock]]} {
    error "no scan flop runs on $apb_clock"
}
lappend chains [loop_order [dict get $flops $apb_clock]]

# Stitch each chain from its scan input to its scan output
# The flops have only QN, so every stage inverts and a chain inverts once per flop.
set index 0
foreach chain $chains {
    set scan_in [$block findBTerm $scan_in_port\[$index\]]
    if {[$scan_in getNet] eq "NULL"} {
        $scan_in connect [odb::dbNet_create $block $scan_in_port\[$index\]]
    }
    set previous [buffer_input [$scan_in getName]]
    foreach entry $chain {
        set flop [lindex $entry 0]
        set input [$flop findITerm SI]
        $input disconnect
        $input connect $previous
        set previous [[$flop findITerm QN] getNet]
    }

    # Feed the port buffer of the scan output from the last flop, in place of the constant it had
    set scan_out [$block findBTerm $scan_out_port\[$index\]]
    set output_buffer [[[$scan_out getNet] getFirstOutput] getInst]
    set input [$output_buffer findITerm A]
    if {$input eq "NULL"} {
        error "$scan_out_port\[$index\] has no port buffer"
    }
    set old [$input getNet]
    $input disconnect
    $input connect $previous
    drop_unused $old
    puts [format "Chain %2d: %5d flops on %s" $index [llength $chain] [expr {$index == $chain_count - 1 ? $apb_clock : $core_clock}]]
    incr index
}

# Repair the new scan wiring, legalize and check
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
check_constrained

save_stage 7_stitched
write_def $results/placed.def
write_verilog $results/placed.v
