# Power grid settings

set rail_width 0.018

# Straps on M9 across the strip, on M8 over each SRAM, and narrow M5 straps that join the SRAM pins
set strap_width 1.6
set upright_pitch 10.8
set row_pitch 5.4
set macro_strap_width 0.12

# Wider via pitches than pdngen's default, which the kit's V6 and V8 spacing rules refuse
set stack_cut_pitch 0.114

# Most cuts across a strap in each via of a stack
# Four cuts at this pitch leave landing shapes 0.37 to 0.40 um wide on M5 to M7, within the 640 nm that M6 and M7 allow
# across their direction and clear of the even multiples of 24 nm that M5 refuses. Short M7 straps under the crossings
# would do the same, but with more shapes and vias of their own.
set stack_cuts 4

# Sheet resistance of the top layers, which the kit leaves out, in ohm per square
set top_layer_resistance {M8 8.4e-3 M9 8.9e-3}
