# Tap and end cap cells

source flow/common.tcl
source flow/settings/taps.tcl

open_stage 3_power

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

tapcell -tapcell_master $tap_master -endcap_master $tap_master -distance $tap_distance \
    -halo_width_x $macro_halo -halo_width_y $macro_halo
global_connect

# Check that every row piece, also in the pin channels between SRAMs, holds a tap
set taps_by_row {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $tap_master} continue
    dict lappend taps_by_row [[$inst getBBox] yMin] [[$inst getBBox] xMin]
}
set rows 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set found 0
    if {[dict exists $taps_by_row [$box yMin]]} {
        foreach x [dict get $taps_by_row [$box yMin]] {
            if {$x >= [$box xMin] && $x < [$box xMax]} {
                set found 1
                break
            }
        }
    }
    if {!$found} {
        error "row [$row getName] at [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] um has no tap"
    }
    incr rows
}
puts "Taps in all $rows row pieces"

save_stage 4_taps
