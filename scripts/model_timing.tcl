# Port slack of the flat design or of its timing model in a wrapper

source flow/settings/platform.tcl

set design $::env(MODEL_DESIGN)
set corner $::env(MODEL_CORNER)
set slacks_file $::env(MODEL_SLACKS)

# Ports that start or end a timed path
# Pin slack is exact where a port has paths, and meaningless where none is timed (a constant or unread input),
# so one search each way tells which ports have paths. Many inputs can meet at one register, hence the paths
# to each endpoint.
proc timed_ports {side} {
    set found {}
    foreach end [find_timing_paths -from [all_inputs -no_clocks] -path_delay $side -group_path_count 1000000 \
            -endpoint_path_count 100 -unique_paths_to_endpoint] {
        dict set found [get_full_name [[[$end path] start_path] pin]] 1
    }
    foreach end [find_timing_paths -to [all_outputs] -path_delay $side -group_path_count 1000000 -endpoint_path_count 1] {
        dict set found [get_full_name [$end pin]] 1
    }
    return $found
}

# Early and late rising arrival of the clock at a pin
proc clock_arrival {pin} {
    sta::redirect_string_begin
    report_arrival -digits 6 $pin
    set text [sta::redirect_string_end]
    if {![regexp {\(\S+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
        error "no rising clock arrival at [get_full_name $pin]: $text"
    }
    return [list $early $late]
}

# Read the design
if {$design eq "flat"} {
    read_lef $tech_lef
    foreach file [concat $cell_lefs $macro_lefs] {
        read_lef $file
    }
    foreach file [corner_libs $corner] {
        read_liberty $file
    }
    read_verilog $::env(MODEL_NETLIST)
    link_design $::env(MODEL_TOP)
    set ::clock_tree_built 1
    read_sdc $::env(MODEL_SDC)
    read_spef $::env(MODEL_SPEF)
} else {
    read_lef $tech_lef
    read_lef $::env(MODEL_LEF)
    read_liberty $::env(MODEL_LIBERTY)
    read_verilog $::env(MODEL_NETLIST)
    link_design $::env(MODEL_TOP)
    read_sdc $::env(MODEL_SDC)
}
puts "model_timing: $design design read at $corner, timing every port"

# Write the worst setup and hold slack of every port that is no clock
set clock_ports [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]
set timed [dict create max [timed_ports max] min [timed_ports min]]
set ports {}
foreach port [get_ports *] {
    dict set ports [get_full_name $port] $port
}
set out [open $slacks_file w]
puts $out "port\tdirection\tsetup_ps\thold_ps"
foreach name [lsort -dictionary [dict keys $ports]] {
    if {$name in $clock_ports} continue
    set port [dict get $ports $name]
    set slacks {}
    foreach side {max min} {
        lappend slacks [expr {[dict exists $timed $side $name] ? [get_property $port slack_$side] : ""}]
    }
    puts $out [join [list $name [get_property $port direction] {*}$slacks] \t]
}
close $out
puts "model_timing: wrote $slacks_file"

# For the wrapper, write the constraints as read, with each port delay counted from the clock port
# The flat design counts port delays from a register's clock pin (-reference_pin). The model holds the clock
# tree in its arcs, so each delay gets that pin's arrival instead: its late one for setup and its early one for
# hold, added at inputs and taken off at outputs. The model's setup and hold arcs hold the derates already,
# while its clock-to-output arcs are plain delays, which the global derates scale as they would at a top.
# Derates on cells inside the block are left out.
if {$design eq "flat"} {
    set written $::env(MODEL_WRAPPER_SDC).flat
    write_sdc -digits 6 $written
    set file [open $written]
    set text [string map [list "\\\n" " "] [read $file]]
    close $file
    set out [open $::env(MODEL_WRAPPER_SDC) w]
    puts $out "# Written by scripts/model_timing.tcl from $::env(MODEL_SDC) as read on the flat design at $corner"
    array set arrivals {}
    foreach line [split $text \n] {
        if {[regexp {^\s*(#|current_design|$)} $line] || [regexp {^set_timing_derate .*get_(lib_)?cells} $line]} continue
        if {[regexp {^(set_(input|output)_delay) (\S+) (.*) -(min|max) (.*)-reference_pin \[get_pins \{([^\}]+)\}\] (.*)$} \
                $line -> command direction value middle side rest pin ports]} {
            if {![info exists arrivals($pin)]} {
                set arrivals($pin) [clock_arrival [get_pins $pin]]
            }
            set arrival [lindex $arrivals($pin) [expr {$side eq "min" ? 0 : 1}]]
            set value [expr {$direction eq "input" ? $value + $arrival : $value - $arrival}]
            set line "$command $value $middle -$side $rest$ports"
        }
        if {[regexp {get_(pins|cells|nets)} $line]} {
            error "cannot carry over to the wrapper: $line"
        }
        puts $out $line
    }
    close $out
    foreach pin [array names arrivals] {
        puts "model_timing: reference pin $pin arrives at $arrivals($pin) ps (early, late)"
    }
    puts "model_timing: wrote $::env(MODEL_WRAPPER_SDC)"
}
