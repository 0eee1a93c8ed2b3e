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
proc check_constrained {} {
    require_silence "check_setup" {
        check_setup -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay -multiple_clock -loops -generated_clocks
    }
}

# Put a buffer between an input port and every load, beside the port
proc buffer_input {port} {
    global port_buffer
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port]
    set outer [$bterm getNet]
    set name [string map {[ _ ] {}} $port]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $port_buffer] port_buffer_$name]
    set inner [odb::dbNet_create $block port_buffer_$name]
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
