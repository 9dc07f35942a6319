# Antenna diodes at the lanes' edges

# The lane's abstract carries no antenna values, so the repair after global
# routing cannot see long top wires that end on a lane's input gates, or on
# top gates driven from a lane. One diode goes beside each lane input pin
# and beside each top gate that a lane output drives.
proc add_edge_diode {block master net x y} {
  set name "edge_diode_[incr ::edge_diodes]"
  set diode [odb::dbInst_create $block $master $name]
  [$diode findITerm A] connect $net
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
}

set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set edge_diodes 0
foreach lane [$block getInsts] {
  if {[[$lane getMaster] getName] ne "fte_lane"} {
    continue
  }
  foreach iterm [$lane getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      add_edge_diode $block $diode_master $net $x [expr {$y + [ord::microns_to_dbu 2.0]}]
    } else {
      foreach sink [$net getITerms] {
        set cell [$sink getInst]
        if {$cell ne $lane && [$sink isInputSignal] && ![is_macro $cell]} {
          set box [$cell getBBox]
          add_edge_diode $block $diode_master $net [$box xMin] [$box yMin]
        }
      }
    }
  }
}
puts "edge diodes: $edge_diodes"
detailed_placement
check_placement -verbose
global_connect

# Data slew limit for the repair on the routed estimate
# The kit allows 2.5 ns of slew, and small gates driving wires across the
# spine took up to 1.5 ns a stage on the transform's worst paths into the
# SRAMs. Repair here holds data nets to 1.0 ns at the slow corner, so that
# such wires are buffered or their drivers sized up.
set_max_transition 1.0 [current_design]
