# Scan flop swap

source flow/common.tcl
source flow/settings/scan.tcl

open_stage 4_taps

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm $scan_enable_port] getNet]

# Collect the flops first, since the swap replaces instances
set flops {}
set kept 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock]} continue
    set name [$master getName]
    if {[regexp {^(\w+)_ASAP7_75t_(\w+)$} $name -> cell flavour] && [dict exists $scan_twins $cell]} {
        lappend flops [list $inst [dict get $scan_twins $cell]_ASAP7_75t_$flavour]
    } elseif {[regexp {^(\w+)_ASAP7_75t_} $name -> cell] && $cell in $unscanned_masters} {
        incr kept
    } elseif {![string match ICG* $name]} {
        error "flop [$inst getName] is a $name, which has no scan twin"
    }
}

# Replace each flop by its scan twin under the same name and nets
# The twin has only QN, as the plain flop, so the functional nets stay as they are. Until the chains are
# stitched after placement, each scan input loops back from its own output, which keeps it timed and loads
# the output about as its neighbour in the chain will.
foreach flop $flops {
    lassign $flop inst twin_name
    set twin [$db findMaster $twin_name]
    if {$twin eq "NULL"} {
        error "no master $twin_name"
    }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        set iterm [$inst findITerm $pin]
        dict set nets $pin [$iterm getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    set output [dict get $nets QN]
    if {$output eq "NULL"} {
        set output [odb::dbNet_create $block ${name}_scan]
        [$scan_flop findITerm QN] connect $output
    }
    [$scan_flop findITerm SI] connect $output
}
global_connect
puts "Swapped [llength $flops] flops for scan flops, kept $kept reset synchronizer flops"

save_stage 5_scan
