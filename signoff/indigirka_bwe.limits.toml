# Indigirka-BWE top level: the specification's limits
kind = "block"
kit = "asap7"

# twice the top's own planned 16,000 cells
cells = 32000

# 3% at 1.25 times the workload's power is 2.4% at that power, shared 1.8% top and 0.6% slice
[limits]
ir_drop_pct = 1.8

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
corner = "SS"
macro_mw = { fakeram7_256x32 = 2.5, fakeregfile_128x64 = 2.5 }

# scan shift at 100 MHz on both scanned clocks
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "reg_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "core_clk"
modes = ["func", "capture", "bist"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "reg_clk"
modes = ["func", "capture", "bist"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "tck"
period_ns = 20.0
uncertainty_ns = [0.008, 0.035]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# the message unit abuts on the west
[[timing.port]]
name = "s0_axis_*"
modes = ["func", "capture", "bist"]
input_ns = [0.0, 0.44]
output_ns = [0.0, 0.44]

[[timing.port]]
name = "s1_axis_*"
modes = ["func", "capture", "bist"]
input_ns = [0.0, 0.44]
output_ns = [0.0, 0.44]

# the writeback unit is across the tile
[[timing.port]]
name = "m_axis_*"
modes = ["func", "capture", "bist"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]
load_ff = 10

[[timing.port]]
name = "csr_*"
modes = ["func", "capture", "bist"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = "tms"
input_pct = [0.0, 40.0]

[[timing.port]]
name = "tdi"
input_pct = [0.0, 40.0]

[[timing.port]]
name = "tdo"
output_pct = [0.0, 40.0]

# sustained two-edge workload, merge and drain, one BIST session
[[goal]]
figure = "bench_edge_beats_per_cycle"
min = 1.99

[[goal]]
figure = "bench_merge_drain_cycles"
max = 1600

[[goal]]
figure = "bench_bist_cycles"
max = 50000
