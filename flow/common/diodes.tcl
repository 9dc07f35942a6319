# Antenna diodes at macro edges, ahead of global routing

# check_antennas reads an SRAM or a lane from its LEF alone, so it misses
# metal and gates inside them. The GDS counts each layer up to the first
# metal that joins a diode or driver, so a diode is put beside every gate
# that such a net reaches: each SRAM input pin, each gate driven by an
# input port, and at the top each lane input and each gate a lane drives.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set antenna_diodes 0

proc add_diode {net x y} {
  set diode [odb::dbInst_create [ord::get_db_block] $::diode_master "antenna_diode_[incr ::antenna_diodes]"]
  [$diode findITerm A] connect $net
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  return $diode
}

proc signal_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    return NULL
  }
  return $net
}

proc add_sink_diodes {net driver} {
  foreach sink [$net getITerms] {
    set cell [$sink getInst]
    if {$cell ne $driver && [$sink isInputSignal] && ![is_macro $cell]} {
      set box [$cell getBBox]
      add_diode $net [$box xMin] [$box yMin]
    }
  }
}

proc microns_of {dbu} {
  return [ord::dbu_to_microns $dbu]
}

# SRAM input pins
# Their diodes go in the first rows of the halo under the pins, which is
# cleared for them and then closed again behind them, so that later
# legalisation keeps other cells out of the pin channel. A band of 2.4 um
# at the pin edge stays blocked: a cell's NWell reaches 0.39 um past its
# row, and the macro's NWell needs 1.8 um of PWell to it (NW.b1 in the
# lane's sign-off run).
set block [ord::get_db_block]
set halo [ord::microns_to_dbu $sram_halo]
set halo_corner [ord::microns_to_dbu 2.4]
set sram_diodes {}
foreach sram [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$sram getMaster] getName]]} {
    continue
  }
  set box [$sram getBBox]
  set south [expr {[$sram getOrient] eq "R0"}]
  set edge [expr {$south ? [$box yMin] : [$box yMax]}]
  set wanted [list [expr {[$box xMin] - $halo_corner}] [expr {$south ? $edge - $halo : $edge}] \
    [expr {[$box xMax] + $halo_corner}] [expr {$south ? $edge : $edge + $halo}]]
  set cleared 0
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {[list [$area xMin] [$area yMin] [$area xMax] [$area yMax]] eq $wanted} {
      odb::dbBlockage_destroy $blockage
      set cleared 1
      break
    }
  }
  if {!$cleared} {
    error "[$sram getName]: no halo blockage at its pin edge"
  }
  set band [ord::microns_to_dbu 2.4]
  odb::dbBlockage_create $block [lindex $wanted 0] [expr {$south ? $edge - $band : $edge}] \
    [lindex $wanted 2] [expr {$south ? $edge : $edge + $band}]
  set diodes {}
  set row_height [$diode_master getHeight]
  foreach iterm [$sram getITerms] {
    set net [signal_net $iterm]
    if {$net eq "NULL" || ![$iterm isInputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set y [expr {$south ? $edge - $row_height : $edge}]
    lappend diodes [list [add_diode $net [expr {$x - [$diode_master getWidth] / 2}] $y] $x]
  }
  lappend sram_diodes [list $sram $south $edge $wanted $diodes]
}
detailed_placement

foreach entry $sram_diodes {
  lassign $entry sram south edge wanted diodes
  lassign $wanted left low right high
  set farthest 0
  foreach pair $diodes {
    lassign $pair diode x
    set area [$diode getBBox]
    set reach [expr {$south ? $edge - [$area yMin] : [$area yMax] - $edge}]
    set farthest [expr {max($farthest, $reach, abs(([$area xMin] + [$area xMax]) / 2 - $x))}]
    if {$south} {
      set high [expr {min($high, [$area yMin])}]
    } else {
      set low [expr {max($low, [$area yMax])}]
    }
  }
  puts [format "%s: %d pin diodes, farthest %.2f um from its pin" [$sram getName] [llength $diodes] [microns_of $farthest]]
  if {$farthest > $halo} {
    error "[$sram getName]: a pin diode was placed outside the halo"
  }
  if {$high > $low} {
    odb::dbBlockage_create $block $left $low $right $high
  }
}

# gates driven by input ports
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] eq "INPUT" && [$bterm getSigType] ni {POWER GROUND}} {
    add_sink_diodes [$bterm getNet] NULL
  }
}

# lane edges at the top
foreach lane [$block getInsts] {
  if {[[$lane getMaster] getName] ne "fte_lane"} {
    continue
  }
  foreach iterm [$lane getITerms] {
    set net [signal_net $iterm]
    if {$net eq "NULL"} {
      continue
    }
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      add_diode $net $x [expr {$y + [ord::microns_to_dbu 2.0]}]
    } else {
      add_sink_diodes $net $lane
    }
  }
}

puts "antenna diodes: $antenna_diodes"
detailed_placement
check_placement -verbose
global_connect
