# Placement estimate of a level's wires as SPEF, for a database that has
# no extraction yet, one corner a session
source $::env(FLOW_DIR)/common/routed.tcl

# open_stage propagates the clocks first, because with ideal clocks the
# estimate leaves the clock nets without wires.
open_stage $::env(VIEW_STAGE)
estimate_parasitics -placement -spef_file $::env(VIEWS)/${design}_$corner.spef
