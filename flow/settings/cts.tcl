# Clock tree settings

# Tree cells in the super-low threshold flavour
# With low threshold cells the tree reached 350 ps, exactly the insertion limit, before routing.
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_root_buffer BUFx16f_ASAP7_75t_SL

# Skew aimed at by the tree builder in ps, below the 80 ps limit to leave room for routing
set clock_max_skew 60

# SRAM clock pin, and the least, aimed and largest lead of its arrival over the mean register arrival at
# the slow corner in ps
set sram_clock_pin clk
set sram_clock_lead {-20 35 60}

# Leaves nearest an SRAM's clock pin, and most levels above them, whose nets the SRAM may hang on
# Higher levels carry the trunk, whose slew suffers from a long branch to an SRAM.
set sram_clock_leaves 4
set sram_clock_levels 3

# Registers clocked one level ahead of their leaf
set early_registers {u_core_reset.*}

# Repair margins in ps
# Hold is repaired to zero here, and again on global routes and on the routed design, where the wires are known.
set setup_margin 10
set hold_margin 0
