# Abstract and netlists of a routed revision

source flow/common.tcl

set revision $::env(VIEWS_REVISION)
set views $::env(VIEWS_DIR)

read_db $results/11_final.odb

# Find the masters without a signal pin (fill, taps and decaps)
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        set signals 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                incr signals
            }
        }
        if {!$signals} {
            lappend physical [$master getName]
        }
    }
}
puts "Physical masters: $physical"

write_abstract_lef $views/$revision.lef
write_verilog -remove_cells $physical $views/$revision.v
write_verilog -include_pwr_gnd $views/${revision}_physical.v
