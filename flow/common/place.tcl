# Repair and detailed placement
source $::env(FLOW_DIR)/common/setup.tcl

open_stage global

# ports, slew, capacitance and fanout
buffer_ports
estimate_parasitics -placement
repair_design
detailed_placement

# setup at the slow corner, clocks still ideal
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
optimize_mirroring
check_placement -verbose

# checks
global_connect
check_constraints
check_macros
check_supply 1

# reports
estimate_parasitics -placement
report_utilization $results/place_utilization.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $results/place_setup.txt
report_checks -path_delay min -group_path_count 5 -digits 3 > $results/place_hold.txt
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -max -digits 3 > $results/place_summary.txt
report_tns -digits 3 >> $results/place_summary.txt
report_design_area >> $results/place_summary.txt
save_stage place
