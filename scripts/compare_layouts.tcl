# Comparison of the base and ECO layouts

source flow/settings/platform.tcl
source eco/settings.tcl
source eco/clock_tree.tcl
source eco/routing.tcl

# Stop with a failure, also where the comparison cannot run
proc give_up {text} {
    puts "FAIL $text"
    exit 1
}

# Check the inputs
foreach name {BASE_DEF ECO_DEF COMPARE_REPORT} {
    if {![info exists ::env($name)]} {
        give_up "no $name given"
    }
}
set base_def $::env(BASE_DEF)
set eco_def $::env(ECO_DEF)
foreach file [concat [list $base_def $eco_def $tech_lef] $cell_lefs $macro_lefs] {
    if {![file exists $file]} {
        give_up "missing $file"
    }
}

# Read each layout into a database of its own
proc read_layout {def} {
    global tech_lef cell_lefs macro_lefs
    set db [odb::dbDatabase_create]
    foreach file [concat [list $tech_lef] $cell_lefs $macro_lefs] {
        odb::read_lef $db $file
    }
    set chip [odb::read_def [$db getTech] $def]
    if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
        give_up "$def holds no design"
    }
    puts "Read $def"
    $chip getBlock
}

# Master, place and orientation of every instance but fill, and the count of cells as sign-off counts them
proc instances {block} {
    set states {}
    set cells 0
    foreach inst [$block getInsts] {
        set type [[$inst getMaster] getType]
        if {$type eq "CORE_SPACER"} continue
        dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        if {$type ni {CORE_WELLTAP BLOCK}} {
            incr cells
        }
    }
    list $states $cells
}

# Wiring of every signal net, entry by entry
proc wiring {block} {
    set wires {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        set entries {}
        if {$wire ne "NULL"} {
            for {set index 0} {$index < [$wire length]} {incr index} {
                lappend entries [$wire getOpcode $index] [$wire getData $index]
            }
        }
        dict set wires [$net getName] $entries
    }
    return $wires
}

# Shapes of each clock net's wire with layer or via names, and the length of its segments and patches in um
proc clock_wiring {block nets} {
    set layers [layers_by_id [$block getTech]]
    set dbu [$block getDbUnitsPerMicron]
    set wiring {}
    foreach name $nets {
        set wire [[$block findNet $name] getWire]
        set shapes {}
        set length 0.0
        if {$wire ne "NULL"} {
            foreach shape [wire_shapes $wire $layers] {
                lappend shapes [lreplace $shape 0 0 [[lindex $shape 0] getName]]
                if {[llength $shape] == 5} {
                    lassign $shape layer x1 y1 x2 y2
                    set length [expr {$length + double(max($x2 - $x1, $y2 - $y1)) / $dbu}]
                }
            }
        }
        dict set wiring $name [list [lsort $shapes] $length]
    }
    return $wiring
}

# Pin shapes of every port
proc pins {block} {
    set shapes {}
    foreach bterm [$block getBTerms] {
        set boxes {}
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        dict set shapes [$bterm getName] $boxes
    }
    return $shapes
}

# Take the figures of both layouts
foreach side {base eco} def [list $base_def $eco_def] {
    set block [read_layout $def]
    set blocks($side) $block
    lassign [instances $block] states($side) cells($side)
    set clocks($side) [clock_network $block $clock_ports]
    set cell_places($side) [dict get [clock_summary $clocks($side)] places]
    set wires($side) [wiring $block]
    set shapes($side) [pins $block]
    set clock_wires($side) [clock_wiring $block [dict get $clocks($side) nets]]
    puts "  [dict size $states($side)] instances, $cells($side) cells, [dict size $wires($side)] signal nets,\
        [llength [dict get $clocks($side) nets]] clock nets"
}

# Compare the clock network: its cells with masters and places, its nets and each net's sinks
set clock_faults {}
dict for {name place} $cell_places(base) {
    if {![dict exists $cell_places(eco) $name]} {
        lappend clock_faults "clock cell $name is gone"
    } elseif {[dict get $cell_places(eco) $name] ne $place} {
        lappend clock_faults "clock cell $name was $place, is [dict get $cell_places(eco) $name]"
    }
}
dict for {name place} $cell_places(eco) {
    if {![dict exists $cell_places(base) $name]} {
        lappend clock_faults "clock cell $name is new"
    }
}
set base_sinks [dict get $clocks(base) sinks]
set eco_sinks [dict get $clocks(eco) sinks]
dict for {net sinks} $base_sinks {
    if {![dict exists $eco_sinks $net]} {
        lappend clock_faults "clock net $net is gone"
    } elseif {[dict get $eco_sinks $net] ne $sinks} {
        lappend clock_faults "clock net $net has other sinks"
    }
}
dict for {net sinks} $eco_sinks {
    if {![dict exists $base_sinks $net]} {
        lappend clock_faults "clock net $net is new"
    }
}

# Compare each clock net's wiring, segment by segment and via by via
set wiring_faults {}
set clock_shapes 0
dict for {net wiring} $clock_wires(base) {
    if {![dict exists $clock_wires(eco) $net]} continue
    lassign $wiring base_shapes base_length
    lassign [dict get $clock_wires(eco) $net] eco_shapes eco_length
    incr clock_shapes [llength $base_shapes]
    if {$base_shapes eq $eco_shapes} continue
    set count {}
    foreach shape $base_shapes {
        dict incr count $shape 1
    }
    foreach shape $eco_shapes {
        dict incr count $shape -1
    }
    set gone [tcl::mathop::+ 0 {*}[lmap {shape n} $count { expr {$n > 0 ? $n : [continue]} }]]
    set new [tcl::mathop::- 0 {*}[lmap {shape n} $count { expr {$n < 0 ? $n : [continue]} }]]
    lappend wiring_faults [format "clock net %s: %d shapes gone, %d new, wire %.3f um, was %.3f um" \
        $net $gone $new $eco_length $base_length]
}

# Sort the instances into added, resized, moved and removed
# A resized cell that the legalizer shifted counts as moved too, but once in the share.
foreach kind {added resized moved removed} {
    set changed($kind) {}
}
dict for {name state} $states(eco) {
    if {![dict exists $states(base) $name]} {
        lappend changed(added) $name
        continue
    }
    set old [dict get $states(base) $name]
    if {[lindex $state 0] ne [lindex $old 0]} {
        lappend changed(resized) $name
    }
    if {[lrange $state 1 end] ne [lrange $old 1 end]} {
        lappend changed(moved) $name
    }
}
dict for {name state} $states(base) {
    if {![dict exists $states(eco) $name]} {
        lappend changed(removed) $name
    }
}
set disturbed [llength [lsort -unique [concat $changed(added) $changed(resized) $changed(moved) $changed(removed)]]]
set share [expr {100.0 * $disturbed / $cells(base)}]

# Count the nets whose wiring changed, and the moved pins
set rerouted {}
set new_nets {}
dict for {net entries} $wires(eco) {
    if {![dict exists $wires(base) $net]} {
        lappend new_nets $net
    } elseif {[dict get $wires(base) $net] ne $entries} {
        lappend rerouted $net
    }
}
set gone_nets [lmap net [dict keys $wires(base)] { expr {[dict exists $wires(eco) $net] ? [continue] : $net} }]
set moved_pins [lmap port [dict keys $shapes(eco)] {
    expr {[dict exists $shapes(base) $port] && [dict get $shapes(base) $port] eq [dict get $shapes(eco) $port] ? [continue] : $port}
}]

# Write the report
set passed [expr {![llength $clock_faults] && ![llength $wiring_faults] && $share <= $disturbed_limit}]
set lines [list "Layout comparison" "Base: $base_def" "ECO:  $eco_def" ""]
if {[llength $clock_faults]} {
    lappend lines "Clock network: CHANGED, [llength $clock_faults] differences"
    foreach fault [lrange $clock_faults 0 19] {
        lappend lines "  $fault"
    }
} else {
    set sink_count [tcl::mathop::+ {*}[lmap {net sinks} $base_sinks { llength $sinks }]]
    lappend lines "Clock network: unchanged, [dict size $cell_places(base)] cells with masters and places,\
        [dict size $base_sinks] nets, $sink_count sinks"
}
if {[llength $wiring_faults]} {
    lappend lines "Clock wiring: CHANGED on [llength $wiring_faults] nets"
    foreach fault $wiring_faults {
        lappend lines "  $fault"
    }
} else {
    lappend lines "Clock wiring: unchanged, $clock_shapes segments, vias and patches on [dict size $clock_wires(base)] nets"
}
lappend lines ""
foreach kind {added resized moved removed} {
    lappend lines [format "Instances %-8s %6d  %s" $kind [llength $changed($kind)] [join [lrange [lsort -dictionary $changed($kind)] 0 4]]]
}
lappend lines [format "Disturbed: %d of the base's %d cells (fill, taps and macros aside), %.2f %% (limit %.1f %%)" \
    $disturbed $cells(base) $share $disturbed_limit]
lappend lines ""
set rerouted_clocks [lmap net $rerouted { expr {[dict exists $base_sinks $net] ? $net : [continue]} }]

# Find the rerouted nets that touch no moved pin and no added, resized or moved cell, which the router moved only
# because they lay beside the ECO's own nets
set touched {}
foreach name [concat $changed(added) $changed(resized) $changed(moved)] {
    dict set touched $name 1
}
set beside [lmap name $rerouted {
    set net [$blocks(eco) findNet $name]
    set own [expr {[llength [lmap bterm [$net getBTerms] { expr {[$bterm getName] in $moved_pins ? 1 : [continue]} }]] > 0}]
    foreach iterm [$net getITerms] {
        if {[dict exists $touched [[$iterm getInst] getName]]} {
            set own 1
            break
        }
    }
    expr {$own ? [continue] : $name}
}]
lappend lines [format "Nets rerouted: %d of %d, %d of them clock nets, new nets %d, nets gone %d" [llength $rerouted] \
    [dict size $wires(base)] [llength $rerouted_clocks] [llength $new_nets] [llength $gone_nets]]
lappend lines [format "Nets rerouted beside the ECO's own, with no moved pin or changed cell: %d  %s" [llength $beside] \
    [join [lrange [lsort -dictionary $beside] 0 4]]]
lappend lines [format "Pins moved: %d  %s" [llength $moved_pins] [join [lrange [lsort -dictionary $moved_pins] 0 4]]]
lappend lines "" [expr {$passed ? "PASS clock network and its wiring unchanged, share within the limit" : "FAIL see above"}]

set out [open $::env(COMPARE_REPORT) w]
puts $out [join $lines \n]
close $out
puts [join $lines \n]
if {!$passed} {
    exit 1
}
