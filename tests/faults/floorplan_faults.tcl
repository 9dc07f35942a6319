# Faulty copies of a block's databases for the floorplan check

set design $::env(DESIGN)
set fault $::env(FAULT)
set output $::env(OUTPUT)

# A stitched flop, and the scan input of the next flop on its Q net
proc chain_link {block} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_sdfrbpq_1" || [[$inst findITerm SCD] getNet] eq "NULL"} {
      continue
    }
    foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        return [list $inst $iterm]
      }
    }
  }
  error "no flop feeds another flop's scan input"
}

# The instance rebuilt on another master, each pin that both have on its old net
proc swap_master {block inst master_name} {
  set master [[ord::get_db] findMaster $master_name]
  set name [$inst getName]
  lassign [$inst getLocation] x y
  set nets [dict create]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $master $name]
  dict for {pin net} $nets {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL"} {
      $iterm connect $net
    }
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  puts "$name is now a $master_name"
  return $inst
}

# Repeaters of the given master placed in series on the net at a scan input
proc insert_repeaters {block scan_input master_name output_pin count} {
  set master [[ord::get_db] findMaster $master_name]
  lassign [[$scan_input getInst] getLocation] x y
  set net [$scan_input getNet]
  $scan_input disconnect
  set first ""
  for {set i 0} {$i < $count} {incr i} {
    set repeater [odb::dbInst_create $block $master fault_repeater_$i]
    set driven [odb::dbNet_create $block fault_repeater_net_$i]
    [$repeater findITerm A] connect $net
    [$repeater findITerm $output_pin] connect $driven
    $repeater setLocation $x $y
    $repeater setPlacementStatus PLACED
    if {$first eq ""} {
      set first $repeater
    }
    set net $driven
  }
  $scan_input connect $net
  puts "$count $master_name on the shift path into [[$scan_input getInst] getName]"
  return $first
}

switch $fault {
  rotated_macro {
    # An SRAM turned R90, as a floorplan edit might leave it
    read_db build/$design/global.odb
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
      if {[string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
        $inst setPlacementStatus PLACED
        $inst setOrient R90
        $inst setPlacementStatus FIRM
        puts "[$inst getName] turned R90"
        break
      }
    }
  }
  loose_core {
    # The core made 100 um taller with the same cells, as a changed
    # utilization setting would
    read_db build/$design/floorplan.odb
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set taller [odb::Rect]
    $taller init [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMax] + [ord::microns_to_dbu 100]}]
    $block setCoreArea $taller
  }
  wide_channel {
    # The last hardened block moved 20 um east, as a wider channel setting
    # would leave it
    read_db build/$design/global.odb
    set block [ord::get_db_block]
    set last ""
    foreach inst [$block getInsts] {
      if {[string match BLOCK* [[$inst getMaster] getType]] && ![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
        set last $inst
      }
    }
    lassign [$last getLocation] x y
    $last setPlacementStatus PLACED
    $last setLocation [expr {$x + [ord::microns_to_dbu 20]}] $y
    $last setPlacementStatus FIRM
    puts "[$last getName] moved 20 um east"
  }
  broken_chain {
    # One flop's scan input left open
    read_db build/$design/global.odb
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
      set scan_input [$inst findITerm SCD]
      if {$scan_input ne "NULL" && [$scan_input getNet] ne "NULL"} {
        $scan_input disconnect
        puts "[$inst getName]/SCD disconnected"
        break
      }
    }
  }
  other_scan_flop {
    # A chain flop resized to another scan type, still in its chain: must pass
    read_db build/$design/global.odb
    set block [ord::get_db_block]
    swap_master $block [lindex [chain_link $block] 0] sg13g2_sdfrbp_2
  }
  unchained_scan_flop {
    # A chain flop of another scan type, left out of its chain: the next
    # flop takes the shift bit straight from this one's scan input
    read_db build/$design/global.odb
    set block [ord::get_db_block]
    lassign [chain_link $block] flop next
    set shift_net [[$flop findITerm SCD] getNet]
    $next disconnect
    $next connect $shift_net
    set flop [swap_master $block $flop sg13g2_sdfbbp_1]
    [$flop findITerm SCD] disconnect
  }
  buffered_chain {
    # A hold buffer on a shift path: must pass
    read_db build/$design/global.odb
    set block [ord::get_db_block]
    insert_repeaters $block [lindex [chain_link $block] 1] sg13g2_buf_2 X 1
  }
  open_buffer {
    # A buffer on a shift path with its input left open
    read_db build/$design/global.odb
    set block [ord::get_db_block]
    set buffer [insert_repeaters $block [lindex [chain_link $block] 1] sg13g2_buf_2 X 1]
    [$buffer findITerm A] disconnect
  }
  inverter_pair {
    # Two inverters in series on a shift path keep its polarity: must pass
    read_db build/$design/global.odb
    set block [ord::get_db_block]
    insert_repeaters $block [lindex [chain_link $block] 1] sg13g2_inv_1 Y 2
  }
  inverted_chain {
    # One inverter on a shift path
    read_db build/$design/global.odb
    set block [ord::get_db_block]
    insert_repeaters $block [lindex [chain_link $block] 1] sg13g2_inv_1 Y 1
  }
  default {
    error "unknown fault $fault"
  }
}

write_db $output
