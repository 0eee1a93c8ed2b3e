# Power grid

source flow/common.tcl
source flow/settings/power.tcl

open_stage 2_pins

set block [ord::get_db_block]

# Join every supply pin to its net
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid: rails on the rows and stacks from the rails to the M9 straps
# M8 stays off the rows, because a wide M8 strap needs 1 um to any other M8 shape and would cut the stacks of the rails beneath.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing [expr {$upright_pitch / 2 - $strap_width}] \
    -pitch $upright_pitch -offset [expr {$upright_pitch / 4}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch $stack_cut_pitch -max_columns $stack_cuts

# Build the macro grid: each SRAM's M4 supply pins up to M5 straps, then M8 straps over the SRAM, then M9
define_pdn_grid -name sram -macro -cells $macro_masters -voltage_domains CORE -halo [lrepeat 4 $macro_halo]
add_pdn_stripe -grid sram -layer M5 -width $macro_strap_width -spacing [expr {$row_pitch / 2 - $macro_strap_width}] \
    -pitch $row_pitch -offset [expr {$row_pitch / 4}]
add_pdn_stripe -grid sram -layer M8 -width $strap_width -spacing [expr {$row_pitch / 2 - $strap_width}] \
    -pitch $row_pitch -offset [expr {$row_pitch / 4}]
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M8} -cut_pitch $stack_cut_pitch -max_rows $stack_cuts
add_pdn_connect -grid sram -layers {M8 M9} -cut_pitch $stack_cut_pitch

pdngen -failed_via_report $results/power_failed_vias.rpt

# Check that every supply shape is joined and every supply pin is on a net
foreach {layer resistance} $top_layer_resistance {
    set_layer_rc -layer $layer -resistance $resistance
}
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning -error_file $results/power_$net.rpt
}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
        }
    }
}

save_stage 3_power
