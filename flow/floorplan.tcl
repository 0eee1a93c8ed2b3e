# Floorplan and macro row

source flow/common.tcl

# Read the netlist and its constraints
read_kit
read_slow_corner
read_verilog $results/synth.v
link_design $design
read_constraints
check_constrained

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_object [[lindex [[ord::get_db] getLibs] 0] findSite $site]
set site_width [expr {double([$site_object getWidth]) / $dbu}]
set row_height [expr {double([$site_object getHeight]) / $dbu}]

# Snap the outline to whole sites and rows
set core_width [expr {round($core_width / $site_width) * $site_width}]
set core_height [expr {round($core_height / $row_height) * $row_height}]
set core_lx [expr {ceil($core_space / $site_width - 1e-6) * $site_width}]
set core_ly [expr {ceil($core_space / $row_height - 1e-6) * $row_height}]
set core_ux [expr {$core_lx + $core_width}]
set core_uy [expr {$core_ly + $core_height}]
initialize_floorplan -site $site \
    -die_area [list 0 0 [expr {$core_ux + $core_lx}] [expr {$core_uy + $core_ly}]] \
    -core_area [list $core_lx $core_ly $core_ux $core_uy]
source $platform_dir/openRoad/make_tracks.tcl
set_layer_ranges

# Find the macros of one link and master, sorted by the indices in their names in the given order
proc link_macros {link master count {order {}}} {
    global block link_paths
    set path [lindex $link_paths $link]
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master || ![string match $path [$inst getName]]} continue
        set indices [regexp -all -inline {\[(\d+)\\?\]} [$inst getName]]
        set indices [lmap {match index} $indices { set index }]
        set key {}
        foreach position $order {
            if {$position >= [llength $indices]} {
                error "[$inst getName] has no index [expr {$position + 1}] to order it by"
            }
            lappend key [lindex $indices $position]
        }
        lappend found [list $key $inst]
    }
    if {[llength $found] != $count} {
        error "link $link has [llength $found] $master macros under $path, expected $count"
    }
    lmap entry [lsort -dictionary -index 0 $found] { lindex $entry 1 }
}

# Size and grid helpers
proc macro_width {inst} {
    global dbu
    expr {double([[$inst getMaster] getWidth]) / $dbu}
}

proc macro_height {inst} {
    global dbu
    expr {double([[$inst getMaster] getHeight]) / $dbu}
}

proc snap {value origin step} {
    expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}
}

# Lay out link 0 from the west end inward: transmit pairs, then receive pairs
# Each pair faces a shared pin channel, and pairs stand back to back across a gap without rows.
set slots {}
set x [expr {$core_lx + $west_end_width}]
foreach role {retry buffer} {
    set master [set ${role}_master]
    set orients [set ${role}_orients]
    foreach link {0 1} {
        set macros($role,$link) [link_macros $link $master 4 [set ${role}_order]]
    }
    foreach pair {0 1} {
        foreach side {0 1} {
            set index [expr {2 * $pair + $side}]
            lappend slots [list $role $index $x [lindex $orients $side]]
            set width [macro_width [lindex $macros($role,0) $index]]
            set x [expr {$x + $width + ($side == 0 ? $channel_width : $pair_gap)}]
        }
    }
}
set link_inner [expr {$x - $pair_gap}]

# Leave the centre between the links for the outstanding tables and the loss handler
set centre_lx $link_inner
set centre_ux [expr {$core_ux - ($link_inner - $core_lx)}]
set centre_width [expr {$centre_ux - $centre_lx}]
if {$centre_width < $centre_min_width} {
    error "the centre region is [format %.1f $centre_width] um wide, below $centre_min_width um: widen the core"
}
puts "Centre region [format {%.2f to %.2f} $centre_lx $centre_ux] um"

# Mirror a west-half place and orientation into the east half
proc mirror_x {x width} {
    global core_lx core_ux
    expr {$core_ux - ($x - $core_lx) - $width}
}
set mirrored {R0 MY MY R0 MX R180 R180 MX}

# Centre a macro across the strip, on the site and row grid before place_macro puts its pins on track
proc place_on_row {inst x orient} {
    global core_lx core_ly core_uy site_width row_height
    set y [expr {($core_ly + $core_uy - [macro_height $inst]) / 2}]
    set x [snap $x $core_lx $site_width]
    set y [snap $y $core_ly $row_height]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
}

foreach slot $slots {
    lassign $slot role index x orient
    set west [lindex $macros($role,0) $index]
    set east [lindex $macros($role,1) $index]
    place_on_row $west $x $orient
    place_on_row $east [mirror_x $x [macro_width $east]] [dict get $mirrored $orient]
}

# Turn both tables' pins into the centre, their backs to the receive columns
set table0 [link_macros 0 $table_master 1]
set table1 [link_macros 1 $table_master 1]
set table_x [expr {$link_inner + $pair_gap}]
place_on_row $table0 $table_x MY
place_on_row $table1 [mirror_x $table_x [macro_width $table1]] R0

# Give each macro a halo, which the DEF keeps, and cut the rows inside it
set halo [expr {round($macro_halo * $dbu)}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        odb::dbBox_create $inst $halo $halo $halo $halo
    }
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Check the row: inside the core, on the site grid with pins on track, fixed, no overlaps
set pin_layer [[ord::get_db_tech] findLayer M4]
set pin_tracks [$block findTrackGrid $pin_layer]
set pin_track_origin [lindex [$pin_tracks getGridPatternY 0] 0]
set pin_track_step [lindex [$pin_tracks getGridPatternY 0] 2]
set placed {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set lx [expr {double([$box xMin]) / $dbu}]
    set ly [expr {double([$box yMin]) / $dbu}]
    set ux [expr {double([$box xMax]) / $dbu}]
    set uy [expr {double([$box yMax]) / $dbu}]
    set name [$inst getName]
    if {$lx < $core_lx || $ly < $core_ly || $ux > $core_ux || $uy > $core_uy} {
        error "macro $name lies outside the core"
    }
    set column [expr {($lx - $core_lx) / $site_width}]
    if {abs($column - round($column)) > 1e-3} {
        error "macro $name is off the site grid at $lx $ly"
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        set pin_y [expr {([[$iterm getBBox] yMin] + [[$iterm getBBox] yMax]) / 2}]
        if {($pin_y - $pin_track_origin) % $pin_track_step != 0} {
            error "macro $name has pin [[$iterm getMTerm] getName] off the [$pin_layer getName] tracks"
        }
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        $inst setPlacementStatus FIRM
    }
    foreach other $placed {
        lassign $other other_name olx oly oux ouy
        set gap [expr {max($olx - $ux, $lx - $oux)}]
        if {$ly < $ouy && $oly < $uy && $gap < 2 * $macro_halo - $site_width} {
            error "macros $name and $other_name overlap or crowd each other's halo"
        }
    }
    lappend placed [list $name $lx $ly $ux $uy]
    puts [format "Macro %-60s %-7s %8.3f %8.3f" $name [$inst getOrient] $lx $ly]
}
if {[llength $placed] != 18} {
    error "placed [llength $placed] macros, expected 18"
}

save_stage 1_floorplan
