# Port slack of the ECO revision

# Worst setup and hold slack of each port group at each corner, as lines of a table
# Each group is a list of ports that the constraints keep in a variable of that name. The slacks are also
# kept in port_slack by group and corner.
proc port_slack_table {groups} {
    global port_slack
    set lines [list [format "%-18s %-5s %10s %10s  %s" "Ports" "Corner" "Setup" "Hold" "Worst setup path"]]
    foreach group $groups {
        set ports [set ::$group]
        set inputs [get_ports -quiet [lmap port $ports { expr {[get_property $port direction] eq "input" ? [get_full_name $port] : [continue]} }]]
        set outputs [get_ports -quiet [lmap port $ports { expr {[get_property $port direction] eq "output" ? [get_full_name $port] : [continue]} }]]
        foreach corner {slow fast} {
            set worst {}
            foreach side {max min} {
                set paths {}
                if {[llength $inputs]} {
                    lappend paths {*}[find_timing_paths -from $inputs -path_delay $side -scenes $corner]
                }
                if {[llength $outputs]} {
                    lappend paths {*}[find_timing_paths -to $outputs -path_delay $side -scenes $corner]
                }
                if {![llength $paths]} {
                    error "no timed path through the ports of $group at $corner"
                }
                set least [lindex $paths 0]
                foreach path $paths {
                    if {[get_property $path slack] < [get_property $least slack]} {
                        set least $path
                    }
                }
                lappend worst $least
            }
            lassign $worst setup hold
            dict set port_slack $group $corner [list [get_property $setup slack] [get_property $hold slack]]
            lappend lines [format "%-18s %-5s %10.1f %10.1f  %s to %s" $group $corner \
                [get_property $setup slack] [get_property $hold slack] \
                [get_full_name [get_property $setup startpoint]] [get_full_name [get_property $setup endpoint]]]
        }
    }
    return $lines
}
