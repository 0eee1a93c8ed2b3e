# Link-loss and replay unit, ECO revision

include = ["signoff/d2d_llr.limits.toml", "signoff/d2d_llr.bumps.toml"]
name = "d2d_llr_eco"
design = "design.json"
patience = 3

# Results of the base revision, which the ECO starts from, and of the ECO
[vars]
base = "build/d2d_llr"
eco = "build/d2d_llr_eco"

# The ECO keeps the base's synthesis, so the base's netlist is the reference for equivalence
[files]
synth = "$base/synth.v"
def = "$eco/final.def"
gds = "$eco/final.gds"

[[mode]]
name = "func_eco"
sdc = ["constraints/func_eco.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Port budgets of the ECO revision
# Each entry sets one direction only: the adapter's outputs and the mesh stop's inputs.
[[timing.port]]
name = "adp*"
modes = ["func_eco"]
output_ns = [0.0, 0.445]

[[timing.port]]
name = "mesh*"
modes = ["func_eco"]
input_ns = [0.0, 0.462]

# Against the base's final layout
[frozen]
start = "$base/final.def"
keep = ["ports", "pins", "clock_tree", "logic", "outline", "pin_order"]
except = ["mesh1_rx_*"]
reason = "the specification moves every mesh1_rx_ pin 80 um west, on its layer and in its order"

# Share of the base's cells that the ECO added, resized, moved or removed
# The base's count is the final count less the cells added, plus those removed.
[[goal]]
figure = "eco_disturbed_pct"
value = "100.0 * (cells_added + cells_resized + cells_moved + cells_removed) / (placed_cells - cells_added + cells_removed)"
max = 5.0

# SRAM models
# The kit ships no model for the two fakeram7 macros and a model that ORs
# writes for fakeram_256x128, so each macro is simulated by its own model.
[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["macros/fakeram7_128x64.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by placement after the first global placement"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "apb_presetn"]
modes = ["func_eco"]
reason = "asynchronous resets, asserted at once and released through two-stage synchronizers"

# Register access handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.host_request", "u_regs.host_acknowledge"]
reason = "four-phase request and acknowledge between apb_pclk and clk, each through two flops"

[[crossing]]
scheme = "qualified"
from = ["u_apb.host_address", "u_apb.host_write", "u_apb.host_write_data", "u_regs.host_read_data", "u_regs.host_error"]
reason = "address, write data and read data are held stable until the synchronized handshake takes them"

# Unread register inputs
[[allow]]
what = "unread_input"
names = ["apb_penable", "apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]",
         "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]",
         "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "no register is wider than 20 bits, addresses are word aligned, and an access starts in its setup phase without penable"

# Activity for the power and drop analysis
[power]
workload = "test=workload"
