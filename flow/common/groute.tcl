# Global routing, with timing and antenna repair on its parasitics, and
# filler cells ahead of detailed routing
source $::env(FLOW_DIR)/common/routed.tcl

open_stage $::env(FROM_STAGE)

# Routing resources by layer: Metal2 is kept open for pin access, which
# also speeds detailed routing.
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

source $::env(FLOW_DIR)/common/diodes.tcl

# a level's own step ahead of routing
if {[file exists $block_dir/groute.tcl]} {
  source $block_dir/groute.tcl
}

pin_access
# Global routing fails the stage if any overflow is left.
global_route -congestion_iterations 100 -congestion_report_file $results/congestion.rpt -verbose

# repair on the routed estimate, both corners
estimate_parasitics -global_routing
report_corner_slack $results/groute_before.txt
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $results/congestion_design.rpt
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $repair_setup_margin -repair_tns 100
report_corner_slack $results/groute_repaired.txt
# chains that this repair strung go, and setup is repaired again by sizing
# and pin swaps alone, as after the placement repair
if {[remove_routed_rebuffer_chains] > 0} {
  estimate_parasitics -global_routing
  report_corner_slack $results/groute_unchained.txt
  repair_timing -setup -setup_margin $repair_setup_margin -repair_tns 100 -skip_buffering
}
repair_timing -hold -hold_margin $repair_hold_margin -setup_margin 0.0
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $results/congestion_timing.rpt

# antennas by the technology LEF's rules
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
check_placement -verbose

global_connect
check_supply 1

estimate_parasitics -global_routing
report_corner_slack $results/groute_slack.txt
report_checks -path_delay max -group_path_count 5 -digits 3 > $results/groute_setup.txt
save_stage groute
