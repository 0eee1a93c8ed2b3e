# Power grid settings

set rail_width 0.018

# Straps on M9 across the strip, on M8 over each SRAM, and narrow M5 straps that join the SRAM pins
set strap_width 1.6
set upright_pitch 10.8
set row_pitch 5.4
set macro_strap_width 0.12

# Pitch of the M5 straps over the SRAMs where it differs from the row pitch, by master
# The tables draw as much current as the larger SRAMs from a quarter of their area, so their pins get twice the
# straps and stacks up to M8.
set macro_strap_pitches {fakeram7_128x64 2.7}

# M8 bridges across the pin channels, and across the centre between the tables, by the master of the SRAMs beside
# them and by net, at the heights of bump rows
# No row lies under a bridge or within the clearance beside it.
set channel_bridges {
    fakeram_256x128 {VSS {75.0 100.0} VDD {25.0 50.0 75.0 100.0}}
    fakeram7_64x256 {VDD {75.0 83.0}}
    fakeram7_128x64 {VSS {70.0} VDD {67.0}}
}

# M8 bridges across the outer channels, by end of the strip
# The outer channels also carry the VSS current of the outer SRAMs and of the rows at the ends of the strip. The
# bump grid puts a VSS pad over the east end, within reach of the outer SRAM there, and none over the west end, so
# the west channel takes a bridge at each VSS strap within both bump rows.
set outer_channel_bridges {
    west {VSS {21.0 26.0 32.0 69.0 75.0 80.0} VDD {75.0}}
    east {VSS {26.0 75.0} VDD {75.0}}
}

# M8 bridges over the east end of the strip, from the outer SRAM to the M9 straps there, by net and height
set east_end_bridges {VSS {21.0 26.0 32.0 69.0 75.0 80.0}}
set bridge_clearance 0.3

# Wider via pitches than pdngen's default, which the kit's V6 and V8 spacing rules refuse
set stack_cut_pitch 0.114

# Most cuts across a strap in each via of a stack
# Four cuts at this pitch leave landing shapes 0.37 to 0.40 um wide on M5 to M7, within the 640 nm that M6 and M7 allow
# across their direction and clear of the even multiples of 24 nm that M5 refuses. Short M7 straps under the crossings
# would do the same, but with more shapes and vias of their own.
set stack_cuts 4

# Sheet resistance of the top layers, which the kit leaves out, in ohm per square
set top_layer_resistance {M8 8.4e-3 M9 8.9e-3}
