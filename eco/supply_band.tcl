# Signal wires on TopMetal2 between each supply-pin edge and the strap
# behind the outermost one, routed again with that band blocked, so that
# the supply-tap ECO finds room for its stubs. In the top's build of
# commit ac318b8 one net (a buf_16 driving 2,300 um to the east of the
# spine) ran on TopMetal2 at y = 1,637 um, between the north VSS and VDD
# straps, across the places of three of the five north VSS stubs, and the
# supply-tap ECO stopped.
source $::env(FLOW_DIR)/common/routed.tcl
source eco/wire_shapes.tcl

open_stage start
set block [ord::get_db_block]
set layer [[ord::get_db_tech] findLayer TopMetal2]
set die [$block getDieArea]
# the stub clearance of the supply-tap ECO
set clearance [ord::microns_to_dbu 5.0]

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# Horizontal TopMetal2 straps of both rails as net, low y, high y
set straps {}
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $layer && [$box getDX] > [$box getDY]} {
        lappend straps [list $name [$box yMin] [$box yMax]]
      }
    }
  }
}

# On each edge the band runs from the die edge past the nearest strap of
# the second rail, by the stub clearance, across the whole die width.
set bands {}
foreach edge {north south} {
  if {$edge eq "north"} {
    set order [lsort -integer -index 2 -decreasing $straps]
  } else {
    set order [lsort -integer -index 1 -increasing $straps]
  }
  set outer_rail [lindex $order 0 0]
  set inner ""
  foreach strap $order {
    if {[lindex $strap 0] ne $outer_rail} {
      set inner $strap
      break
    }
  }
  if {$inner eq ""} {
    error "supply_band: no straps of both rails on TopMetal2 towards the $edge edge"
  }
  if {$edge eq "north"} {
    lappend bands [list [$die xMin] [expr {[lindex $inner 1] - $clearance}] [$die xMax] [$die yMax]]
  } else {
    lappend bands [list [$die xMin] [$die yMin] [$die xMax] [expr {[lindex $inner 2] + $clearance}]]
  }
}
puts "supply_band: bands [lmap band $bands {lmap v $band {format %.2f [ord::dbu_to_microns $v]}}]"

# Signal nets with a TopMetal2 wire or via in a band
set found {}
foreach net [$block getNets] {
  foreach rect [net_layer_rects $net $layer] {
    if {[overlaps $rect [lindex $bands 0]] || [overlaps $rect [lindex $bands 1]]} {
      lappend found $net
      break
    }
  }
}
puts "supply_band: [llength $found] nets routed again: [lmap net $found {$net getName}]"

if {[llength $found]} {
  remove_fillers
  set obstructions [lmap band $bands {odb::dbObstruction_create $block $layer {*}$band}]
  global_route -start_incremental
  foreach net $found {
    odb::dbWire_destroy [$net getWire]
  }
  global_route -end_incremental -allow_congestion
  detailed_route -output_drc $results/band_drc.rpt -droute_end_iter 64 -verbose 1
  for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
    detailed_route -output_drc $results/band_drc.rpt -droute_end_iter 64 -verbose 1
  }
  # The blockages served the router only; the stubs take their place.
  foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
  }
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
}

check_placement -verbose
global_connect
check_supply 1
check_antennas -report_file $results/final_antennas.txt
save_stage final
