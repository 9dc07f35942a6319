# Flat timing of fte_top with its lanes as netlists, one mode and corner a session

source $::env(FLOW_DIR)/common/kit.tcl

set corner $::env(CORNER)
set output $::env(OUTPUT)
set lanes {u_lane0 u_lane1 u_lane2 u_lane3}

# Every level's SRAMs, taken from its own settings
proc level_macros {level} {
  set reader [interp create -safe]
  $reader invokehidden source $::env(FLOW_DIR)/$level/setup.tcl
  set names [$reader eval {set macros}]
  interp delete $reader
  return $names
}
set all_macros [lsort -unique [concat [level_macros fte_lane] [level_macros fte_top]]]

# Results go to a file of key and value lines, and every message that the
# tool prints while reading must be empty for the run to pass.
set results [open $output/results.txt w]
proc record {key value} {
  puts $::results "$key $value"
  flush $::results
}

proc quietly {step script} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $script} message]
  set printed [string trim [sta::redirect_string_end]]
  if {$printed ne ""} {
    puts $printed
  }
  if {$failed} {
    puts "Error: $step: $message"
  }
  record message_lines($step) [expr {$printed eq "" ? 0 : [llength [split $printed \n]]}]
  if {$failed} {
    record failed($step) 1
  }
}

set started [clock milliseconds]

# Views: the kit's cells and SRAMs at this corner, the files that the flow
# repairs against and that each level's sign-off reads, never the lane's
# abstract.
set views [open $output/views.txt w]
quietly liberty {
  foreach view [concat [list $cell_lib($corner)] [lmap macro $all_macros {sram_lib $macro $corner}]] {
    puts $views $view
    read_liberty $view
  }
}
close $views

# netlists: the lane as module fte_lane, then the top
quietly netlist {
  read_verilog $::env(LANE_NETLIST)
  read_verilog $::env(TOP_NETLIST)
  link_design -no_black_boxes fte_top
}
record seconds(read) [expr {([clock milliseconds] - $started) / 1000.0}]

# parasitics: the top's own nets, then each lane copy under its instance
quietly parasitics {
  read_spef $::env(TOP_SPEF)
  foreach lane $lanes {
    read_spef -path $lane $::env(LANE_SPEF)
  }
}
record seconds(parasitics) [expr {([clock milliseconds] - $started) / 1000.0}]

# The SDC reads the tree's arrivals for its port budgets, so clocks are
# propagated before it is read.
set ::clock_tree_built 1
quietly sdc {
  read_sdc $::env(SDC)
}
set_propagated_clock [all_clocks]
record seconds(sdc) [expr {([clock milliseconds] - $started) / 1000.0}]

# annotation
# A driver without a net has no wire to annotate (the tree's dummy loads),
# so it is counted apart from the nets that lack parasitics.
report_parasitic_annotation -report_unannotated > $output/annotation.txt
set channel [open $output/annotation.txt]
set annotation [read $channel]
close $channel
set counted 0
set unannotated 0
set floating 0
foreach line [split $annotation \n] {
  if {[string trim $line] eq ""} continue
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count kind]} {
    incr counted $count
    continue
  }

  # A partially annotated driver is followed by its loads that lack
  # parasitics, indented further.
  if {[regexp {^  \S} $line]} {
    puts "unannotated load: [string trim $line]"
    continue
  }
  if {![regexp {^ (\S+)$} $line -> name]} {
    puts "Error: unparsed annotation line '$line'"
    record failed(annotation) 1
    continue
  }
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    puts "Error: unannotated driver $name not found"
    record failed(annotation) 1
    continue
  }
  if {[$pin net] ne "NULL"} {
    incr unannotated
    puts "unannotated: $name"
  } else {
    incr floating
  }
}
if {$counted != $unannotated + $floating} {
  record failed(annotation) 1
}
record annotation(listed) $counted
record annotation(unannotated_nets) $unannotated
record annotation(floating_drivers) $floating

# slack
report_checks -path_delay max -group_path_count 3 -digits 3 -format full_clock_expanded > $output/setup.txt
report_checks -path_delay min -group_path_count 3 -digits 3 -format full_clock_expanded > $output/hold.txt
foreach {check delay} {setup max hold min} {
  record slack($check) [format %.4f [sta::time_sta_ui [sta::worst_slack_cmd $delay]]]
  record violations($check) [sta::endpoint_violation_count $delay]
}
record seconds(slack) [expr {([clock milliseconds] - $started) / 1000.0}]

# scan_en paths, free in capture alone. A search from scan_en makes the
# timer weigh its multicycle against every clock and warn that clk and tck
# share no period, so that warning is held back here, and every path found
# must end on clk instead.
if {$::env(SIGNOFF_MODE) eq "capture"} {
  suppress_msg 1010
  foreach {check delay} {setup max hold min} {
    report_checks -from [get_ports scan_en] -path_delay $delay -digits 3 -format full_clock_expanded \
      > $output/scan_enable_$check.txt
    set ends [find_timing_paths -from [get_ports scan_en] -path_delay $delay -group_path_count 100000 \
      -endpoint_path_count 1]
    if {[llength $ends] == 0} {
      puts "Error: no $check path from scan_en"
      record failed(scan_enable_$check) 1
      continue
    }
    set elsewhere 0
    foreach path_end $ends {
      if {[get_property [get_property $path_end endpoint_clock] full_name] ne "clk"} {
        incr elsewhere
      }
    }
    if {$elsewhere > 0} {
      puts "Error: $elsewhere $check paths from scan_en end on a clock other than clk"
      record failed(scan_enable_$check) 1
    }
    record scan_enable_endpoints($check) [llength $ends]
    record scan_enable_slack($check) [format %.4f [get_property [lindex $ends 0] slack]]
  }
  unsuppress_msg 1010
}

# clk sinks: register clock pins and SRAM clock pins at both levels.
# Clock gates are left out, because their registers are the sinks.
proc drives_clock {pin} {
  set vertex [lindex [$pin vertices] 0]
  set edges [$vertex out_edge_iterator]
  set found 0
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] ni {"Reg Clk to Q" "Latch En to Q" combinational}} continue
    if {[sta::is_clock [$edge to_pin]]} {
      set found 1
    }
  }
  $edges finish
  return $found
}

set sinks {}
set gates 0
foreach pin [sta::all_registers -clock_pins] {
  if {[drives_clock $pin]} {
    incr gates
  } else {
    lappend sinks $pin
  }
}
record clock_gates_left_out $gates
foreach pin [get_pins -hierarchical */A_CLK] {
  if {[get_property [get_cells -of_objects $pin] ref_name] in $all_macros} {
    lappend sinks $pin
  }
}
set sinks [lsort -unique $sinks]

# The late arrival of clk at a pin for each source edge, in seconds
proc clock_arrivals {pin clock_name} {
  set vertex [lindex [$pin vertices] 0]
  set arrivals {}
  foreach edge {rise fall} {
    set paths [$vertex path_iterator $edge max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> clock mark]} continue
      if {$clock ne $clock_name} continue
      set source_edge [expr {$mark eq "^" ? "rise" : "fall"}]
      set time [$path arrival]
      if {![dict exists $arrivals $source_edge] || $time > [dict get $arrivals $source_edge]} {
        dict set arrivals $source_edge $time
      }
    }
    $paths finish
  }
  return $arrivals
}

# Latency counts from the clk port, so that the port's driving cell is
# left out. A register on the falling edge counts from the falling edge.
set port_arrivals [clock_arrivals [sta::find_pin clk] clk]
foreach edge {rise fall} {
  if {![dict exists $port_arrivals $edge]} {
    puts "Error: no $edge arrival of clk at its port"
    record failed(clk_port) 1
    dict set port_arrivals $edge 0.0
  }
}
record clk_port_arrival [format %.4f [sta::time_sta_ui [dict get $port_arrivals rise]]]

proc clock_latency {pin clock_name} {
  set latency ""
  dict for {edge time} [clock_arrivals $pin $clock_name] {
    set time [expr {$time - [dict get $::port_arrivals $edge]}]
    if {$latency eq "" || $time > $latency} {
      set latency $time
    }
  }
  return $latency
}

set groups [concat all top $lanes]
foreach group $groups {
  set latencies($group) {}
}
set channel [open $output/clk_latency.txt w]
foreach pin $sinks {
  set latency [clock_latency $pin clk]
  if {$latency eq ""} continue
  set latency [sta::time_sta_ui $latency]
  set name [get_full_name $pin]
  puts $channel [format "%.4f %s" $latency $name]
  lappend latencies(all) $latency
  set level [lindex [split $name /] 0]
  if {$level ni $lanes} {
    set level top
  }
  lappend latencies($level) $latency
}
close $channel

foreach group $groups {
  set values $latencies($group)
  record clk_sinks($group) [llength $values]
  if {[llength $values]} {
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    record clk_insertion($group) [format %.4f $high]
    record clk_skew($group) [format %.4f [expr {$high - $low}]]
  }
}
record seconds(total) [expr {([clock milliseconds] - $started) / 1000.0}]
record done 1
close $results
