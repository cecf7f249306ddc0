# Lattice-surgery scheduler, five-engine derivative, 900 MHz: the specification's limits
# core_clk is a quarter of a 3.6 GS/s DAC clock. Port budgets are the 800 MHz grade's
# in nanoseconds, because the wires and logic outside the block do not speed up with it.

kind = "block"
kit = "asap7"

# Ceiling on synthesized cells: twice the planned 60,000 placed instances
cells = 120000

[limits]
ir_drop_pct = 3.0

# Clocks
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.010, 0.040]

[[timing.clock]]
name = ["cfg_clk"]
modes = ["func"]
period_ns = 2.222
uncertainty_ns = [0.010, 0.040]

[[timing.clock]]
name = ["*"]
modes = ["func"]
uncertainty_ns = [0.010, 0.040]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.040]

# Instructions from the compiler front end, west edge
[[timing.port]]
name = ["instr_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Issue port to the tile-controller fabric, east edge
[[timing.port]]
name = ["issue_*"]
modes = ["func"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Logical-cycle tick
[[timing.port]]
name = ["tick"]
modes = ["func"]
input_ns = [0.0, 0.55]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# AXI4-Lite on cfg_clk
[[timing.port]]
name = ["s_axi_*"]
modes = ["func"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Resets, scan ports and clocks in functional mode
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.65]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Every port in scan shift at 100 MHz
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[routing]
top_layer = "M7"

# Macro power for IR analysis, scaled from 800 MHz to 900 MHz
[power.macro_mw]
fakeram7_64x256 = 3.375
fakeram7_128x64 = 1.6875
fakeram_256x64 = 1.6875

# Sustained throughput: 64/N cycles per operation with N engines
[[goal]]
figure = "engine_cycles_per_op"
value = "bench_cycles_per_op * bench_engines"
max = 64.0

# The derivative has five engines, read from the capability register
[[goal]]
figure = "bench_engines"
min = 5.0
max = 5.0

# The workload's paths must be near 20 tiles
[[goal]]
figure = "bench_path_tiles"
min = 18.0

# Sustained throughput in time: one operation per 12.8 cycles of the 900 MHz clock
[[goal]]
figure = "operations_per_us"
value = "1000.0 / (bench_cycles_per_op * period_ns)"
min = 70.3125

# Power on the workload: the 1 GHz goal scaled as the four-engine goals are
[[goal]]
figure = "power_mw"
max = 52.5
