# ECO on the routed database: setup and hold repair on extracted
# parasitics, then only the touched nets routed again

set eco_rounds 1
set eco_setup_margin 0.02
set eco_hold_margin 0.02

proc placement_snapshot {} {
  set snapshot [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set snapshot [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $snapshot
}

proc violating_endpoints {} {
  set count 0
  foreach delay {max min} {
    incr count [llength [find_timing_paths -path_delay $delay -slack_max 0.0 -group_path_count 10000 -endpoint_path_count 1]]
  }
  return $count
}

set eco_round 0
while {$eco_round < $eco_rounds && [set eco_violations [violating_endpoints]] > 0} {
  incr eco_round
  puts "eco round $eco_round: $eco_violations violating endpoints"
  set before [placement_snapshot]
  # Buffer removal is skipped: on extracted parasitics it crashed the
  # resizer (signal 11 in its slew estimate).
  remove_fillers
  global_route -start_incremental
  # Nets that the ECO adds have no parasitics here (EST-0027), so repair
  # takes them as short. A 30% margin on the limits made it buffer nets
  # that met them, and its small buffers then drove long routed wires into
  # SRAM pins and across the top. Repair now aims at the limits, with
  # nothing smaller than buf_4.
  set_dont_use {sg13g2_buf_1 sg13g2_buf_2}
  repair_design
  repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -skip_buffering -skip_buffer_removal
  repair_timing -hold -hold_margin $eco_hold_margin -setup_margin 0.0
  detailed_placement

  # Wires of every net on a new, resized or moved cell go, and the router
  # lays them again.
  set touched [dict create]
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} {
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
  global_route -end_incremental
  set route_args [list -output_drc $results/eco_drc.rpt -droute_end_iter 64 -verbose 1]
  detailed_route {*}$route_args
  for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
    detailed_route {*}$route_args
  }
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
}
