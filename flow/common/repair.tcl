# Timing repair on the built tree, at the slow and fast corners together.
# open_stage reads the SDC again with the tree built, so that the port
# budgets count from the registers' mean clock arrival.
source $::env(FLOW_DIR)/common/routed.tcl

open_stage cts

# The scan enable (and in the lane test_mode) is free here, although the
# functional mode holds it: repair then buffers its tree and mends hold on
# the shift paths as well.
foreach port $repair_free_ports {
  unset_case_analysis [get_ports $port]
}

# A hardened block's scan_en check stays out of this repair. Under the
# functional budget the block's own scan_en tree leaves no time for the
# level above, while its real bound, three periods in capture, is timed at
# sign-off, and its hold by the hold repair in capture.
foreach master $hard_blocks {
  foreach instance [get_cells -quiet -filter "ref_name == $master"] {
    set_disable_timing -from clk -to scan_en $instance
  }
}
estimate_parasitics -placement
report_corner_slack $results/repair_before.txt

repair_design
estimate_parasitics -placement
repair_timing -setup -setup_margin $repair_setup_margin -repair_tns 100
remove_buffer_chains
estimate_parasitics -placement
repair_timing -setup -setup_margin $repair_setup_margin -repair_tns 100 -skip_buffering
repair_timing -hold -hold_margin $repair_hold_margin -setup_margin 0.0
detailed_placement
check_placement -verbose
global_connect
check_supply 1

estimate_parasitics -placement
report_corner_slack $results/repair_slack.txt
report_checks -path_delay max -group_path_count 5 -digits 3 > $results/repair_setup.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/repair_electrical.txt
report_utilization $results/repair_utilization.txt
save_stage repair
