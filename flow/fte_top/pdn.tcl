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

# Tap edges lie on the manufacturing grid. At fifths of a core width that
# is not a whole number of grid steps, four taps a strap fell off it
# (topmetal2_pin_Offgrid).
set grid [[ord::get_db_tech] getManufacturingGrid]
if {$grid <= 0} {
  error "pdn: the technology gives no manufacturing grid"
}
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
      set x [expr {([$core xMin] + round($fraction * [$core dx])) / $grid * $grid}]
      set pin [odb::dbBPin_create $bterm]
      odb::dbBox_create $pin $top_layer $x $low [expr {$x + $tap_length}] $high
      $pin setPlacementStatus FIRM
    }
  }
}

# South edge straps
# Each lane's current reaches the south taps through two TopVia2 cuts at
# every crossing of its TopMetal1 pins with the 4 um southmost strap. The
# southmost strap of each rail is widened here, after the taps, with a full
# cut array at every TopMetal1 crossing. In a static model of this grid the
# worst drop at the lanes fell from 1.12% to 0.76% on VSS and from 1.10% to
# 0.78% on VDD. pdngen lays no single strap of its own width, so the shapes
# are written directly. The cuts follow the technology LEF's TopVia2 rules.
set bottom_layer [[ord::get_db_tech] findLayer TopMetal1]
set cut_layer [[ord::get_db_tech] findLayer TopVia2]
set cut_size 900
set cut_pitch [expr {$cut_size + 1060}]
set enclosure 500
foreach net_name {VSS VDD} width {22.0 18.0} {
  set net [$block findNet $net_name]
  set south {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $top_layer && [$box getDX] > [$box getDY]
          && ($south eq {} || [$box yMin] < [$south yMin])} {
        set south $box
      }
    }
  }
  set x_min [$south xMin]
  set x_max [$south xMax]
  set y_min [$south yMin]
  set y_max [expr {$y_min + [ord::microns_to_dbu $width]}]
  # new cuts keep the cut spacing from pdngen's cuts on the old strap
  set cut_floor [expr {[$south yMax] + $cut_pitch - $cut_size}]
  set wire [odb::dbSWire_create $net ROUTED]
  odb::dbSBox_create $wire $top_layer $x_min $y_min $x_max $y_max STRIPE

  # pins of the lanes and the top's own straps on TopMetal1
  set crossings {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $bottom_layer} {
        lappend crossings [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] ne "fte_lane"} {
      continue
    }
    lassign [$inst getLocation] origin_x origin_y
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[$shape getTechLayer] eq $bottom_layer} {
          lappend crossings [list [expr {[$shape xMin] + $origin_x}] [expr {[$shape yMin] + $origin_y}] \
            [expr {[$shape xMax] + $origin_x}] [expr {[$shape yMax] + $origin_y}]]
        }
      }
    }
  }

  set arrays 0
  foreach crossing $crossings {
    lassign $crossing left bottom right top
    set bottom [expr {max($bottom, $cut_floor)}]
    set top [expr {min($top, $y_max)}]
    if {$right <= $x_min || $left >= $x_max || $top <= $bottom} {
      continue
    }
    set columns [expr {($right - $left - 2 * $enclosure + $cut_pitch - $cut_size) / $cut_pitch}]
    set rows [expr {($top - $bottom - 2 * $enclosure + $cut_pitch - $cut_size) / $cut_pitch}]
    if {$columns < 1 || $rows < 1} {
      continue
    }
    set via_name south_topvia2_${columns}x${rows}
    set via [$block findVia $via_name]
    if {$via eq "NULL"} {
      set via [odb::dbVia_create $block $via_name]
      set params [odb::dbViaParams]
      $params setBottomLayer $bottom_layer
      $params setCutLayer $cut_layer
      $params setTopLayer $top_layer
      $params setXCutSize $cut_size
      $params setYCutSize $cut_size
      $params setXCutSpacing [expr {$cut_pitch - $cut_size}]
      $params setYCutSpacing [expr {$cut_pitch - $cut_size}]
      foreach side {XBottom YBottom XTop YTop} {
        $params set${side}Enclosure $enclosure
      }
      $params setNumCutRows $rows
      $params setNumCutCols $columns
      $via setViaParams $params
    }
    odb::dbSBox_create $wire $via [expr {($left + $right) / 2}] [expr {($bottom + $top) / 2}] STRIPE
    incr arrays
  }
  puts "south strap $net_name: [format %.2f $width] um, $arrays via arrays"
}
