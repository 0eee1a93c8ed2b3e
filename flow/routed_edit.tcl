# Edits of a routed design

# Legalize the given cells alone: every other placed cell is locked for the while
proc legalize_alone {insts} {
    set free [dict create]
    foreach inst $insts {
        dict set free $inst 1
    }
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![dict exists $free $inst] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
}

# Take the wires off the given nets and route them again, then stop at any routing violation
# The global router must be in its incremental mode, started before the edits.
proc reroute_nets {nets name} {
    global results
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $results/${name}_drc.rpt -verbose 1
    detailed_route -check_only -output_drc $results/${name}_drc_check.rpt
    set file [open $results/${name}_drc_check.rpt]
    set violations [regexp -all {violation type} [read $file]]
    close $file
    if {$violations || [file size $results/${name}_drc_check.rpt]} {
        error "$violations routing violations are left, see $results/${name}_drc_check.rpt"
    }
    check_antennas
}
