# Indigirka-BWE slice partition: the specification's limits
kind = "block"
kit = "asap7"

# twice the slice's planned 27,000 cells
cells = 54000

# the slice's share of the 2.4% at the workload's power
[limits]
ir_drop_pct = 0.6

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
corner = "SS"
macro_mw = { fakeram7_64x256 = 2.5 }

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "core_clk"
modes = ["func", "capture", "bist"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]
