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

# Reach of the mesh receive bus from the inner end of its column, in um
# The ECO revision moves link 1's bus this far toward link 0, into the centre, which holds no north pins.
set receive_bus_reach 80.0
