# Clock network of a layout

# Trace each clock from its port through buffers, inverters and clock gates
# Returns a dict: cells (each tree cell), nets (each net of the tree) and sinks (by net, the other pins it
# reaches, sorted). A tree cell passes the clock on from its input or clock pin; everything else is a sink.
proc clock_network {block ports} {
    set cells {}
    set nets {}
    set sinks {}
    set queue {}
    foreach port $ports {
        set bterm [$block findBTerm $port]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            error "no clock port $port"
        }
        lappend queue [$bterm getNet]
    }
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $nets [$net getName]]} continue
        dict set nets [$net getName] 1
        set reached {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            lappend reached [$inst getName]/$pin
            if {[regexp {^(BUF|INV|CKINV|HB)} $master] || ([string match ICG* $master] && $pin eq "CLK")} {
                dict set cells [$inst getName] $inst
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [$output getNet]
                    }
                }
            }
        }
        dict set sinks [$net getName] [lsort $reached]
    }
    dict create cells $cells nets [dict keys $nets] sinks $sinks
}

# Masters and places of the network's cells, and its sinks by net, sorted by name for comparison
proc clock_summary {network} {
    set places {}
    dict for {name inst} [dict get $network cells] {
        dict set places $name [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    dict create places [lsort -stride 2 -index 0 $places] sinks [lsort -stride 2 -index 0 [dict get $network sinks]]
}
