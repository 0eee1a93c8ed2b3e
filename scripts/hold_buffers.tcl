# Hold buffers by the endpoint they protect

source flow/settings/platform.tcl

set def_file $::env(HOLD_DEF)
set prefix [expr {[info exists ::env(HOLD_PREFIX)] ? $::env(HOLD_PREFIX) : "hold"}]
puts "Reading $def_file"

read_lef $tech_lef
foreach file [concat $cell_lefs $macro_lefs] {
    read_lef $file
}
read_def $def_file

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

proc is_hold {inst} {
    global prefix
    string match "${prefix}*" [$inst getName]
}

# Find the chains: a chain starts at a hold buffer whose input is not driven by another hold buffer
set buffers {}
foreach inst [$block getInsts] {
    if {[is_hold $inst]} {
        lappend buffers $inst
    }
}
if {![llength $buffers]} {
    error "no instance named $prefix* in $def_file"
}

proc input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    error "[$inst getName] has no connected input"
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    error "[$inst getName] has no connected output"
}

# Root of a chain: the port or cell that drives its first buffer
proc root_of {net} {
    if {[llength [$net getBTerms]]} {
        return [list port [[lindex [$net getBTerms] 0] getName]]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        return [list none ""]
    }
    set inst [$driver getInst]
    # A port buffer is the port's own
    set input [$inst findITerm A]
    if {[string match BUF* [[$inst getMaster] getName]] && $input ne "NULL" && [$input getNet] ne "NULL" && [llength [[$input getNet] getBTerms]]} {
        return [list port [[lindex [[$input getNet] getBTerms] 0] getName]]
    }
    list cell [$inst getName]
}

# Endpoints below a chain, through its hold buffers, and the chain's buffers
proc leaves_of {first} {
    set found {}
    set members {}
    set queue [list $first]
    while {[llength $queue]} {
        set inst [lindex $queue 0]
        set queue [lrange $queue 1 end]
        lappend members $inst
        foreach iterm [[output_net $inst] getITerms] {
            if {![$iterm isInputSignal]} continue
            set sink [$iterm getInst]
            if {[is_hold $sink]} {
                lappend queue $sink
            } else {
                lappend found $iterm
            }
        }
        foreach bterm [[output_net $inst] getBTerms] {
            lappend found [$bterm getName]
        }
    }
    list $found $members
}

set classes {port_input scan_input sram_input other}
foreach class $classes {
    set count($class) 0
    set area($class) 0.0
    set chains($class) 0
}
set longest 0
foreach inst $buffers {
    set driver [[input_net $inst] getFirstOutput]
    if {$driver ne "NULL" && [is_hold [$driver getInst]]} continue

    lassign [root_of [input_net $inst]] root_kind root_name
    lassign [leaves_of $inst] leaves members
    set kinds {}
    foreach leaf $leaves {
        if {[string match "*odb::dbITerm*" $leaf] || [catch {$leaf getInst}] == 0} {
            set sink [$leaf getInst]
            set pin [[$leaf getMTerm] getName]
            if {[[$sink getMaster] isBlock]} {
                lappend kinds sram
            } elseif {$pin eq "SI"} {
                lappend kinds scan
            } else {
                lappend kinds logic
            }
        } else {
            lappend kinds port
        }
    }
    if {$root_kind eq "port"} {
        set class port_input
    } elseif {"sram" in $kinds} {
        set class sram_input
    } elseif {[llength $kinds] && [lsort -unique $kinds] eq "scan"} {
        set class scan_input
    } else {
        set class other
    }
    incr chains($class)
    foreach member $members {
        incr count($class)
        set box [[$member getMaster] getWidth]
        set area($class) [expr {$area($class) + [[$member getMaster] getWidth] * [[$member getMaster] getHeight] / $dbu / $dbu}]
    }
    set longest [expr {max($longest, [llength $members])}]
}

set total 0
set total_area 0.0
puts [format "%-12s %8s %8s %10s" class chains buffers "area um2"]
foreach class $classes {
    puts [format "%-12s %8d %8d %10.1f" $class $chains($class) $count($class) $area($class)]
    incr total $count($class)
    set total_area [expr {$total_area + $area($class)}]
}
puts [format "%-12s %8s %8d %10.1f" total "" $total $total_area]
puts "Longest chain: $longest buffers"
if {$total != [llength $buffers]} {
    error "classified $total of [llength $buffers] hold buffers"
}
