# Checks that stop a stage

# Every endpoint constrained, every clock and port delay in place
proc check_constraints {} {
  sta::redirect_string_begin
  check_setup -verbose
  set problems [string trim [sta::redirect_string_end]]
  if {$problems ne ""} {
    puts $problems
    error "check_setup is not clean"
  }
}

proc is_macro {inst} {
  return [string match BLOCK* [[$inst getMaster] getType]]
}

# Macros and hardened blocks: placed, fixed, R0 or MX, inside the core, on
# the manufacturing grid and clear of each other
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set macros {}
  set faults {}
  foreach inst [$block getInsts] {
    if {![is_macro $inst]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is not fixed in place"
    }
    if {[$inst getOrient] ni {R0 MX}} {
      lappend faults "$name is [$inst getOrient], not R0 or MX"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name leaves the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid != 0 || $y % $grid != 0} {
      lappend faults "$name is off the manufacturing grid"
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
          && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend faults "$name overlaps [$other getName]"
      }
    }
    lappend macros $inst
  }
  if {$faults ne ""} {
    puts [join $faults \n]
    error "illegal macro placement"
  }
  puts "check_macros: [llength $macros] macros legal"
}

# Every supply pin on VDD or VSS; with placement done, the grid reaches them all
proc check_supply {{placed 0}} {
  set block [ord::get_db_block]
  set faults {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [$iterm getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
      if {$net eq "NULL" || [$net getName] ne $expected} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is not on $expected"
      }
    }
  }
  if {$faults ne ""} {
    puts [join [lrange $faults 0 19] \n]
    error "[llength $faults] supply pins unconnected"
  }
  if {$placed} {
    foreach net {VDD VSS} {
      check_power_grid -net $net
    }
  }
  puts "check_supply: every supply pin connected"
}

# Cells and macros over the core; a top counts its core less the lane outlines
proc report_utilization {file} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
  set cell_area 0.0
  set macro_area 0.0
  set block_area 0.0
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[is_macro $inst] && [lsearch -exact $::hard_blocks [$master getName]] >= 0} {
      set block_area [expr {$block_area + $area}]
    } elseif {[is_macro $inst]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {![$master isFiller]} {
      set cell_area [expr {$cell_area + $area}]
      incr cells
    }
  }
  set available [expr {$core_area - $block_area}]
  set lines [list \
    [format "core %.2f x %.2f um, %.0f um2" [ord::dbu_to_microns [$core dx]] [ord::dbu_to_microns [$core dy]] $core_area] \
    [format "hardened blocks %.0f um2" $block_area] \
    [format "available %.0f um2" $available] \
    [format "cells %d, %.0f um2" $cells $cell_area] \
    [format "macros %.0f um2" $macro_area] \
    [format "utilization %.1f%%" [expr {100.0 * ($cell_area + $macro_area) / $available}]]]
  set channel [open $file w]
  puts $channel [join $lines \n]
  close $channel
  puts [join $lines \n]
}
