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

# SRAM input pins
# Their diodes go in the first free rows past the halo, at each pin's x,
# so that the halo stays clear for the pins' routes.
set block [ord::get_db_block]
set halo [ord::microns_to_dbu $sram_halo]
foreach sram [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$sram getMaster] getName]]} {
    continue
  }
  set box [$sram getBBox]
  set south [expr {[$sram getOrient] eq "R0"}]
  set edge [expr {$south ? [$box yMin] : [$box yMax]}]
  set row_height [$diode_master getHeight]
  foreach iterm [$sram getITerms] {
    set net [signal_net $iterm]
    if {$net eq "NULL" || ![$iterm isInputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set y [expr {$south ? $edge - $halo - $row_height : $edge + $halo}]
    add_diode $net [expr {$x - [$diode_master getWidth] / 2}] $y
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
