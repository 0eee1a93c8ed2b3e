# Port slack of the base layout

source flow/common.tcl
source flow/settings/route.tcl
source eco/settings.tcl
source eco/ports.tcl

set folder $::env(PORT_SLACK_FOLDER)
set stage $::env(PORT_SLACK_STAGE)
set report $::env(PORT_SLACK_REPORT)

# Time the layout on extracted wires
open_built_stage $stage $folder
extract_parasitics -ext_model_file $extraction_rules -for_timing
check_constrained

# Compare each group's setup slack at the slow corner with what the plan asks the base to leave
set lines [list "Port slack of $folder/$stage.odb under $sdc_file, extracted wires, in ps" ""]
lappend lines {*}[port_slack_table $eco_port_groups] ""
foreach group $eco_port_groups {
    set slack [lindex [dict get $port_slack $group slow] 0]
    lappend lines [format "%-18s %8.1f ps at the slow corner, %s the %.0f ps that the base should leave" $group $slack \
        [expr {$slack >= $base_port_margin ? "above" : "BELOW"}] $base_port_margin]
}

# Write the report
set out [open $report w]
puts $out [join $lines \n]
close $out
puts [join $lines \n]
