# Routing of the ECO's nets alone

# Shapes of a wire, as segments and patches {layer xMin yMin xMax yMax} and vias {via x y}
# Segments and vias come from the wire's paths, and the router's patches (RECT) from the raw entries that
# follow a path's first point. A patch anywhere else is an error, so that no shape is left out.
proc wire_shapes {wire layers_by_id} {
    set shapes {}

    # Segments and vias
    set itr [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $itr begin $wire
    while {[$itr getNextPath $path]} {
        while {[$itr getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                lappend shapes [list $via {*}[$shape getViaXY]]
            } else {
                lappend shapes [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
        }
    }

    # Patches, as offsets from the point before them
    set layer ""
    set x ""
    set y ""
    set length [$wire length]
    for {set index 0} {$index < $length} {incr index} {
        set opcode [expr {[$wire getOpcode $index] & 0x1f}]
        switch $opcode {
            0 {
                set layer [dict get $layers_by_id [$wire getData $index]]
                set x ""
                set y ""
            }
            4 {
                set x [$wire getData $index]
            }
            5 {
                set y [$wire getData $index]
            }
            7 - 8 - 1 - 2 - 13 {
                set layer ""
            }
            14 {
                if {$layer eq "" || $x eq "" || $y eq ""} {
                    error "[[$wire getNet] getName] has a patch at entry $index that follows no path start"
                }
                set offsets {}
                foreach next {0 1 2 3} {
                    lappend offsets [$wire getData [expr {$index + $next}]]
                }
                lassign $offsets left bottom right top
                lappend shapes [list $layer [expr {$x + $left}] [expr {$y + $bottom}] [expr {$x + $right}] [expr {$y + $top}]]
                incr index 3
            }
        }
    }
    return $shapes
}

# Routing layers and cut layers by their database id, as raw wire entries name them
proc layers_by_id {tech} {
    set layers {}
    foreach layer [$tech getLayers] {
        dict set layers [$layer getId] $layer
    }
    return $layers
}

# Copy a net's wiring into special wires of the same layers and places, for the router to take as fixed shapes
proc wire_as_special {net layers_by_id} {
    set special [odb::dbSWire_create $net ROUTED]
    set shapes [wire_shapes [$net getWire] $layers_by_id]
    foreach shape $shapes {
        odb::dbSBox_create $special {*}$shape NONE
    }
    llength $shapes
}

# Route the given nets again and leave the wiring of the held nets exactly as it is
# The detailed router repairs its violations by rerouting neighbours too, and neither wire type FIXED nor
# don't-touch keeps it off a net. Each held net is therefore made special for the while, with its shapes copied as
# special wires, and gets its own wire back after. The global router must be in its incremental mode, started
# before the edits.
proc reroute_alone {nets held_names name} {
    global results
    set block [ord::get_db_block]

    # Take the wires off the nets to route
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental

    # Hold the held nets
    set layers_by_id [layers_by_id [[ord::get_db] getTech]]
    set held {}
    set shapes 0
    foreach name $held_names {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "no net $name to hold"
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            incr shapes [wire_as_special $net $layers_by_id]
            $wire detach
        }
        $net setSpecial
        lappend held $net $wire
    }
    puts "Held [expr {[llength $held] / 2}] nets as $shapes fixed shapes, routing [llength $nets] nets"

    # Route them, with the held nets as fixed shapes
    detailed_route -output_drc $results/${name}_drc.rpt -verbose 1

    # Give the held nets their own wires back
    foreach {net wire} $held {
        foreach special [$net getSWires] {
            odb::dbSWire_destroy $special
        }
        $net clearSpecial
        if {$wire ne "NULL"} {
            $wire attach $net
        }
    }

    # Stop at any violation of the whole layout, or at a net to route that has no wire
    set unrouted [lmap net $nets { expr {[$net getWire] eq "NULL" ? [$net getName] : [continue]} }]
    if {[llength $unrouted]} {
        error "[llength $unrouted] nets were not routed: [lrange $unrouted 0 9]"
    }
    detailed_route -check_only -output_drc $results/${name}_drc_check.rpt
    set file [open $results/${name}_drc_check.rpt]
    set violations [regexp -all {violation type} [read $file]]
    close $file
    if {$violations || [file size $results/${name}_drc_check.rpt]} {
        error "$violations routing violations are left, see $results/${name}_drc_check.rpt"
    }
    check_antennas
}
