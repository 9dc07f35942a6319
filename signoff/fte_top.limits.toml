# engine top: spine logic, three SRAMs and four fte_lane instances
kind = "block"
kit = "ihp-sg13g2"
cells = 30000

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

# register ring and TAP, both asynchronous to the core; ring flops run on clk in shift and capture
[[timing.clock]]
name = "ring_clk"
modes = ["func", "bist"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "tck"
modes = ["func", "shift", "capture", "bist"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.25]

# spectrum input, west edge; the deserializer sits across the die
[[timing.port]]
name = "spec_*"
modes = ["func", "capture", "bist"]
input_pct = [0, 65]
output_pct = [0, 65]
driver = "sg13g2_buf_4"
load_ff = 10

# results, east edge
[[timing.port]]
name = "res_*"
modes = ["func", "capture", "bist"]
input_pct = [0, 45]
output_pct = [0, 45]
driver = "sg13g2_buf_4"
load_ff = 10

# register ring, north edge
[[timing.port]]
name = "ring_in_*"
modes = ["func", "bist"]
input_pct = [0, 40]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "ring_out_*"
modes = ["func", "bist"]
output_pct = [0, 40]
driver = "sg13g2_buf_4"
load_ff = 10

# TAP, north edge
[[timing.port]]
name = "tms"
modes = ["func", "shift", "capture", "bist"]
input_pct = [0, 40]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "tdi"
modes = ["func", "shift", "capture", "bist"]
input_pct = [0, 40]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "tdo*"
modes = ["func", "shift", "capture", "bist"]
output_pct = [0, 40]
driver = "sg13g2_buf_4"
load_ff = 10

# scan, north edge, at the 25 MHz shift clock
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "sg13g2_buf_4"
load_ff = 10

# every other port, clocks and resets among them
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# share of the 2% budget at 1.25 times full-load power; each fte_lane holds 0.6
[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "TopMetal2"
top_supply_layer = "TopMetal2"

# sustained workload, one column per 2,000 core cycles
[[goal]]
figure = "bench_cycles_per_column"
max = 2000

# outline at 54% of the own area on the frozen netlist, 2:1, lanes at their 52% outline, fixed at RTL freeze
[[goal]]
figure = "die_area_um2"
max = 5740000
