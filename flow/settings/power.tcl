# Power grid settings

set rail_width 0.018

# Straps on M9 across the strip, on M8 over each SRAM, and narrow M5 straps that join the SRAM pins
set strap_width 1.6
set row_pitch 5.4
set macro_strap_width 0.12

# Pitch of the M5 straps over the SRAMs where it differs from the row pitch, by master
# The tables draw as much current as the larger SRAMs from a quarter of their area, so their pins get twice the
# straps and stacks up to M8.
set macro_strap_pitches {fakeram7_128x64 2.7}

# Bump grid of the package, from the die origin
# Each cell holds a pad for each rail, at these shares of the cell, and each pad feeds the M9 straps beneath it.
set bump_pitch 50.0
set bump_pad 16.0
set bump_pad_places {VDD {0.25 0.5} VSS {0.75 0.5}}

# Pitch of the M9 straps of each rail, a fifth of the bump pitch
# Each pad then covers two straps of its rail, half a pitch either side of its centre, so the fed straps of a rail
# lie at most 40 um apart and no current crosses more than 20 um of thin rails to reach one.
set upright_pitch [expr {$bump_pitch / 5}]

# M8 bridges across the pin channels and the centre, at the heights of the bump rows and halfway between them
# An SRAM's M8 straps are joined to each other only through its thin M5 straps, so a bridge at every half pitch
# keeps the current's path on M5 short. A bridge takes the nearest strap within a quarter pitch of its height.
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
