# Routing settings

# Share of each layer's tracks that global routing keeps back for the detailed router
set layer_adjustments {M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0.25 M7 0.25}

# Hold margins of the repairs in ps
# The repairs before routing aim at zero on estimated wires. The last repair, on the routed design with extracted
# wires, keeps a few ps for the difference from sign-off's own extraction.
set route_hold_margin 0
set routed_hold_margin 5

# Share of each slew limit kept in hand by the repair on global routes in percent, for the extracted wires
set slew_margin 15

# Filler cells of every threshold flavour, plain fill only
# Decap cells placed after routing can break spacing to the wires beside them. Each flavour's own filler
# continues its implant along the row.
set fill_cells {}
foreach flavour $flavours {
    lappend fill_cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}

# Extraction rules of the kit, for the timing report of the final stage
set extraction_rules $platform_dir/rcx_patterns.rules
