# Picture of the placed or routed design

source flow/settings/platform.tcl

read_lef $tech_lef
foreach file [concat $cell_lefs $macro_lefs] {
    read_lef $file
}
set def [expr {[info exists ::env(PICTURE_DEF)] ? $::env(PICTURE_DEF) : "placed.def"}]
read_def $::env(RESULTS_DIR)/$def

# Draw cells and macros, and the signal and clock wires of a routed design, without the grid and the pins
set hidden {Nets/Power Nets/Ground}
if {![info exists ::env(PICTURE_WIRES)]} {
    lappend hidden Nets/Signal Nets/Clock
}
set options {}
foreach control $hidden {
    lappend options -display_option [list $control false]
}
save_image -width 6000 {*}$options $::env(RESULTS_DIR)/[file rootname $def].png
