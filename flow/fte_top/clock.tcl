# Top clock tree: trunk, lane branch, H-tree over the spine, builder leaves

set block [ord::get_db_block]

# The ring flops take clk through the test clock mux in shift and capture.
# The mux is held on clk while the tree is built and measured, so that
# its branch is balanced, and the SDC's setting is restored after.
set ring_mux [get_cells u_ring_clock_mux.u_cell]
set ring_select [get_pins u_ring_clock_mux.u_cell/S]
suppress_message STA 1521
set_case_analysis 1 $ring_select
unset_disable_timing -from A1 -to X $ring_mux

proc pin_xy {pin} {
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# A buffer ahead of the given loads. insert_buffer numbers the name that
# it is given, so the buffer is found as the new driver of the first load.
proc clock_buffer {name master loads x y} {
  insert_buffer -buffer_cell $master -load_pins $loads -location [list $x $y] \
    -buffer_name $name -net_name ${name}_net
  set net [[sta::sta_to_db_pin [lindex $loads 0]] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
    }
  }
  $inst setSourceType NETLIST
  return [$inst getName]
}

proc input_of {buffer} {
  return [get_pins $buffer/A]
}

proc output_net {buffer} {
  return [get_name [get_nets -of_objects [get_pins $buffer/X]]]
}

# sinks of clk by kind
set lane_pins {}
set gate_pins {}
set register_pins {}
foreach pin [get_pins -of_objects [get_nets clk]] {
  if {[get_property $pin direction] ne "input"} continue
  set master [get_property [get_cells -of_objects $pin] ref_name]
  switch -glob $master {
    fte_lane { lappend lane_pins $pin }
    sg13g2_*gcp_* -
    sg13g2_mux2_* { lappend gate_pins $pin }
    default { lappend register_pins $pin }
  }
}
puts "clk sinks: [llength $lane_pins] lane pins, [llength $gate_pins] gates and mux, [llength $register_pins] registers"

# geometry
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]
set lane_top 0.0
foreach lane [get_cells -filter "ref_name == fte_lane" *] {
  set box [[$block findInst [get_full_name $lane]] getBBox]
  set lane_top [expr {max($lane_top, [ord::dbu_to_microns [$box yMax]])}]
}
set centre [expr {($core_left + $core_right) / 2}]
set spine_y [expr {$lane_top + 135.0}]
set lane_branch_y [expr {$lane_top + 12.0}]

# Lane branch. Each lane's clk pin gets a tap beside it, and the taps are
# joined pairwise at the midpoints, so all four lanes see equal wire. The
# lanes need clk about one lane insertion delay ahead of the top's
# registers, so this branch leaves the trunk first and stays short.
set lane_taps {}
foreach pin $lane_pins {
  lassign [pin_xy $pin] x y
  set lane [get_name [get_cells -of_objects $pin]]
  lappend lane_taps [list $x [clock_buffer ${lane}_clock_tap sg13g2_buf_16 [list $pin] $x [expr {$y + 4.0}]]]
}
set lane_taps [lsort -real -index 0 $lane_taps]
set lane_pairs {}
foreach {left right} $lane_taps {
  set x [expr {([lindex $left 0] + [lindex $right 0]) / 2}]
  set index [llength $lane_pairs]
  lappend lane_pairs [list $x [clock_buffer lane_clock_pair$index sg13g2_buf_16 \
    [list [input_of [lindex $left 1]] [input_of [lindex $right 1]]] $x $lane_branch_y]]
}
set lane_x [expr {([lindex $lane_pairs 0 0] + [lindex $lane_pairs 1 0]) / 2}]
set lane_root [clock_buffer lane_clock_root sg13g2_buf_16 \
  [list [input_of [lindex $lane_pairs 0 1]] [input_of [lindex $lane_pairs 1 1]]] $lane_x $lane_branch_y]

# Spine regions. The top's registers are split into eight regions of
# equal width, each with a tap at its centre for the builder's leaves.
set region_count 8
set region_width [expr {($core_right - $core_left) / $region_count}]
for {set region 0} {$region < $region_count} {incr region} {
  set members($region) {}
}
foreach pin $register_pins {
  lassign [pin_xy $pin] x y
  set region [expr {min($region_count - 1, max(0, int(($x - $core_left) / $region_width)))}]
  lappend members($region) $pin
}
set spine_taps {}
for {set region 0} {$region < $region_count} {incr region} {
  set x [expr {$core_left + ($region + 0.5) * $region_width}]
  lappend spine_taps [list $x [clock_buffer spine_clock_tap$region sg13g2_buf_16 $members($region) $x $spine_y]]
}

set spine_root_loads {}
# The SRAMs' clock gates hang on the input of the nearest region tap and
# the ring clock mux on the spine root, each through a tap of its own, so
# that padding can line their sinks up with the registers'.
set gate_taps {}
foreach pin $gate_pins {
  lassign [pin_xy $pin] x y
  set cell [get_name [get_cells -of_objects $pin]]
  set name [string map {. _ [ _ ] _} $cell]_clock_tap
  set tap [clock_buffer $name sg13g2_buf_8 [list $pin] $x [expr {$y - 4.0}]]
  lappend gate_taps $tap
  if {[string match sg13g2_mux2_* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend spine_root_loads [input_of $tap]
  } else {
    set region [expr {min($region_count - 1, max(0, int(($x - $core_left) / $region_width)))}]
    lappend region_loads($region) [input_of $tap]
  }
}

# Each region's tap and the gate taps beside it share one net, which is
# the leaf of the H-tree.
set level {}
foreach entry $spine_taps {
  lassign $entry x tap
  set region [llength $level]
  set loads [list [input_of $tap]]
  if {[info exists region_loads($region)]} {
    lappend loads {*}$region_loads($region)
  }
  lappend level [list $x [clock_buffer spine_clock_region$region sg13g2_buf_16 $loads $x $spine_y]]
}

# H-tree over the taps: each node sits midway between its two children.
# The first level spans 835 um, so a repeater halves each of its arms.
set depth 0
while {[llength $level] > 1} {
  set parents {}
  foreach {left right} $level {
    set x [expr {([lindex $left 0] + [lindex $right 0]) / 2}]
    set loads [list [input_of [lindex $left 1]] [input_of [lindex $right 1]]]
    if {[llength $level] == 2} {
      set loads {}
      foreach child [list $left $right] side {west east} {
        set middle [expr {([lindex $child 0] + $x) / 2}]
        lappend loads [input_of [clock_buffer spine_clock_arm_$side sg13g2_buf_16 [list [input_of [lindex $child 1]]] $middle $spine_y]]
      }
    }
    lappend parents [list $x [clock_buffer spine_clock_node${depth}_[llength $parents] sg13g2_buf_16 $loads $x $spine_y]]
  }
  set level $parents
  incr depth
}
set spine_root [lindex $level 0 1]

# Trunk: the root sits at the south end of the gap between the transform
# memories and drives the lane branch and the spine.
set trunk_y [expr {$core_top - 175.0}]
set spine_loads [concat [list [input_of $spine_root]] $spine_root_loads]
set spine_feed [clock_buffer spine_clock_feed sg13g2_buf_16 $spine_loads $centre [expr {$spine_y + 20.0}]]
clock_buffer clock_root sg13g2_buf_16 [list [input_of $lane_root] [input_of $spine_feed]] $centre $trunk_y

# leaves
# The builder takes only the region taps, the ring clock mux branch and
# tck. Listed alone, it leaves the trunk, the branches and the lanes alone.
set spine_taps [lmap entry $spine_taps {lindex $entry 1}]
set leaf_nets [lmap buffer $spine_taps {output_net $buffer}]
lappend leaf_nets [get_name [get_nets -of_objects [get_pins u_ring_clock_mux.u_cell/X]]]
lappend leaf_nets tck
clock_tree_synthesis -clk_nets $leaf_nets -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8} \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 50 \
  -distance_between_buffers 100 -branching_point_buffers_distance 20 -repair_clock_nets

# The builder leaves a few registers on branch nets, a leaf buffer ahead of
# their neighbours, so they get a leaf buffer of their own. The builder's
# leaf nets carry "leaf" in their names.
foreach net [$block getNets] {
  if {![string match clknet_* [$net getName]] || [string match *leaf* [$net getName]]} continue
  set registers {}
  set x 0
  set y 0
  foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
    if {[get_property $pin direction] ne "input"} continue
    if {![string match sg13g2_sdf* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    lappend registers $pin
    lassign [pin_xy $pin] pin_x pin_y
    set x [expr {$x + $pin_x}]
    set y [expr {$y + $pin_y}]
  }
  set count [llength $registers]
  if {$count == 0} continue
  insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $registers \
    -location [list [expr {$x / $count}] [expr {$y / $count}]] -buffer_name [$net getName]_register
}

# Balance. Each group is a tap and the sinks below it: the eight regions,
# each gate and the ring mux, and each lane, whose registers sit one
# insertion delay of its timing view behind its pin. Groups that arrive
# early get a buffer ahead of their tap, one at a time, until every group's
# mean midway arrival is within half a buffer of the latest.
source $block_dir/clock_report.tcl
set_propagated_clock [all_clocks]
lassign [lane_insertion] lane_min lane_max
set lane_insertion_mid [expr {($lane_min + $lane_max) / 2 * 1e-9}]

proc midway_arrival {pin} {
  set times [dict get [pin_arrivals $pin] clk]
  return [expr {([dict get $times min] + [dict get $times max]) / 2}]
}

proc group_arrival {tap} {
  set inst [$::block findInst $tap]
  set output [$inst findITerm X]
  set values {}
  foreach sink [clock_sinks [$output getNet] group] {
    lassign $sink name class
    if {$class eq "gate"} continue
    set time [midway_arrival [get_pins $name]]
    if {$class eq "lane"} {
      set time [expr {$time + $::lane_insertion_mid}]
    }
    lappend values $time
  }
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

set lane_groups [lmap entry $lane_taps {lindex $entry 1}]
set groups [concat $spine_taps $gate_taps $lane_groups]
# The branch that arrives early as a whole is padded at its feed first.
# The target is then fixed, so that padding never chases its own
# overshoot, and a group is padded while it is more than half a buffer
# early. A padding buffer adds 0.12 to 0.16 ns with its wire, so a region
# that is 0.05 ns early is left alone: padded, it overshot by 0.1 ns, and
# paths between neighbouring regions lost that much.
set padding_cell sg13g2_buf_4
set padding_count 0
set tolerance 0.07e-9
set top_groups [concat $spine_taps $gate_taps]
for {set round 0} {$round < 40} {incr round} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set arrivals {}
  foreach group $groups {
    dict set arrivals $group [group_arrival $group]
  }
  set top_latest [tcl::mathfunc::max {*}[lmap group $top_groups {dict get $arrivals $group}]]
  set lane_mean [expr {[tcl::mathop::+ {*}[lmap group $lane_groups {dict get $arrivals $group}]] / [llength $lane_groups]}]
  if {$round == 0} {
    dict for {group time} $arrivals {
      puts [format "before padding: %-48s %.3f ns" $group [expr {$time * 1e9}]]
    }
    set padded_feed [expr {$lane_mean > $top_latest ? $spine_feed : $lane_root}]
    set common_done 0
  }
  set pad_pins {}
  if {!$common_done} {
    set early [expr {$padded_feed eq $spine_feed ? $lane_mean - $top_latest : $top_latest - $lane_mean}]
    if {$early > $tolerance} {
      lappend pad_pins $padded_feed/A
    } else {
      set common_done 1
      set target [expr {max($top_latest, $lane_mean)}]
    }
  }
  if {$common_done} {
    dict for {group time} $arrivals {
      if {$target - $time > $tolerance} {
        lappend pad_pins $group/A
      }
    }
  }
  if {[llength $pad_pins] == 0} break
  foreach pin $pad_pins {
    set input [get_pins $pin]
    lassign [pin_xy $input] x y
    clock_buffer clock_padding$padding_count $padding_cell [list $input] $x $y
    incr padding_count
  }
}
estimate_parasitics -placement
sta::worst_slack_cmd max
dict for {group time} $arrivals {
  puts [format "after padding: %-48s %.3f ns" $group [expr {[group_arrival $group] * 1e9}]]
}
puts "padding buffers: $padding_count in $round rounds"
report_clock_classes
unset_propagated_clock [all_clocks]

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
