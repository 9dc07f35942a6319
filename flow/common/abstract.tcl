# Abstract and timing view of a hardened level, one corner a session
source $::env(FLOW_DIR)/common/routed.tcl
source $::env(FLOW_DIR)/common/extraction.tcl

# The database and its extraction come from ABSTRACT_DIR (the level's
# second ECO round for the final stage), and the views go to RESULTS.
set view_dir $results
set results $::env(ABSTRACT_DIR)
open_stage $::env(ABSTRACT_STAGE)
if {$::env(ABSTRACT_STAGE) in {final}} {
  read_level_parasitics final_extracted
} else {
  estimate_parasitics -placement
}
set results $view_dir
# write_timing_model would count the driving cell of the clock port into
# every arc, so the view is written with ideal drivers.
set_drive 0 [all_inputs]
# scan_en is left free, so that the level above can time it into this one
# in capture, where it moves.
unset_case_analysis [get_ports scan_en]
write_abstract_lef -bloat_occupied_layers $results/$design.lef
write_timing_model -library_name ${design}_$corner -cell_name $design $results/${design}_$corner.lib
