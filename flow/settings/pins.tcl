# Pin placement settings

set pin_layer_horizontal M4
set pin_layer_vertical M5

# Least pin spacing, in tracks
set pin_spacing 2

# Acknowledge and retry pins lie within this distance of the inner end of their link's lanes, in um
set beside_lanes_width 8.0

# Room for clk and rst_n in the middle of the south edge, in um
set clock_pins_width 4.0

# Pins kept clear of the die corners, in um
set corner_clearance 2.0
