# Top clock tree, built from the north pin

# The ring flops take clk through the test clock mux in shift and capture,
# and the tree builder balances that branch only where it can time it. So
# the mux is held on clk while the tree is built, and the SDC's setting
# for the mode is restored after.
set ring_mux [get_cells u_ring_clock_mux.u_cell]
set ring_select [get_pins u_ring_clock_mux.u_cell/S]
suppress_message STA 1521
set_case_analysis 1 $ring_select
unset_disable_timing -from A1 -to X $ring_mux

# Each lane's clk pin gets a buffer of its own beside the pin before the
# tree is built, so the builder balances the lanes through it and the
# leaf along the south edge drives buffer inputs, not the lanes' clk load.
# The builder skips a net that holds a root buffer placed by timing repair,
# so the taps are marked as netlist cells.
set block [ord::get_db_block]
foreach lane {u_lane0 u_lane1 u_lane2 u_lane3} {
  set lane_pin [$block findITerm $lane/clk]
  lassign [$lane_pin getAvgXY] found x y
  insert_buffer -buffer_cell sg13g2_buf_16 -load_pins [get_pins $lane/clk] \
    -location [list [ord::dbu_to_microns $x] [expr {[ord::dbu_to_microns $y] + 4}]] \
    -buffer_name ${lane}_clock_tap -net_name ${lane}_clock
  [[[$lane_pin getNet] getFirstOutput] getInst] setSourceType NETLIST
}

# The kit's fanout limit of 8 binds the clock as well, so leaves are
# clustered by 8 at most and the root is buffered every 100 um. The lane
# taps are balanced against the insertion delay of the lanes' timing view.
# Without buffers at the branch points, the small tck tree merges its
# upper levels into one net of 15 loads.
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8} \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 50 \
  -distance_between_buffers 100 -branching_point_buffers_distance 20 -repair_clock_nets

# The macro leaf that feeds the taps of lanes 1 to 3 spans 1.7 mm, so its
# driver is upsized to keep the clock slew there low.
set feeders {}
foreach lane {u_lane0 u_lane1 u_lane2 u_lane3} {
  set tap [[[$block findITerm $lane/clk] getNet] getFirstOutput]
  set feeder [[[[$tap getInst] findITerm A] getNet] getFirstOutput]
  dict incr feeders [[$feeder getInst] getName]
}
dict for {feeder lanes} $feeders {
  if {$lanes > 1} {
    replace_cell [get_cells $feeder] sg13g2_buf_16
  }
}

# The builder leaves a few registers on branch nets, a leaf buffer ahead of
# their neighbours (one ring flop set the flat skew in shift), so they get
# a leaf buffer of their own. The builder's leaf nets carry "leaf" in
# their names.
foreach net [$block getNets] {
  if {![string match clknet_* [$net getName]] || [string match *leaf* [$net getName]]} continue
  set registers {}
  set x 0
  set y 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || ![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    lappend registers [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    lassign [$iterm getAvgXY] found pin_x pin_y
    set x [expr {$x + $pin_x}]
    set y [expr {$y + $pin_y}]
  }
  set count [llength $registers]
  if {$count == 0} continue
  insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $registers \
    -location [list [ord::dbu_to_microns [expr {$x / $count}]] [ord::dbu_to_microns [expr {$y / $count}]]] \
    -buffer_name [$net getName]_register
}

# mux back to the mode
unset_case_analysis $ring_select
unsuppress_message STA 1521
if {[llength [get_clocks -quiet ring_clk]]} {
  set_disable_timing -from A1 -to X $ring_mux
}

# test_mode net to the lanes
# Every mode holds test_mode at the TAP flop's output, so repair would never
# buffer this net across the die. It is repaired here with the hold lifted.
set test_mode_register [get_fanin -to [get_pins u_lane0/test_mode] -startpoints_only -flat -trace_arcs all]
set test_mode_pin [get_pins -of_objects [get_cells -of_objects $test_mode_register] -filter "direction == output"]
unset_case_analysis $test_mode_pin
repair_design
