# Placed timing of one level in the mode given by SIGNOFF_MODE, slow corner
source $::env(FLOW_DIR)/common/setup.tcl

open_stage place
estimate_parasitics -placement
set summary $results/place_$::env(SIGNOFF_MODE).txt
report_checks -path_delay max -group_path_count 3 -digits 3 > $summary.paths
report_worst_slack -max -digits 3 > $summary
report_tns -digits 3 >> $summary
report_worst_slack -min -digits 3 >> $summary
