# Picture of the placed design

source flow/settings/platform.tcl

read_lef $tech_lef
foreach file [concat $cell_lefs $macro_lefs] {
    read_lef $file
}
read_def $::env(RESULTS_DIR)/placed.def

# Draw cells and macros only, without the grid and the pins
set hidden {Nets/Power Nets/Ground Nets/Signal Nets/Clock}
set options {}
foreach control $hidden {
    lappend options -display_option [list $control false]
}
save_image -width 6000 {*}$options $::env(RESULTS_DIR)/placed.png
