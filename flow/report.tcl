# Timing and size at placement

source flow/common.tcl

open_stage 7_stitched

# Time on estimated wires, and stop at anything untimed
estimate_parasitics -placement
check_constrained

set block [ord::get_db_block]
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set report $results/place_timing[expr {$mode eq "func" ? "" : "_$mode"}].rpt

# Count cells by threshold flavour, macros and taps aside
set cells 0
set flavours {R 0 L 0 SL 0}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [string match TAPCELL* $master]} continue
    incr cells
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour]} {
        dict incr flavours $flavour
    }
}

set summary [list "Placed design $design in mode $mode ($sdc_file), ideal clocks, slow corner, derates of the constraints"]
lappend summary "Cells (macros and taps aside): $cells"
dict for {flavour count} $flavours {
    lappend summary [format "  %-3s %6d  %5.1f %%" $flavour $count [expr {100.0 * $count / $cells}]]
}
lappend summary [format "Share of SLVT cells: %.1f %% (limit 32 %%)" [expr {100.0 * [dict get $flavours SL] / $cells}]]
lappend summary [format "Worst setup slack: %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
lappend summary [format "Worst hold slack: %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
lappend summary [format "Total negative setup slack: %.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
set out [open $report w]
puts $out [join $summary \n]
close $out
puts [join $summary \n]

report_design_area >> $report
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format end -digits 1 >> $report
report_checks -path_delay min -group_path_count 10 -sort_by_slack -format end -digits 1 >> $report
report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {slew capacitance fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 3 -sort_by_slack -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
