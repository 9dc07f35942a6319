# Supply pins at the north and south die edges: a metal-only ECO on a copy
# of the routed top
source $::env(FLOW_DIR)/common/setup.tcl
source eco/wire_shapes.tcl

read_db $results/start.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set layer [$tech findLayer TopMetal2]
set grid [$tech getManufacturingGrid]
set die [$block getDieArea]
set core [$block getCoreArea]
set nets [list [$block findNet VDD] [$block findNet VSS]]

# pair geometry
set stub_width [ord::microns_to_dbu 20.0]
set clearance [ord::microns_to_dbu 5.0]
set gap_width [expr {$stub_width + 2 * $clearance}]
set pin_depth [ord::microns_to_dbu 4.0]
set search_step [ord::microns_to_dbu 1.0]
set search_limit [ord::microns_to_dbu 30.0]
set outer_fractions {0.1 0.3 0.5 0.7 0.9}
set inner_fractions {0.2 0.4 0.6 0.8 0.98}

proc snap {value} {
  return [expr {round(double($value) / $::grid) * $::grid}]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc overlaps_any {rect rects} {
  foreach other $rects {
    if {[overlaps $rect $other]} {
      return 1
    }
  }
  return 0
}

proc grow {rect amount} {
  lassign $rect x0 y0 x1 y1
  return [list [expr {$x0 - $amount}] [expr {$y0 - $amount}] [expr {$x1 + $amount}] [expr {$y1 + $amount}]]
}

proc rect_of {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# TopMetal2 shapes of a supply net: horizontal straps, and the bounds of
# every via that lands on TopMetal2
proc supply_shapes {net} {
  set straps {}
  set vias {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        if {[$via getTopLayer] eq $::layer} {
          lappend vias [rect_of $box]
        }
      } elseif {[$box getTechLayer] eq $::layer && [$box getDX] > [$box getDY]} {
        lappend straps $box
      }
    }
  }
  return [list $straps $vias]
}

# distance of a strap from the die edge
proc edge_distance {edge box} {
  if {$edge eq "north"} {
    return [expr {[$::die yMax] - [$box yMax]}]
  }
  return [expr {[$box yMin] - [$::die yMin]}]
}

proc nearest_strap {edge boxes} {
  set best ""
  foreach box $boxes {
    if {$best eq "" || [edge_distance $edge $box] < [edge_distance $edge $best]} {
      set best $box
    }
  }
  return $best
}

# A stub conflicts with any TopMetal2 shape of the other rail within the
# clearance, cut straps aside, since the gap removes those.
proc stub_clear {stub others cut} {
  set zone [grow $stub $::clearance]
  foreach rect $others {
    if {$rect ni $cut && [overlaps $zone $rect]} {
      return 0
    }
  }
  return 1
}

# Supply straps and vias of both rails
foreach net $nets {
  lassign [supply_shapes $net] straps($net) vias($net)
  if {$straps($net) eq ""} {
    error "supply_taps: [$net getName] has no TopMetal2 strap"
  }
}

# Signal wires and vias on TopMetal2. Over the lanes the top has no other
# horizontal layer, so a wire that a stub crossed could not be routed
# again: the search keeps the stubs clear of them instead.
set signal_shapes {}
foreach net [$block getNets] {
  lappend signal_shapes {*}[net_layer_rects $net $layer]
}
puts "supply_taps: [llength $signal_shapes] signal shapes on TopMetal2"

set stubs {}
set pins {}
set cuts {}
set report {}
foreach edge {north south} {
  # the outermost strap and the rail behind it
  set outer_box [nearest_strap $edge [concat $straps([lindex $nets 0]) $straps([lindex $nets 1])]]
  set outer [$outer_box getSWire]
  set outer_net [$outer getNet]
  set inner_net [lindex $nets [expr {[lsearch $nets $outer_net] == 0}]]
  set inner_box [nearest_strap $edge $straps($inner_net)]

  # every strap of the outer rail level with the outermost one is cut
  set cut_boxes {}
  set outer_low [$outer_box yMin]
  set outer_high [$outer_box yMax]
  foreach box $straps($outer_net) {
    if {[$box yMax] > [$outer_box yMin] && [$box yMin] < [$outer_box yMax]} {
      lappend cut_boxes $box
      set outer_low [expr {min($outer_low, [$box yMin])}]
      set outer_high [expr {max($outer_high, [$box yMax])}]
    }
  }
  set cut_rects [lmap box $cut_boxes {rect_of $box}]
  set outer_x0 [$outer_box xMin]
  set outer_x1 [$outer_box xMax]
  set inner_x0 [$inner_box xMin]
  set inner_x1 [$inner_box xMax]

  # Stubs span their strap's whole width. The pins are the stubs' last
  # 4 um at the die edge, where the ring connects, so that the sign-off
  # feeds the grid through the stubs.
  if {$edge eq "north"} {
    set edge_y [$die yMax]
    set outer_span [list $outer_low $edge_y]
    set inner_span [list [$inner_box yMin] $edge_y]
    set pin_span [list [expr {$edge_y - $pin_depth}] $edge_y]
  } else {
    set edge_y [$die yMin]
    set outer_span [list $edge_y $outer_high]
    set inner_span [list $edge_y [$inner_box yMax]]
    set pin_span [list $edge_y [expr {$edge_y + $pin_depth}]]
  }

  set outer_stubs {}
  set gap_zones {}
  set outer_others [concat [lmap box $straps($inner_net) {rect_of $box}] $vias($inner_net) $signal_shapes]
  set inner_others [concat [lmap box $straps($outer_net) {rect_of $box}] $vias($outer_net) $signal_shapes]

  # The outer rail's stubs stand where the 1.0 taps stood, so that each
  # feeds its strap both ways. The gaps lie midway between them, where the
  # current along the strap turns and little of it flows, and the last one
  # near the east end.
  foreach rail {outer inner} {
    foreach fraction [set ${rail}_fractions] {
      set nominal [snap [expr {[$core xMin] + $fraction * [$core dx]}]]
      set placed 0
      for {set step 0} {$step <= 2 * $search_limit / $search_step} {incr step} {
        set offset [expr {($step + 1) / 2 * $search_step * ($step % 2 ? 1 : -1)}]
        set centre [expr {$nominal + $offset}]
        set stub_x [list [expr {$centre - $stub_width / 2}] [expr {$centre + $stub_width / 2}]]
        set gap [list [expr {$centre - $gap_width / 2}] [expr {$centre + $gap_width / 2}]]
        if {$rail eq "outer"} {
          set stub [list [lindex $stub_x 0] [lindex $outer_span 0] [lindex $stub_x 1] [lindex $outer_span 1]]
          set fits [expr {[lindex $stub_x 0] >= $outer_x0 && [lindex $stub_x 1] <= $outer_x1}]
          set clear [stub_clear $stub $outer_others {}]
        } else {
          set stub [list [lindex $stub_x 0] [lindex $inner_span 0] [lindex $stub_x 1] [lindex $inner_span 1]]
          set fits [expr {[lindex $gap 0] >= $outer_x0 && [lindex $gap 1] <= $outer_x1
            && [lindex $stub_x 0] >= $inner_x0 && [lindex $stub_x 1] <= $inner_x1}]
          set clear [stub_clear $stub $inner_others $cut_rects]
        }
        if {$fits && $clear} {
          set placed 1
          break
        }
      }
      if {!$placed} {
        error "supply_taps: no place for the $edge $rail stub at [format %.2f [ord::dbu_to_microns $nominal]] um within [ord::dbu_to_microns $search_limit] um"
      }

      set net [set ${rail}_net]
      if {$rail eq "inner"} {
        foreach box $cut_boxes {
          dict lappend gaps $box $gap
        }
        lappend gap_zones [list [lindex $gap 0] $outer_low [lindex $gap 1] $outer_high]
      } else {
        lappend outer_stubs $stub
      }
      lappend stubs [list $net $stub]
      lappend pins [list $net [lindex $stub_x 0] [lindex $pin_span 0] [lindex $stub_x 1] [lindex $pin_span 1]]
      lappend report [format "%-5s %-5s %-3s %5.2f %7.2f   %9.3f %9.3f%s" $edge $rail [$net getName] $fraction \
        [ord::dbu_to_microns $offset] {*}[lmap x $stub_x {ord::dbu_to_microns $x}] \
        [expr {$rail eq "inner" ? [format "   gap %9.3f %9.3f" {*}[lmap x $gap {ord::dbu_to_microns $x}]] : ""}]]
    }
  }

  # An outer stub must not stand in a gap of its own strap.
  foreach stub $outer_stubs {
    if {[overlaps_any [grow $stub $clearance] $gap_zones]} {
      error "supply_taps: a $edge stub of [$outer_net getName] stands in a gap"
    }
  }
}

# Gaps in the outer straps. Each cut strap is replaced by its pieces
# between the gaps, on the same special wire.
dict for {box box_gaps} $gaps {
  set swire [$box getSWire]
  set box_layer [$box getTechLayer]
  set type [$box getWireShapeType]
  lassign [rect_of $box] x0 y0 x1 y1
  set start $x0
  foreach gap [lsort -integer -index 0 $box_gaps] {
    lassign $gap gap_x0 gap_x1
    if {$gap_x0 > $start} {
      odb::dbSBox_create $swire $box_layer $start $y0 $gap_x0 $y1 $type
    }
    set start $gap_x1
  }
  if {$x1 > $start} {
    odb::dbSBox_create $swire $box_layer $start $y0 $x1 $y1 $type
  }
  odb::dbSBox_destroy $box
}

# stubs
foreach stub $stubs {
  lassign $stub net rect
  set swire [odb::dbSWire_create $net ROUTED]
  odb::dbSBox_create $swire $layer {*}$rect STRIPE
}

# The pins move to the stubs' ends at the die edge.
foreach net $nets {
  set bterm [$block findBTerm [$net getName]]
  if {$bterm eq "NULL"} {
    error "supply_taps: no pin [$net getName]"
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
}
foreach pin $pins {
  lassign $pin net x0 y0 x1 y1
  set bpin [odb::dbBPin_create [$block findBTerm [$net getName]]]
  odb::dbBox_create $bpin $layer $x0 $y0 $x1 $y1
  $bpin setPlacementStatus FIRM
}

puts "supply_taps: edge, rail, net, fraction, offset (um), stub x, gap x"
puts [join $report \n]

check_supply 1
set channel [open $results/taps.txt w]
puts $channel [join $report \n]
close $channel
save_stage final
write_def $results/final.def
write_verilog $results/final.v
