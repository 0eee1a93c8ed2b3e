# Synthesis of d2d_llr

source flow/settings/platform.tcl
source flow/settings/synthesis.tcl

set results $::env(RESULTS_DIR)
set_thread_count $::env(THREADS)

# Read the slow corner, macros last
foreach file [corner_libs SS] {
    read_liberty $file
}
set_dont_use [concat $dont_use_cells $synthesis_dont_use]

# Keep every register under its source name and polarity for the checks that pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $::env(DESIGN) {*}$::env(RTL_FILES)
link_design $::env(DESIGN)

read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# Build, keeping the inner stages for the equivalence check
file delete -force $results/synth_stages
synthesize -effort $synthesis_effort -stages $results/synth_stages

report_results
report_cell_usage > $results/synth_cells.rpt
report_checks -path_count 20 > $results/synth_timing.rpt
write_netlist $results/synth.v
