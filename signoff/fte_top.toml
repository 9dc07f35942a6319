include = "signoff/fte_top.limits.toml"
design = "designs/fte_top.json"
patience = 3

[files]
synth = "build/fte_top/synth.v"
odb = "build/fte_top/final.odb"
gds = "build/fte_top/final.gds"

# modes, one SDC selecting its case analysis by SIGNOFF_MODE
[[mode]]
name = "func"
sdc = ["constraints/fte_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fte_top.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/fte_top.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/fte_top.sdc"]

# ports outside the modes of the locked budgets keep the same share
[[timing.port]]
name = "spec_*"
modes = ["shift"]
input_pct = [0, 65]
output_pct = [0, 65]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "res_*"
modes = ["shift"]
input_pct = [0, 45]
output_pct = [0, 45]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "ring_in_*"
modes = ["shift", "capture"]
input_pct = [0, 40]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "ring_out_*"
modes = ["shift", "capture"]
output_pct = [0, 40]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["func", "capture", "bist"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "sg13g2_buf_4"
load_ff = 10

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

[[macro]]
name = "fte_lane"
lef = "build/fte_lane/fte_lane.lef"
gds = "build/fte_lane/final.gds"
lib = { slow = "build/fte_lane/fte_lane_slow_1p08V_125C.lib", typical = "build/fte_lane/fte_lane_typ_1p20V_25C.lib", fast = "build/fte_lane/fte_lane_fast_1p32V_m40C.lib" }

# power over the window with all four lanes iterating while the transform runs
[power]
workload = "test=workload"
from_ns = "full_load_start_ns"
to_ns = "full_load_end_ns"

# scan is stitched after global placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped at floorplan and chains stitched by placement; the RTL declares the ports with outputs tied low"

# resets
[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["func", "bist"]
reason = "the core reset enters a two-flop synchronizer that asserts and releases on a clock edge"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n", "trst_n"]
modes = ["func", "bist"]
reason = "ring and TAP resets assert asynchronously and release through their two-flop synchronizers"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n", "trst_n"]
modes = ["shift", "capture"]
reason = "in test modes the reset synchronizers are bypassed and the tester drives reset directly"
