# Scan helpers shared by the stitch and the clock tree stages

# Find the clock port behind a clock net, through buffers, inverters and clock gates
proc clock_source {net} {
    global clock_of
    set start $net
    while {![info exists clock_of($net)]} {
        set bterms [$net getBTerms]
        if {[llength $bterms]} {
            set clock_of($start) [[lindex $bterms 0] getName]
            return $clock_of($start)
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            error "clock net [$net getName] has no driver"
        }
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
            set input [$inst findITerm A]
        }
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            error "clock net [$net getName] comes from [$inst getName], which is no buffer or clock gate"
        }
        set net [$input getNet]
    }
    set clock_of($start) $clock_of($net)
}

# Tell a synchronizer's first stage: its data comes straight from a flop of another clock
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

# Remove a net that feeds nothing any more, with the cells that only drove it
proc drop_unused {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return
        }
    }
    if {[llength [$net getBTerms]]} {
        return
    }
    foreach iterm [$net getITerms] {
        set driver [$iterm getInst]
        $iterm disconnect
        set outputs [lmap term [$driver getITerms] { expr {[$term isOutputSignal] && [$term getNet] ne "NULL" ? $term : [continue]} }]
        if {![llength $outputs]} {
            foreach term [$driver getITerms] {
                set input [$term getNet]
                $term disconnect
                if {$input ne "NULL" && [$term isInputSignal]} {
                    drop_unused $input
                }
            }
            odb::dbInst_destroy $driver
        }
    }
    odb::dbNet_destroy $net
}

