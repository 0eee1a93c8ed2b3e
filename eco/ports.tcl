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

# Boundary cells of the given ports: each port's own buffer, and for an output the one-input cell that feeds
# that buffer alone
proc boundary_cells {bterms} {
    set cells {}
    foreach bterm $bterms {
        set iterms [[$bterm getNet] getITerms]
        if {[llength $iterms] != 1 || ![one_input_cell [[lindex $iterms 0] getInst]]} {
            error "[$bterm getName] has no port buffer of its own"
        }
        set buffer [[lindex $iterms 0] getInst]
        lappend cells $buffer
        if {[$bterm getIoType] ne "OUTPUT"} continue
        set feed [[signal_iterm $buffer INPUT] getNet]
        set driver [$feed getFirstOutput]
        if {$driver ne "NULL" && [llength [$feed getBTerms]] == 0 && [llength [$feed getITerms]] == 2
                && [one_input_cell [$driver getInst]]} {
            lappend cells [$driver getInst]
        }
    }
    return $cells
}

proc one_input_cell {inst} {
    set inputs 0
    set outputs 0
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} continue
        switch [$mterm getIoType] {
            INPUT { incr inputs }
            OUTPUT { incr outputs }
            default { return 0 }
        }
    }
    expr {$inputs == 1 && $outputs == 1 && ![[$inst getMaster] isSequential]}
}

proc signal_iterm {inst direction} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] eq "SIGNAL" && [[$iterm getMTerm] getIoType] eq $direction} {
            return $iterm
        }
    }
    return NULL
}

# Nets from the given ports through buffers and inverters to the first other cell, by name
proc port_chain_nets {bterms} {
    set nets {}
    set todo [lmap bterm $bterms { $bterm getNet }]
    while {[llength $todo]} {
        set net [lindex $todo 0]
        set todo [lrange $todo 1 end]
        if {[dict exists $nets [$net getName]]} continue
        dict set nets [$net getName] $net
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![one_input_cell $inst]} continue
            foreach direction {INPUT OUTPUT} {
                set other [signal_iterm $inst $direction]
                if {$other ne "NULL" && [$other getNet] ne "NULL"} {
                    lappend todo [$other getNet]
                }
            }
        }
    }
    return $nets
}

# Least room in percent under the slew limit on the pins of the given nets
# Every pin on these nets is a standard cell's, and all of them share the limit of the design's worst slew check.
proc slew_room {nets} {
    set limit [sta::max_slew_check_limit]
    set least 100.0
    dict for {name net} $nets {
        foreach iterm [$net getITerms] {
            set slew [get_property [get_pins [$iterm getName /]] slew_max]
            set least [expr {min($least, 100.0 * (1.0 - $slew / $limit))}]
        }
    }
    return $least
}

# Signal nets of the given ports and cells, by name
proc signal_nets {bterms insts} {
    set nets {}
    foreach bterm $bterms {
        dict set nets [[$bterm getNet] getName] [$bterm getNet]
    }
    foreach inst $insts {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
                dict set nets [[$iterm getNet] getName] [$iterm getNet]
            }
        }
    }
    return $nets
}
