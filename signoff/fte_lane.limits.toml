# fit lane, one hardened partition placed four times under fte_top
kind = "block"
kit = "ihp-sg13g2"
cells = 34000

# core clock, scan shift at 25 MHz through the same tree
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk"
modes = ["func", "capture", "bist"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

# share of the 2% budget at 1.25 times full-load power; fte_top holds 1.0
[limits]
ir_drop_pct = 0.6

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# outline at the starting utilization of 52% on the frozen netlist, fixed at RTL freeze
[[goal]]
figure = "die_area_um2"
max = 1055000
