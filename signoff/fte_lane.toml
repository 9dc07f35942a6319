include = "signoff/fte_lane.limits.toml"
design = "designs/fte_lane.json"

[files]
synth = "build/fte_lane/synth.v"
odb = "build/fte_lane/final.odb"
gds = "build/fte_lane/final.gds"

# modes, one SDC selecting its case analysis by SIGNOFF_MODE
[[mode]]
name = "func"
sdc = ["constraints/fte_lane.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fte_lane.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/fte_lane.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/fte_lane.sdc"]

# lane pins facing the top's register slices; derived in the plan, Lane port budgets
[[timing.port]]
name = "in_*"
input_ns = [0.0, 1.5]
output_ns = [0.0, 1.5]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "cfg_*"
input_ns = [0.0, 1.5]
output_ns = [0.0, 1.5]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "bist_*"
input_ns = [0.0, 1.5]
output_ns = [0.0, 1.5]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "res_*"
input_ns = [0.0, 1.5]
output_ns = [0.0, 1.5]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "scan_*"
input_pct = [0, 40]
output_pct = [0, 40]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

# scan is stitched after global placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped at floorplan and chains stitched by placement; the RTL declares the ports with outputs tied low"

# the lane's core reset, resynchronized from the top's
[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["func", "bist"]
reason = "the top's synchronized reset enters the lane's own two-flop synchronizer, which asserts and releases on a clock edge"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift", "capture"]
reason = "in test modes the synchronizer is bypassed and the tester drives reset directly"
