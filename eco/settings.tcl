# ECO revision settings

# Ports that move, and their shift in x in um, west being negative
# Each pin lands on the M5 track nearest to this shift, so the bus moves by a whole number of tracks.
set moved_ports {mesh1_rx_*}
set pin_shift -80.0

# Port groups whose budgets the revision tightens, as the constraints name them
set eco_port_groups {adapter_outputs mesh_inputs}

# Slack that the plan asks the base to leave on those groups in ps
set base_port_margin 100.0

# Setup slack that the repair aims to keep on extracted wires in ps
# It is the base flow's own repair margin. Only endpoints below it are repaired, and the base leaves far more on
# every path that the ECO does not touch.
set eco_setup_margin 10.0

# Slew margin of the design repair in percent
# Sign-off read 17 pins of the lengthened wires up to 2.3% over the limit after a repair without margin. The base
# flow's 15% also buffered nets away from the move, whose slews the base had signed off, and 5% buffers none.
set eco_slew_margin 5

# Room in percent of each slew and load limit that every repair round must leave on the router's extraction
# Sign-off's extraction read the lengthened wires up to 2.3% over the router's.
set eco_limit_room 2.5

# Room in percent of the slew limit that the nets between the moved pins and their registers must keep
# The moved bus runs as parallel wires, on which sign-off's extraction read slews up to 14% over the router's.
set eco_bus_room 15

# Clock ports, from which the frozen clock network is traced
set clock_ports {clk apb_pclk}

# Most instances that the ECO may add, resize, move or remove, in percent of the base's cells
set disturbed_limit 5.0
