# Top grid: Metal1 rails, TopMetal1 and TopMetal2 straps, Metal5 over the
# SRAMs, TopMetal2 joined to the lanes' TopMetal1 pins

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -power VDD -ground VSS

define_pdn_grid -name core
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 3.0 -pitch 60.0 -offset 15.0
add_pdn_stripe -grid core -layer TopMetal2 -width 4.0 -pitch 60.0 -spacing 26.0 -offset 6.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# lanes: their TopMetal1 straps are their supply pins
define_pdn_grid -name lane -macro -cells fte_lane
add_pdn_connect -grid lane -layers {TopMetal1 TopMetal2}

define_pdn_grid -name sram -macro -cells {RM_IHPSG13_.*} -halo 1.0
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 12.0 -offset 3.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# Supply pins: five taps a rail on the southmost and on the northmost
# TopMetal2 strap of that rail. They sit on the straps, not at the die
# edge, because TopMetal2 runs east-west here and a stub to the edge would
# cross the other rail's strap.
set block [ord::get_db_block]
set top_layer [[ord::get_db_tech] findLayer TopMetal2]
set tap_length [ord::microns_to_dbu 10.0]
set core [$block getCoreArea]
foreach net_name {VDD VSS} type {POWER GROUND} {
  set net [$block findNet $net_name]
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $top_layer && [$box getDX] > [$box getDY]} {
        lappend straps [list [$box yMin] [$box yMax]]
      }
    }
  }
  set straps [lsort -integer -index 0 $straps]
  set bterm [odb::dbBTerm_create $net $net_name]
  $bterm setSigType $type
  $bterm setIoType INOUT
  $bterm setSpecial
  foreach strap [list [lindex $straps 0] [lindex $straps end]] {
    lassign $strap low high
    foreach fraction {0.1 0.3 0.5 0.7 0.9} {
      set x [expr {[$core xMin] + round($fraction * [$core dx])}]
      set pin [odb::dbBPin_create $bterm]
      odb::dbBox_create $pin $top_layer $x $low [expr {$x + $tap_length}] $high
      $pin setPlacementStatus FIRM
    }
  }
}
