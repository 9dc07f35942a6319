# ECO on the routed database: setup and hold repair on extracted
# parasitics, then only the touched nets routed again

set eco_rounds 1
set eco_setup_margin 0.02
set eco_hold_margin 0.02
set eco_design_dont_use {sg13g2_buf_1 sg13g2_buf_2 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}

# Sign-off reads about 11% more wire capacitance than the flow's
# extraction, and the SRAMs' output limit of 64 fF binds at typical, a
# corner that the ECO does not load. Pins over their slew or capacitance
# limit on parasitics scaled by this factor are mended as well.
set eco_limit_scale 1.2

# Each cell's master and location, and the net on each of its pins
proc placement_snapshot {} {
  set snapshot [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set snapshot [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $snapshot
}

proc pin_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  return $nets
}

proc connection_snapshot {} {
  set snapshot [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set snapshot [$inst getName] [pin_nets $inst]
  }
  return $snapshot
}

# A buffer at the far end of a long wire from a weaker driver goes next to
# that driver, so that the stronger cell drives the wire. In the top's
# build of commit cd0056b a nand3_1 drove 180 um into the buffer that fed a
# unit operand register, 0.87 ns in that one stage; repair read the path
# as mended after one resize and eleven pin swaps, and the extraction after
# routing read it at -0.20 ns again. Only buffers on setup-violating paths,
# the one load of their driver's net, are moved.
set eco_far_buffer_um 100

# Stages of setup-violating paths whose driver has one load, far away:
# pairs of driver and load cells
proc far_stages {} {
  set limit [ord::microns_to_dbu $::eco_far_buffer_um]
  set found {}
  foreach path_end [find_timing_paths -path_delay max -slack_max 0.0 -group_path_count 1000 -endpoint_path_count 1] {
    set pins [lreverse [[$path_end path] pins]]
    for {set i 0} {$i + 1 < [llength $pins]} {incr i} {
      set driver [lindex $pins $i]
      set load [lindex $pins [expr {$i + 1}]]
      if {[$driver is_top_level_port] || [$load is_top_level_port] || [sta::is_clock $driver]
          || [get_property $driver direction] ne "output"} {
        continue
      }
      set driver_inst [sta::sta_to_db_inst [$driver instance]]
      set load_inst [sta::sta_to_db_inst [$load instance]]
      if {[[$driver_inst getMaster] isBlock]} {
        continue
      }
      set net [[$driver_inst findITerm [get_property $driver lib_pin_name]] getNet]
      if {[$net getITermCount] != 2 || [$net getBTermCount] != 0} {
        continue
      }
      lassign [$driver_inst getLocation] driver_x driver_y
      lassign [$load_inst getLocation] load_x load_y
      if {abs($driver_x - $load_x) + abs($driver_y - $load_y) > $limit} {
        lappend found [list $driver_inst $load_inst $net]
      }
    }
  }
  return $found
}

proc drive_strength {inst} {
  if {![regexp {_([0-9]+)$} [[$inst getMaster] getName] -> drive]} {
    return 0
  }
  return $drive
}

proc far_buffers {} {
  set found [dict create]
  foreach stage [far_stages] {
    lassign $stage driver buffer net
    if {[regexp {^sg13g2_buf_([0-9]+)$} [[$buffer getMaster] getName] -> buffer_drive]
        && [drive_strength $driver] > 0 && [drive_strength $driver] < $buffer_drive} {
      dict set found [$buffer getName] [list $buffer $driver]
    }
  }
  return $found
}

# A weak gate whose one load stands far away on a setup-violating path
# gets a buffer next to it. In the top's build of commit 6bc7e42 a nor2b_2,
# the strongest of its kind, drove 500 um to a multiplier product register,
# 0.82 ns in that one stage. The load may be a buffer that was not moved
# because it is no stronger than the gate: in the top's build of commit
# 6f4f8ab an xor2_1 drove 320 um into the buf_1 before a product register,
# 1.06 ns in that stage. Buffers that were moved stand next to their
# drivers by now and are not far.
set eco_weak_drive 2

proc far_loads {} {
  set found [dict create]
  foreach stage [far_stages] {
    lassign $stage driver load net
    if {[drive_strength $driver] > 0 && [drive_strength $driver] <= $::eco_weak_drive} {
      dict set found [$net getName] $driver
    }
  }
  return $found
}

# insert_buffer appends a number of its own to each name, so that the
# names of an earlier round stay apart.
proc buffer_far_loads {nets} {
  set count 0
  dict for {name driver} $nets {
    lassign [$driver getLocation] x y
    set x [ord::dbu_to_microns [expr {$x + [[$driver getMaster] getWidth]}]]
    puts "eco: net $name of [[$driver getMaster] getName] [$driver getName] buffered at its driver"
    insert_buffer -net $name -buffer_cell sg13g2_buf_8 -buffer_name eco_wire_buffer_$count \
      -net_name eco_wire_net_$count -location [list $x [ord::dbu_to_microns $y]]
    incr count
  }
}

proc move_far_buffers {buffers} {
  dict for {name pair} $buffers {
    lassign $pair buffer driver
    lassign [$driver getLocation] x y
    set width [[$driver getMaster] getWidth]
    puts "eco: [[$buffer getMaster] getName] $name moved next to its driver [$driver getName]"
    $buffer setOrient [$driver getOrient]
    $buffer setLocation [expr {$x + $width}] $y
  }
}

proc violating_endpoints {} {
  set count 0
  foreach delay {max min} {
    incr count [llength [find_timing_paths -path_delay $delay -slack_max 0.0 -group_path_count 10000 -endpoint_path_count 1]]
  }
  return $count
}

# Pins over a slew or capacitance limit, as report_check_types lists them
proc limit_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set report [sta::redirect_string_end]
  set pins {}
  foreach line [split $report \n] {
    if {[regexp {^(\S+)\s+-?[0-9.]+\s+-?[0-9.]+\s+-?[0-9.]+ \(VIOLATED\)$} $line -> name]} {
      lappend pins $name
    } elseif {[regexp {VIOLATED} $line]} {
      error "eco: unparsed limit line '$line'"
    }
  }
  return [lsort -unique $pins]
}

# The driver of each pin's net that has a stronger drive of its own
# function, or the net itself where the driver is a macro or has no
# stronger drive (a nor4_2 across 500 um of the lane was 5% over)
proc limit_repairs {pins} {
  set block [ord::get_db_block]
  set drivers [dict create]
  set nets [dict create]
  foreach name $pins {
    # The database keeps brackets escaped in instance names alone.
    set separator [string last / $name]
    set inst_name [string map {\[ \\\[ \] \\\]} [string range $name 0 [expr {$separator - 1}]]]
    set inst [$block findInst $inst_name]
    set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $name [expr {$separator + 1}] end]]}]
    if {$iterm eq "NULL"} {
      puts "eco: pin $name not found, left alone"
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      dict set nets [$net getName] $driver
    } elseif {[set stronger [stronger_master [$master getName]]] ne ""} {
      dict set drivers [$inst getName] $stronger
    } else {
      dict set nets [$net getName] $driver
    }
  }
  return [list $drivers $nets]
}

proc stronger_master {name} {
  if {![regexp {^(sg13g2_.+)_([0-9]+)$} $name -> base drive]} {
    return ""
  }
  set best ""
  set best_drive 0
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      set candidate [$master getName]
      if {![regexp "^${base}_(\[0-9\]+)\$" $candidate -> size] || $size <= $drive} {
        continue
      }
      if {$candidate in $::eco_design_dont_use || $candidate in $::repair_dont_use} {
        continue
      }
      if {$best eq "" || $size < $best_drive} {
        set best $candidate
        set best_drive $size
      }
    }
  }
  return $best
}

# The late arrival of clk at a pin at the slow corner, in seconds
proc late_clock_arrival {pin} {
  sta::worst_slack_cmd max
  set vertex [lindex [[get_pins $pin] vertices] 0]
  set latest ""
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> clock] || $clock ne "clk"} continue
    if {$latest eq "" || [$path arrival] > $latest} {
      set latest [$path arrival]
    }
  }
  $paths finish
  return $latest
}

# The tree balances the lanes on placement estimates, and routed they can
# come apart: in the top's build of commit 8fa5c04 the lanes' clk pins were
# reached at 1.050, 1.058, 1.083 and 1.119 ns at slow, and flat core skew
# came to 0.615 ns against 0.6. A lane's clock tap is sized down, one drive
# at a time, while its pin stays no later than the latest lane pin; from
# buf_16 to buf_8 adds about 40 ps. Returns tap and master pairs.
proc lane_clock_taps {} {
  set taps {}
  foreach lane [get_cells -quiet -filter "ref_name == fte_lane" *] {
    set pin [get_full_name $lane]/clk
    set driver [lindex [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction == output"] 0]
    if {$driver eq ""} continue
    dict set taps [get_full_name [get_cells -of_objects $driver]] $pin
  }
  if {[dict size $taps] < 2} {
    return {}
  }
  set target [tcl::mathfunc::max {*}[lmap pin [dict values $taps] {late_clock_arrival $pin}]]
  set sizes {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4}
  set chosen {}
  dict for {tap pin} $taps {
    set original [get_property [get_cells $tap] ref_name]
    set master $original
    foreach size [lrange $sizes [expr {[lsearch $sizes $original] + 1}] end] {
      replace_cell $tap $size
      if {[late_clock_arrival $pin] > $target} break
      set master $size
    }
    replace_cell $tap $original
    if {$master ne $original} {
      dict set chosen $tap $master
      puts [format "eco: lane clock tap %s %s -> %s (clk pin %.3f ns, latest lane pin %.3f ns)" $tap $original $master \
        [expr {[late_clock_arrival $pin] * 1e9}] [expr {$target * 1e9}]]
    }
  }
  return $chosen
}

# Drivers and nets to mend, read on scaled parasitics before any edit
# so that the true ones can be read again over the same netlist
foreach corner $corners {
  exec python3 $::env(FLOW_DIR)/common/scale_spef.py $results/droute_extracted_$corner.spef \
    $results/eco_limits_$corner.spef $eco_limit_scale
}
read_level_parasitics eco_limits
lassign [limit_repairs [limit_violators]] eco_drivers eco_buffer_nets
read_level_parasitics droute_extracted
puts "eco: [dict size $eco_drivers] drivers to size up and [dict size $eco_buffer_nets] nets to buffer"
set eco_lane_taps [lane_clock_taps]

set eco_round 0
while {$eco_round < $eco_rounds && ([set eco_violations [violating_endpoints]] > 0 || [dict size $eco_drivers] > 0
                                    || [dict size $eco_buffer_nets] > 0 || [dict size $eco_lane_taps] > 0)} {
  incr eco_round
  puts "eco round $eco_round: $eco_violations violating endpoints"
  set before [placement_snapshot]
  set connections [connection_snapshot]
  # Buffer removal is skipped: on extracted parasitics it crashed the
  # resizer (signal 11 in its slew estimate).
  remove_fillers
  global_route -start_incremental
  # Nets that the ECO adds have no parasitics here (EST-0027), so repair
  # takes them as short, and its small buffers then drove long routed
  # wires into SRAM pins and across the top. Nothing smaller than buf_4 is
  # used. With buf_1 and buf_2 barred, repair took the delay cells as its
  # smallest buffers and put 2 ns on data paths, so those are barred too
  # until hold repair.
  set_dont_use $eco_design_dont_use
  move_far_buffers [far_buffers]
  buffer_far_loads [far_loads]
  dict for {name master} [dict merge $eco_drivers $eco_lane_taps] {
    replace_cell $name $master
  }
  set buffer_count 0
  dict for {name driver} $eco_buffer_nets {
    lassign [$driver getAvgXY] found x y
    insert_buffer -net $name -buffer_cell sg13g2_buf_4 -buffer_name eco_limit_buffer_$buffer_count \
      -net_name eco_limit_net_$buffer_count -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    incr buffer_count
  }
  set eco_drivers {}
  set eco_buffer_nets {}
  set eco_lane_taps {}
  repair_design
  unset_dont_use {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
  repair_timing -hold -hold_margin $eco_hold_margin -setup_margin 0.0
  set_dont_use $eco_design_dont_use
  # Setup repair reads a net that it changes from placement estimates once
  # a source of estimates is set; with none it read such nets on wire load
  # models, with no wire (EST-0027): in the top's build of commit 6bc7e42
  # it read its first round as mended to -0.202 ns, and the extraction
  # after it read -0.838. The source is set only here, after hold repair:
  # a hold buffer on a net of several loads had the rest of that net
  # estimated at 2.7 times its extracted capacitance, so that repair read a
  # sibling's miss of 2 ps as mended (the lane, at fast). Without a wire
  # the hold repair errs the safe way. estimate_parasitics would set the
  # source too, but it replaces every net's extracted parasitics.
  if {[llength [find_timing_paths -path_delay max -slack_max 0.0 -group_path_count 1]] > 0} {
    est::set_parasitics_src placement
    # Without pin swaps: routed again, the swaps that repair had read as
    # gains came out as losses. On the top of 6bc7e42 a first round that
    # also clocked 29 registers later swapped 30 pins, two of them on the
    # peak search divider's loop (an and3_1 from input A to C, an o21ai_1
    # from A1 to A2), and the loop's low bit remainder[6] went from +0.017
    # to -0.074 ns; the same round without swaps ended at +0.006 ns.
    repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -skip_buffering -skip_buffer_removal \
      -skip_pin_swap
  }

  # Only new and resized cells move in legalisation: a neighbour that moved
  # had its nets routed again, and a lane net of 707 um came back 2% over
  # its slew limit that way.
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
        && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  puts "eco round $eco_round: [llength $held] cells held in place"

  # Wires of every net on a new, resized or moved cell go, and of every net
  # that moved onto another cell's pin, and the router lays them again.
  # Pin swaps had been left on their old wires: repair swapped pins on 62
  # and then 39 cells in the two rounds of the top's build of commit
  # 6bc7e42.
  set touched [dict create]
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} {
      # A cell that kept its master and place: only the nets that a pin
      # swap or a new buffer moved onto one of its pins
      foreach iterm [$inst getITerms] old_net [dict get $connections $name] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getName] ne $old_net && [$net getSigType] ni {POWER GROUND}} {
          dict set touched [$net getName] $net
        }
      }
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  puts "eco round $eco_round: [dict size $touched] nets routed again"
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  # The top's second round, with pin swaps routed again, stopped here on
  # congestion (GRT-0116) over 60 nets: the global router's capacities
  # carry the layer adjustments, which the routed wires already exceed in
  # places. The detailed router and its DRC are the judge of the wires.
  global_route -end_incremental -allow_congestion
  set route_args [list -output_drc $results/eco_drc.rpt -droute_end_iter 64 -verbose 1]
  detailed_route {*}$route_args
  for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
    detailed_route {*}$route_args
  }
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
}
