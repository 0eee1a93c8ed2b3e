# Floorplan settings

# Core outline in um, from 46% utilization of the area placed at RTL freeze
# The depth is the neighbours'. The plan derives the length from the measured area (section RTL freeze).
set core_width 636.0
set core_height 119.1
set core_space 2.0

# Utilization of cells, taps and macros over the core after legalization, before the clock tree, in percent
set utilization_target 46.0
set utilization_tolerance 0.5

# Layers
# Signals route on M2 to M7, since M1 carries only the cells' own wiring and the rails.
set signal_layers {M2 M7}
set clock_layers {M4 M7}
set supply_layers {M8 M9}

# Clock wires are estimated on the layer that carries most of the tree
set clock_wire_layer M5

# Macro row along the middle of the strip
# The row needs the macros' 433 um plus the pin channels, the gaps between pairs, both ends and the centre.
set macro_halo 2.0
set channel_width 12.0
set pair_gap 4.0
set west_end_width 6.0
set centre_min_width 100.0

# Macros by link and master
set link_paths {*u_link0* *u_link1*}
set retry_master fakeram_256x128
set buffer_master fakeram7_64x256
set table_master fakeram7_128x64

# Order of each role's macros from the outer end, by the indices in their names (slice, or half then bank)
# Each elastic buffer pair holds the same half of both banks, so the bank select of a bit reads two facing macros.
set retry_order {0}
set buffer_order {1 0}

# Orientations of each pair, west macro first
# The retry pairs put their write pins north and read pins south, the elastic buffer pairs the reverse.
set retry_orients {MY R0}
set buffer_orients {R180 MX}
