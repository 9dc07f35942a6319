# LEF abstract and netlist of a finished level
source $::env(FLOW_DIR)/common/setup.tcl

set views $::env(VIEWS)
read_db $results/$::env(VIEW_STAGE).odb

# Every layer that the level uses is blocked over its whole outline, so
# the parent routes around it and reaches the pins at the edge.
write_abstract_lef -bloat_occupied_layers $views/$design.lef
write_verilog $views/$design.v
