# Shared set-up of the layout stages

source flow/settings/platform.tcl
source flow/settings/floorplan.tcl

set design $::env(DESIGN)
set results $::env(RESULTS_DIR)
set sdc_file $::env(SDC_FILE)

# Read the kit's views
proc read_kit {} {
    global tech_lef cell_lefs macro_lefs
    read_lef $tech_lef
    foreach file [concat $cell_lefs $macro_lefs] {
        read_lef $file
    }
}

proc read_slow_corner {} {
    foreach file [corner_libs SS] {
        read_liberty $file
    }
}

# Read both corners for repair after the tree, the SRAMs' typical views in each
proc read_both_corners {} {
    define_corners slow fast
    foreach file [corner_libs SS] {
        read_liberty -corner slow $file
    }
    foreach file [corner_libs FF] {
        read_liberty -corner fast $file
    }
}

# Run a script and stop the stage if it printed any warning
proc require_silence {what script} {
    utl::teeStringBegin
    set failed [catch {uplevel 1 $script} message]
    set text [utl::teeStringEnd]
    if {$failed} {
        error "$what: $message"
    }
    set warnings [regexp -all -line {^(\[WARNING|Warning:)} $text]
    if {$warnings} {
        error "$what gave $warnings warnings"
    }
}

# Read the constraints, and stop at any object or exception that matches nothing
proc read_constraints {} {
    global sdc_file
    require_silence "reading $sdc_file" {
        read_sdc $sdc_file
    }
}

# Open the database of an earlier stage with its constraints and wire values
proc open_stage {name} {
    global results
    read_slow_corner
    read_db $results/$name.odb
    read_constraints
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
}

# Open a stage behind the clock tree at both corners, from the results or another folder
# The constraints are read with the tree built, so that port budgets count from the mean clock arrival.
proc open_built_stage {name {folder ""}} {
    global results clock_wire_layer
    if {$folder eq ""} {
        set folder $results
    }
    read_both_corners
    read_db $folder/$name.odb

    # Time the netlist once before the constraints, so that the kit's notes on the fast XOR and XNOR
    # views are printed here and not taken for faults of the constraints
    sta::worst_slack_cmd max
    set ::clock_tree_built 1
    read_constraints
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    set_wire_rc -clock -layer $clock_wire_layer
}

# Print and keep worst slack and total negative slack at each corner
proc report_corners {stage} {
    global results
    set lines {}
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        foreach {check side} {setup max hold min} {
            lappend lines [format "%-5s %-5s worst %8.1f ps  total %10.1f ps" $corner $check \
                [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
                [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
        }
    }
    puts [join $lines \n]
    set out [open $results/${stage}_timing.rpt w]
    puts $out [join $lines \n]
    close $out
    sta::redirect_file_append_begin $results/${stage}_timing.rpt
    report_design_area
    report_clock_latency
    report_clock_skew -setup
    report_clock_skew -hold
    foreach corner {slow fast} {
        report_checks -path_delay max -scenes $corner -group_path_count 10 -sort_by_slack -format end -digits 1
        report_checks -path_delay min -scenes $corner -group_path_count 10 -sort_by_slack -format end -digits 1
    }
    report_checks -path_delay max -group_path_count 3 -sort_by_slack -fields {slew capacitance fanout} -digits 1
    report_checks -path_delay min -group_path_count 3 -sort_by_slack -digits 1
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    sta::redirect_file_end
}

# Save a stage's database, and its DEF where a later step reads one
proc save_stage {name {def 0}} {
    global results
    write_db $results/$name.odb
    if {$def} {
        write_def $results/$name.def
    }
}

# Keep signals and clocks to their layers
proc set_layer_ranges {} {
    global signal_layers clock_layers
    set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
}

# Stop at any flop, macro pin or output left untimed
# Behind the tree the timer also lists the input ports that nothing reads, once their delay has a reference
# pin. Those ports are left out, and any other warning stops the stage.
proc check_constrained {} {
    set block [ord::get_db_block]
    utl::teeStringBegin
    check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay -multiple_clock -loops -generated_clocks
    set text [utl::teeStringEnd]
    set warnings 0
    set listing 0
    foreach line [split $text \n] {
        if {[regexp {^(\[WARNING|Warning:)} $line]} {
            set listing [regexp {unconstrained endpoints} $line]
            if {!$listing} {
                incr warnings
            }
        } elseif {$listing && [regexp {^\s+(\S+)$} $line -> name]} {
            set bterm [$block findBTerm $name]
            if {$bterm eq "NULL" || [$bterm getIoType] ne "INPUT" || [llength [[$bterm getNet] getITerms]]} {
                incr warnings
            }
        }
    }
    if {$warnings} {
        error "check_setup gave $warnings warnings"
    }
}

# Put a buffer between an input port and every load, beside the port
# The net gets a name of its own, since a net named as an instance makes its SPEF nodes read as pins.
proc buffer_input {port} {
    global port_buffer
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port]
    set outer [$bterm getNet]
    set name [string map {[ _ ] {}} $port]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $port_buffer] port_buffer_$name]
    set inner [odb::dbNet_create $block port_net_$name]
    foreach iterm [$outer getITerms] {
        $iterm disconnect
        $iterm connect $inner
    }
    [$buffer findITerm A] connect $outer
    [$buffer findITerm Y] connect $inner

    set pin [$bterm getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
    set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $inner
}

# Repair hold with the kit's delay cells free for the while
proc repair_hold {margin} {
    global hold_delay_cells
    set cells [get_lib_cells [lmap name $hold_delay_cells { string cat */ $name }]]
    unset_dont_use $cells
    repair_timing -hold -hold_margin $margin
    set_dont_use $cells
}
