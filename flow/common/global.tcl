# Global placement and scan stitching
source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/scan.tcl

open_stage floorplan

global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1

# a level's own step after global placement (the top's register slices)
if {[file exists $block_dir/global.tcl]} {
  source $block_dir/global.tcl
}

# chains in placement order
stitch_scan_chains

# checks
global_connect
check_constraints
check_macros
check_supply
estimate_parasitics -placement
report_worst_slack -max
report_tns

# One tie cell beside each load. This comes last in the session: after
# the split the timer keeps stale constants and reports the loads of the
# new ties as unconstrained until the database is read again.
repair_tie_fanout -separation 2 sg13g2_tiehi/L_HI
repair_tie_fanout -separation 2 sg13g2_tielo/L_LO
global_connect
save_stage global
