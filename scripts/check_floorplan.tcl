# Floorplan and scan targets held against a placed block and its flow settings

# Both outlines are derived from the frozen netlists, so utilization must
# stay within half a point of its target.
set utilization_tolerance 0.5
set halo_minimum 20.0
set chain_spread_limit 5.0

set targets {
  fte_lane {utilization 52.0 chains 3 signal_layer Metal5 supply_layer TopMetal1 lane_orient {} supply_pins {}}
  fte_top {utilization 54.0 chains 4 signal_layer TopMetal2 supply_layer TopMetal2 lane_orient R0 supply_pins {north 5 south 5}}
}

# Port patterns and their edges, first match wins. "middle" is the central
# tenth of the edge.
set pin_rules(fte_lane) {
  * {north east_half}
}
set pin_rules(fte_top) {
  clk {north middle}
  rst_n {north middle}
  spec_* {west}
  res_* {east}
  ring_* {north}
  tck {north}
  trst_n {north}
  tms {north}
  tdi {north}
  tdo* {north}
  scan_* {north}
}

set failures 0

proc report {name figure pass} {
  set figure [string map {\\ ""} $figure]
  puts [format "%-14s %-68s %s" $name $figure [expr {$pass ? "PASS" : "FAIL"}]]
  if {!$pass} {
    incr ::failures
  }
}

# A check that cannot run fails.
proc check {name body} {
  if {[catch {uplevel 1 $body} message]} {
    report $name "cannot run: $message" 0
  }
}

proc open_block {file} {
  if {![file readable $file]} {
    error "no database $file"
  }
  set database [odb::dbDatabase_create]
  odb::read_db $database $file
  set chip [$database getChip]
  if {$chip eq "NULL"} {
    error "$file holds no design"
  }
  return [$chip getBlock]
}

proc microns {block value} {
  return [expr {double($value) / [$block getDbUnitsPerMicron]}]
}

proc box_area {block box} {
  return [expr {[microns $block [$box dx]] * [microns $block [$box dy]]}]
}

proc is_macro {inst} {
  return [string match BLOCK* [[$inst getMaster] getType]]
}

proc setting {name} {
  if {![settings eval [list info exists $name]]} {
    error "$::settings_file sets no $name"
  }
  return [settings eval [list set $name]]
}

proc layer_level {block name} {
  set layer [[[$block getDataBase] getTech] findLayer $name]
  if {$layer eq "NULL"} {
    error "no layer $name"
  }
  return [$layer getRoutingLevel]
}

# inputs, from the flow's results unless FLOORPLAN_DB, PLACED_DB or SETTINGS
# point elsewhere
if {![info exists ::env(DESIGN)]} {
  report inputs "DESIGN is not set" 0
  exit 1
}
set design $::env(DESIGN)
if {![dict exists $targets $design]} {
  report inputs "no targets for $design" 0
  exit 1
}
set target [dict get $targets $design]
set results build/$design
set floorplan_file [expr {[info exists ::env(FLOORPLAN_DB)] ? $::env(FLOORPLAN_DB) : "$results/floorplan.odb"}]
set placed_file [expr {[info exists ::env(PLACED_DB)] ? $::env(PLACED_DB) : "$results/global.odb"}]
set settings_file [expr {[info exists ::env(SETTINGS)] ? $::env(SETTINGS) : "flow/$design/setup.tcl"}]
puts "check_floorplan: $design, $floorplan_file, $placed_file, $settings_file"

set floorplan ""
set placed ""
interp create settings
check inputs {
  if {![file readable $settings_file]} {
    error "no settings file $settings_file"
  }
  settings eval [list source $settings_file]
  set floorplan [open_block $floorplan_file]
  set placed [open_block $placed_file]
  report inputs "floorplan, placed database and settings read" 1
}
if {$floorplan eq "" || $placed eq ""} {
  exit 1
}

set hard_blocks {}
check hard_blocks {
  set hard_blocks [setting hard_blocks]
}

# utilization at floorplan: cells and SRAMs over the core less the lane outlines
check utilization {
  set core_area [box_area $floorplan [$floorplan getCoreArea]]
  set used 0.0
  set lanes 0.0
  foreach inst [$floorplan getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns $floorplan [$master getWidth]] * [microns $floorplan [$master getHeight]]}]
    if {[$master getName] in $hard_blocks} {
      set lanes [expr {$lanes + $area}]
    } elseif {![$master isFiller]} {
      set used [expr {$used + $area}]
    }
  }
  set utilization [expr {100.0 * $used / ($core_area - $lanes)}]
  set goal [dict get $target utilization]
  report utilization [format "%.1f%% of %.0f um2 (target %.0f%% within %.1f points)" \
    $utilization [expr {$core_area - $lanes}] $goal $utilization_tolerance] \
    [expr {abs($utilization - $goal) <= $utilization_tolerance}]
}

# channels between hardened blocks that stand side by side
set channel_limit 40.0
set lane_boxes {}
foreach inst [$placed getInsts] {
  if {[is_macro $inst] && [[$inst getMaster] getName] in $hard_blocks} {
    set box [$inst getBBox]
    lappend lane_boxes [list [$box xMin] [$box xMax]]
  }
}
if {[llength $lane_boxes] > 1} {
  check channel {
    set lane_boxes [lsort -integer -index 0 $lane_boxes]
    set widest 0.0
    foreach left [lrange $lane_boxes 0 end-1] right [lrange $lane_boxes 1 end] {
      set gap [expr {double([lindex $right 0] - [lindex $left 1]) / [$placed getDbUnitsPerMicron]}]
      set widest [expr {max($widest, $gap)}]
    }
    report channel [format "widest channel %.2f um between %d blocks (at most %.0f)" $widest [llength $lane_boxes] $channel_limit] \
      [expr {$widest <= $channel_limit}]
  }
}

# macros: orientation and keep-out on the pin side of every SRAM
check halo_setting {
  set halo [setting sram_halo]
  report halo_setting [format "sram_halo %.1f um (at least %.0f)" $halo $halo_minimum] [expr {$halo >= $halo_minimum}]
}

set blockages {}
foreach blockage [$placed getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# Outlines of the standard cells, fill included, for the keep-out count
set cell_boxes {}
foreach inst [$placed getInsts] {
  if {![is_macro $inst]} {
    set box [$inst getBBox]
    lappend cell_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getName]]
  }
}

# Standard cells overlapping a box of x0 y0 x1 y1
proc cells_in {x0 y0 x1 y1} {
  set names {}
  foreach cell $::cell_boxes {
    lassign $cell cx0 cy0 cx1 cy1 name
    if {$cx0 < $x1 && $cx1 > $x0 && $cy0 < $y1 && $cy1 > $y0} {
      lappend names $name
    }
  }
  return $names
}

foreach inst [$placed getInsts] {
  if {![is_macro $inst]} {
    continue
  }
  set name [$inst getName]
  set orient [$inst getOrient]
  if {[[$inst getMaster] getName] in $hard_blocks} {
    set allowed [dict get $target lane_orient]
  } else {
    set allowed {R0 MX}
  }
  report orientation "$name $orient (allowed: [join $allowed {, }])" [expr {$orient in $allowed}]
  if {[[$inst getMaster] getName] in $hard_blocks} {
    continue
  }

  check keep_out {
    set box [$inst getBBox]
    set pins_x 0.0
    set pins_y 0.0
    set pins 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {SIGNAL CLOCK}} {
        continue
      }
      set pin_box [$iterm getBBox]
      set pins_x [expr {$pins_x + ([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
      set pins_y [expr {$pins_y + ([$pin_box yMin] + [$pin_box yMax]) / 2.0}]
      incr pins
    }
    if {$pins == 0} {
      error "$name has no signal pins"
    }
    set pins_x [expr {$pins_x / $pins}]
    set pins_y [expr {$pins_y / $pins}]
    set distances [dict create \
      south [expr {$pins_y - [$box yMin]}] north [expr {[$box yMax] - $pins_y}] \
      west [expr {$pins_x - [$box xMin]}] east [expr {[$box xMax] - $pins_x}]]
    set side [lindex [lsort -real -stride 2 -index 1 $distances] 0]

    # Depth of the halo or of a blockage that spans the whole pin edge
    set depth 0
    set halo [$inst getHalo]
    if {$halo ne "NULL"} {
      switch $side {
        south {set depth [$halo yMin]}
        north {set depth [$halo yMax]}
        west {set depth [$halo xMin]}
        east {set depth [$halo xMax]}
      }
    }
    foreach blockage $blockages {
      lassign $blockage x0 y0 x1 y1
      switch $side {
        south {set spans [expr {$y1 == [$box yMin] && $x0 <= [$box xMin] && $x1 >= [$box xMax]}]; set extent [expr {$y1 - $y0}]}
        north {set spans [expr {$y0 == [$box yMax] && $x0 <= [$box xMin] && $x1 >= [$box xMax]}]; set extent [expr {$y1 - $y0}]}
        west {set spans [expr {$x1 == [$box xMin] && $y0 <= [$box yMin] && $y1 >= [$box yMax]}]; set extent [expr {$x1 - $x0}]}
        east {set spans [expr {$x0 == [$box xMax] && $y0 <= [$box yMin] && $y1 >= [$box yMax]}]; set extent [expr {$x1 - $x0}]}
      }
      if {$spans && $extent > $depth} {
        set depth $extent
      }
    }
    set depth [microns $placed $depth]
    report keep_out [format "%s %.1f um on the %s (pin) side" $name $depth $side] [expr {$depth >= $halo_minimum}]
  }

  # The keep-out itself must be free of cells: the plan's halo reaches
  # halo_minimum from the pin edge and 2.4 um past the macro's sides. Only a
  # legal placement is judged (PLACED_LEGAL set), since global placement
  # lets cells overlap.
  if {[info exists ::env(PLACED_LEGAL)]} {
    check keep_out_cells {
      set keep [expr {round($halo_minimum * [$placed getDbUnitsPerMicron])}]
      set reach [expr {round(2.4 * [$placed getDbUnitsPerMicron])}]
      set x0 [expr {[$box xMin] - $reach}]
      set x1 [expr {[$box xMax] + $reach}]
      set y0 [expr {[$box yMin] - $reach}]
      set y1 [expr {[$box yMax] + $reach}]
      switch $side {
        south {set region [list $x0 [expr {[$box yMin] - $keep}] $x1 [$box yMin]]}
        north {set region [list $x0 [$box yMax] $x1 [expr {[$box yMax] + $keep}]]}
        west {set region [list [expr {[$box xMin] - $keep}] $y0 [$box xMin] $y1]}
        east {set region [list [$box xMax] $y0 [expr {[$box xMax] + $keep}] $y1]}
      }
      set inside [cells_in {*}$region]
      set detail [expr {[llength $inside] ? ", e.g. [join [lrange $inside 0 1] { }]" : ""}]
      report keep_out_cells [format "%s %d cells in its keep-out%s" $name [llength $inside] $detail] \
        [expr {![llength $inside]}]
    }
  }
}

# Every hard placement blockage of the floorplan, halos and channels
# included, free of cells in a legal placement
if {[info exists ::env(PLACED_LEGAL)]} {
  check blockage_cells {
    set inside {}
    foreach blockage $blockages {
      lappend inside {*}[cells_in {*}$blockage]
    }
    set detail [expr {[llength $inside] ? ", e.g. [join [lrange $inside 0 1] { }]" : ""}]
    report blockage_cells [format "%d cells in %d placement blockages%s" [llength $inside] [llength $blockages] $detail] \
      [expr {![llength $inside]}]
  }
}

# pin sides
check pin_sides {
  set die [$placed getDieArea]
  set width [expr {[$die xMax] - [$die xMin]}]
  set centre [expr {([$die xMin] + [$die xMax]) / 2.0}]
  set rules $pin_rules($design)
  set counts [dict create]
  set misplaced {}
  foreach bterm [$placed getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    set rule ""
    set matched unmatched
    foreach {pattern where} $rules {
      if {[string match $pattern $name]} {
        set rule $where
        set matched $pattern
        break
      }
    }
    dict incr counts $matched
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set edges {}
    if {[$box yMax] >= [$die yMax]} {lappend edges north}
    if {[$box yMin] <= [$die yMin]} {lappend edges south}
    if {[$box xMin] <= [$die xMin]} {lappend edges west}
    if {[$box xMax] >= [$die xMax]} {lappend edges east}
    set good [expr {$rule ne "" && [lindex $rule 0] in $edges}]
    switch [lindex $rule 1] {
      east_half {set good [expr {$good && $x >= $centre}]}
      middle {set good [expr {$good && abs($x - $centre) <= 0.05 * $width}]}
    }
    if {!$good} {
      lappend misplaced $name
    }
  }
  foreach {pattern where} $rules {
    if {![dict exists $counts $pattern]} {
      error "no port matches $pattern"
    }
  }
  set total [tcl::mathop::+ {*}[dict values $counts]]
  set detail [expr {[llength $misplaced] ? ", misplaced: [join [lrange $misplaced 0 4] { }]" : ""}]
  report pin_sides "[expr {$total - [llength $misplaced]}] of $total signal pins on their edge$detail" [expr {![llength $misplaced]}]
}

# Supply pins: every shape of VDD and VSS touches a listed die edge, with
# the listed count a rail on each edge. The chip's ring reaches them there.
check supply_pins {
  set wanted [dict get $target supply_pins]
  if {$wanted eq ""} {
    report supply_pins "no edge rule for $design" 1
  } else {
    set die [$placed getDieArea]
    set faults {}
    set counts {}
    foreach net {VDD VSS} {
      set bterm [$placed findBTerm $net]
      if {$bterm eq "NULL"} {
        error "no pin $net"
      }
      foreach edge [dict keys $wanted] {
        dict set counts $net $edge 0
      }
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          set edges {}
          if {[$box yMax] >= [$die yMax]} {lappend edges north}
          if {[$box yMin] <= [$die yMin]} {lappend edges south}
          if {[$box xMin] <= [$die xMin]} {lappend edges west}
          if {[$box xMax] >= [$die xMax]} {lappend edges east}
          set edge [lindex $edges 0]
          if {$edge ni [dict keys $wanted]} {
            lappend faults [format "%s at %.2f, %.2f" $net [microns $placed [$box xMin]] [microns $placed [$box yMin]]]
          } else {
            dict set counts $net $edge [expr {[dict get $counts $net $edge] + 1}]
          }
        }
      }
      dict for {edge count} $wanted {
        if {[dict get $counts $net $edge] != $count} {
          lappend faults "$net has [dict get $counts $net $edge] on the $edge edge"
        }
      }
    }
    set summary [join [lmap net {VDD VSS} {format "%s %s" $net [join [dict values [dict get $counts $net]] /]}] ", "]
    set detail [expr {[llength $faults] ? ", off: [join [lrange $faults 0 3] {; }]" : ""}]
    report supply_pins "$summary at [join [dict keys $wanted] /]$detail" [expr {![llength $faults]}]
  }
}

# scan chains, traced from scan_in to scan_out through scan inputs and lockup latches
check chain_setting {
  set count [setting chain_count]
  report chain_setting "chain_count $count (target [dict get $target chains])" [expr {$count == [dict get $target chains]}]
}

# Scan flops are the kit's masters with a scan data and a scan enable pin,
# so that a flop that repair resized or swapped to another scan type still
# counts. Buffers, delay cells and inverters are the ones that repair can
# put on a chain net.
set scan_masters {}
set repeaters [dict create]
check scan_masters {
  foreach library [[$placed getDataBase] getLibs] {
    foreach master [$library getMasters] {
      set name [$master getName]
      if {[$master findMTerm SCD] ne "NULL" && [$master findMTerm SCE] ne "NULL"} {
        lappend scan_masters $name
      } elseif {[regexp {^sg13g2_(buf_|dlygate)} $name] && [$master findMTerm X] ne "NULL"} {
        dict set repeaters $name {X 0}
      } elseif {[regexp {^sg13g2_inv_} $name] && [$master findMTerm Y] ne "NULL"} {
        dict set repeaters $name {Y 1}
      }
    }
  }
  set scan_masters [lsort $scan_masters]
  if {![llength $scan_masters] || ![llength [dict filter $repeaters value {Y 1}]]} {
    error "the kit's LEF gives no scan flop or no inverter"
  }
  report scan_masters "[llength $scan_masters] scan flop types: [join $scan_masters {, }]" 1
}

set lockup_latch sg13g2_dllrq_1

# Scan inputs reached from a net through buffers and inverters, each with
# its polarity, and the polarities at which the scan_out port is reached
proc next_elements {net inverted output} {
  set found {}
  set reached {}
  set visited [dict create]
  set pending [list [list $net $inverted]]
  while {[llength $pending] > 0} {
    set pending [lassign $pending item]
    lassign $item current polarity
    if {[dict exists $visited [$current getId]]} {
      continue
    }
    dict set visited [$current getId] 1
    if {$current eq [$output getNet]} {
      lappend reached $polarity
    }
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {($pin eq "SCD" && $master in $::scan_masters) || ($master eq $::lockup_latch && $pin eq "D")} {
        lappend found [list $inst $polarity]
      } elseif {$pin eq "A" && [dict exists $::repeaters $master]} {
        lassign [dict get $::repeaters $master] output_pin inverts
        set driven [[$inst findITerm $output_pin] getNet]
        if {$driven ne "NULL"} {
          lappend pending [list $driven [expr {$polarity ^ $inverts}]]
        }
      }
    }
  }
  return [list $found $reached]
}

# A chain's flop count and its inverted shift paths, or the place where it breaks.
# A flop passes its shift bit on from Q, or inverted from Q_N.
proc trace_chain {block chain limit} {
  set input [$block findBTerm "scan_in\[$chain\]"]
  set output [$block findBTerm "scan_out\[$chain\]"]
  if {$input eq "NULL" || $output eq "NULL"} {
    return "no port scan_in\[$chain\] or scan_out\[$chain\]"
  }
  set starts [list [list [$input getNet] 0]]
  set where "scan_in\[$chain\]"
  set flops 0
  set inverted {}
  for {set steps 0} {$steps <= $limit} {incr steps} {
    set next {}
    set reached {}
    foreach start $starts {
      lassign $start net polarity
      lassign [next_elements $net $polarity $output] found ports
      lappend next {*}$found
      lappend reached {*}$ports
    }
    if {[llength $reached] && [llength $next] == 0} {
      if {1 in $reached} {
        lappend inverted "$where to scan_out\[$chain\]"
      }
      return [list $flops $inverted]
    }
    if {[llength $next] != 1 || [llength $reached]} {
      return "chain $chain breaks after $flops flops, at $where"
    }
    lassign [lindex $next 0] element polarity
    set name [string map {\\ ""} [$element getName]]
    if {$polarity} {
      lappend inverted "$where to $name"
    }
    if {[[$element getMaster] getName] ne $::lockup_latch} {
      incr flops
    }
    set starts {}
    foreach {pin inverts} {Q 0 Q_N 1} {
      set iterm [$element findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        lappend starts [list [$iterm getNet] $inverts]
      }
    }
    set where $name
  }
  return "chain $chain loops"
}

check chains {
  set instances [$placed getInsts]
  set scan_flops 0
  foreach inst $instances {
    if {[[$inst getMaster] getName] in $scan_masters} {
      incr scan_flops
    }
  }
  set lengths {}
  set breaks {}
  set inversions {}
  for {set chain 0} {$chain < [dict get $target chains]} {incr chain} {
    set traced [trace_chain $placed $chain [llength $instances]]
    if {[llength $traced] == 2 && [string is integer -strict [lindex $traced 0]]} {
      lappend lengths [lindex $traced 0]
      lappend inversions {*}[lindex $traced 1]
    } else {
      lappend breaks $traced
    }
  }
  if {[llength $breaks]} {
    report chain_count [join $breaks {; }] 0
  } else {
    set longest [tcl::mathfunc::max {*}$lengths]
    set shortest [tcl::mathfunc::min {*}$lengths]
    set spread [expr {$longest ? 100.0 * ($longest - $shortest) / $longest : 100.0}]
    report chain_count "[llength $lengths] chains of [join $lengths {, }] flops" [expr {$shortest > 0}]
    report chain_balance [format "shortest %.1f%% below the longest (at most %.0f%%)" $spread $chain_spread_limit] \
      [expr {$spread <= $chain_spread_limit}]

    # An odd number of inversions between two elements would make the
    # shift simulation's chain map wrong.
    if {[llength $inversions]} {
      report chain_polarity "inverted shift paths ([llength $inversions]): [join [lrange $inversions 0 2] {; }]" 0
    } else {
      report chain_polarity "no shift path inverted" 1
    }

    # Every scan flop of this level sits in one of the chains.
    set stitched [tcl::mathop::+ {*}$lengths]
    report chain_cover "$stitched of $scan_flops scan flops in chains" [expr {$stitched == $scan_flops}]
  }
}

# routing layers: the flow's signal range, the port pins and the supply grid
check signal_layers {
  set range [setting signal_layers]
  set top_layer [lindex [split $range -] end]
  set limit [dict get $target signal_layer]
  report signal_layers "signal_layers $range (top at most $limit)" \
    [expr {[layer_level $placed $top_layer] <= [layer_level $placed $limit]}]
}

check pin_layers {
  set limit [dict get $target signal_layer]
  set highest ""
  set highest_level 0
  foreach bterm [$placed getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        if {[$layer getRoutingLevel] > $highest_level} {
          set highest_level [$layer getRoutingLevel]
          set highest [$layer getName]
        }
      }
    }
  }
  if {$highest eq ""} {
    error "no signal pin has a shape"
  }
  report pin_layers "signal pins up to $highest (at most $limit)" [expr {$highest_level <= [layer_level $placed $limit]}]
}

check supply_layers {
  set limit [dict get $target supply_layer]
  set highest ""
  set highest_level 0
  foreach net [$placed getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        set layer [$wire getTechLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > $highest_level} {
          set highest_level [$layer getRoutingLevel]
          set highest [$layer getName]
        }
      }
    }
  }
  if {$highest eq ""} {
    error "no supply grid"
  }
  report supply_layers "supply grid up to $highest (at most $limit)" [expr {$highest_level <= [layer_level $placed $limit]}]
}

if {$failures} {
  puts "check_floorplan: $failures checks failed"
  exit 1
}
puts "check_floorplan: every check passed"
exit 0
