# Link-loss and replay unit limits

kind = "block"
kit = "asap7"

# Ceiling, twice the planned 49,000 cells
cells = 98000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM power for the static drop
[power]
macro_mw = { fakeram_256x128 = 6.0, fakeram7_64x256 = 6.0, fakeram7_128x64 = 3.0 }

# Core clock, 1.125 GHz at SS
[[timing.clock]]
name = "clk"
modes = ["func*"]
period_ns = 0.8889
uncertainty_ns = [0.008, 0.027]

# APB clock
[[timing.clock]]
name = "apb_pclk"
modes = ["func*"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# Scan shift, both clocks
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# Scan shift, every port, half the shift period each way as for APB
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# APB, against apb_pclk
[[timing.port]]
name = "apb_*"
modes = ["func*"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Mesh stop inputs, base revision
# The ECO revision's functional mode has another name, and its own configuration sets the tighter budget.
[[timing.port]]
name = "mesh*"
modes = ["func"]
input_ns = [0.0, 0.400]
optional = true

# Mesh stop outputs
[[timing.port]]
name = "mesh*"
modes = ["func*"]
output_ns = [0.0, 0.400]

# Adapter and all other ports
[[timing.port]]
name = "*"
input_ns = [0.0, 0.356]
output_ns = [0.0, 0.356]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Outline from 46% utilization of the cells, taps and macros placed at RTL freeze
# A core of 636.0 x 119.1 um in a die of about 640.1 x 123.4 um, within 0.5%
[[goal]]
figure = "die_area_um2"
min = 78600.0
max = 79400.0

# Slowest stream of the sustained workload
[[goal]]
figure = "bench_throughput_gbyte_s"
min = 72.0
