# Abstract and timing view of a hardened level, one corner a session
source $::env(FLOW_DIR)/common/setup.tcl

open_stage $abstract_stage
estimate_parasitics -placement
write_abstract_lef -bloat_occupied_layers $results/$design.lef
write_timing_model -library_name ${design}_$corner -cell_name $design $results/${design}_$corner.lib
