# Clock tree stage
source $::env(FLOW_DIR)/common/setup.tcl

open_stage place
estimate_parasitics -placement
source $block_dir/clock.tcl
detailed_placement
check_placement -verbose
global_connect

# checks
check_macros
check_supply 1

# Reports with propagated clocks. Port delays still count from the ideal
# clock here; sessions that open this database read the SDC on the tree.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -digits 3 > $results/cts_skew.txt
report_clock_min_period >> $results/cts_skew.txt
report_checks -path_delay max -group_path_count 5 -digits 3 > $results/cts_setup.txt
report_worst_slack -max -digits 3
report_tns -digits 3
save_stage cts
