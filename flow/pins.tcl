# Pins by interface and edge

source flow/common.tcl
source flow/settings/pins.tcl

open_stage 1_floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the span in x of the macros of one link and master
proc column {link master} {
    global block dbu link_paths
    set lx {}
    set ux {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master} continue
        if {![string match [lindex $link_paths $link] [$inst getName]]} continue
        lappend lx [expr {double([[$inst getBBox] xMin]) / $dbu}]
        lappend ux [expr {double([[$inst getBBox] xMax]) / $dbu}]
    }
    if {![llength $lx]} {
        error "no $master macro found for link $link"
    }
    list [tcl::mathfunc::min {*}$lx] [tcl::mathfunc::max {*}$ux]
}

# List port names in bit order, failing on a pattern that matches nothing
proc ports {args} {
    set names {}
    foreach pattern $args {
        set found [get_ports -quiet $pattern]
        if {![llength $found]} {
            error "no port matches $pattern"
        }
        lappend names {*}[lmap port $found { get_full_name $port }]
    }
    lsort -dictionary -unique $names
}

proc span {edge from to} {
    format "%s:%.3f-%.3f" $edge [expr {min($from, $to)}] [expr {max($from, $to)}]
}

proc constrain {region names} {
    set_io_pin_constraint -region $region -pin_names $names
}

# Keep each bus in bit order
proc keep_order {names} {
    set_io_pin_constraint -group -order -pin_names $names
}

# Take the centre between the receive columns of the two links
set centre_lx [lindex [column 0 $buffer_master] 1]
set centre_ux [lindex [column 1 $buffer_master] 0]
set centre_mid [expr {($centre_lx + $centre_ux) / 2}]

foreach link {0 1} {
    lassign [column $link $retry_master] tx_lx tx_ux
    lassign [column $link $buffer_master] rx_lx rx_ux

    # Find the inner end of each column, toward the centre
    if {$link == 0} {
        set tx_inner $tx_ux
        set toward_centre 1
        set centre_side [list $centre_lx [expr {$centre_mid - $clock_pins_width / 2}]]
    } else {
        set tx_inner $tx_lx
        set toward_centre -1
        set centre_side [list [expr {$centre_mid + $clock_pins_width / 2}] $centre_ux]
    }
    set beside_end [expr {$tx_inner + $toward_centre * $pair_gap}]
    set tx_outer [expr {$link == 0 ? $tx_lx : $tx_ux}]

    # Put the mesh stop on the north edge, transmit over the retry column, receive over the elastic buffer
    constrain [span top $tx_lx $tx_ux] [ports mesh${link}_tx_*]
    keep_order [ports mesh${link}_tx_data*]
    # The receive bus keeps to the inner end of its column, so that a move of the reach toward the centre lands in it
    set rx_inner [expr {$link == 0 ? $rx_ux : $rx_lx}]
    constrain [span top $rx_inner [expr {$rx_inner - $toward_centre * $receive_bus_reach}]] [ports mesh${link}_rx_*]
    keep_order [ports mesh${link}_rx_data*]

    # Put the adapter on the south edge, in the same columns
    # Acknowledge and retry close the lane group on its inner end, so they always sit beside the lanes.
    constrain [span bottom $tx_outer $beside_end] [ports adp${link}_tx_* adp${link}_ack_* adp${link}_retry_*]
    set lanes [ports adp${link}_tx_lanes*]
    set beside [concat [ports adp${link}_ack_seq*] [ports adp${link}_ack_valid] [ports adp${link}_retry_seq*] [ports adp${link}_retry_valid]]
    keep_order [expr {$link == 0 ? [concat $lanes $beside] : [concat [lreverse $beside] $lanes]}]
    constrain [span bottom $rx_lx $rx_ux] [ports adp${link}_rx_*]
    keep_order [ports adp${link}_rx_data*]
    keep_order [ports adp${link}_rx_seq*]

    # Put errors and PHY control beside the clock in the centre
    constrain [span bottom {*}$centre_side] [ports adp${link}_err_* adp${link}_phy_*]
    keep_order [ports adp${link}_err_lanes*]
    keep_order [ports adp${link}_err_code*]
    keep_order [ports adp${link}_phy_kind*]
}

# Put the clock and core reset in the middle of the south edge
constrain [span bottom [expr {$centre_mid - $clock_pins_width / 2}] [expr {$centre_mid + $clock_pins_width / 2}]] [ports clk rst_n]

# Put registers, interrupt and test on the west edge
constrain left:* [ports apb_* irq test_mode scan_en scan_in* scan_out*]
foreach bus {apb_paddr apb_pwdata apb_prdata scan_in scan_out} {
    keep_order [ports ${bus}*]
}

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
    -min_distance $pin_spacing -min_distance_in_tracks -corner_avoidance $corner_clearance

# Check that every port is placed
set unplaced [lmap bterm [$block getBTerms] { expr {[$bterm getFirstPinPlacementStatus] eq "NONE" ? [$bterm getName] : [continue]} }]
if {[llength $unplaced]} {
    error "[llength $unplaced] ports are not placed, such as [lindex $unplaced 0]"
}

save_stage 2_pins
