# Clock arrival by sink class, after the tree and with propagated clocks
#
# A lane's registers are counted flat, as the arrival at its clk pin plus
# the shortest and the longest insertion delay of its timing view.

proc lane_insertion {} {
  set file [open $::env(LANE_VIEWS)/fte_lane_$::corner.lib]
  set text [read $file]
  close $file
  set start [string first {pin("clk")} $text]
  set times {}
  foreach side {min max} {
    set at [string first "timing_type : ${side}_clock_tree_path" $text $start]
    regexp -start $at {cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $text -> time
    lappend times $time
  }
  return $times
}

# {pin class} for every sink below a net, through buffers, inverters,
# the ring clock mux and clock gates
proc clock_sinks {net class} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set name [$inst getName]/[[$iterm getMTerm] getName]
    set next ""
    switch -glob $master {
      sg13g2_buf_* -
      sg13g2_inv_* { set next $class }
      sg13g2_mux2_2 { set next ring }
      sg13g2_slgcp_1 -
      sg13g2_lgcp_1 {
        lappend sinks [list $name gate]
        set next gated
      }
      fte_lane { lappend sinks [list $name lane] }
      RM_* { lappend sinks [list $name sram] }
      sg13g2_dllrq_1 { lappend sinks [list $name lockup] }
      default { lappend sinks [list $name $class] }
    }
    if {$next eq ""} continue
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend sinks {*}[clock_sinks [$output getNet] $next]
      }
    }
  }
  return $sinks
}

# early and late arrival of the rising clock edge, by clock
proc pin_arrivals {pin} {
  set vertex [lindex [$pin vertices] 0]
  set found {}
  foreach side {min max} {
    dict for {key time} [::clock_arrival::edges $vertex rise $side] {
      lassign $key clock corner edge
      if {$edge ne "rise"} continue
      dict set found $clock $side $time
    }
  }
  return $found
}

proc report_clock_classes {} {
  set block [ord::get_db_block]
  sta::worst_slack_cmd max
  lassign [lane_insertion] lane_min lane_max
  set stats {}
  foreach root {clk tck} {
    foreach sink [clock_sinks [[$block findBTerm $root] getNet] $root] {
      lassign $sink name class
      set pin [get_pins $name]
      dict for {clock times} [pin_arrivals $pin] {
        set early [dict get $times min]
        set late [dict get $times max]
        if {$class eq "lane"} {
          dict lappend stats "$clock lane_pin" [list $early $late]
          foreach insertion [list $lane_min $lane_max] {
            dict lappend stats "$clock lane_regs" [list [expr {$early + $insertion * 1e-9}] [expr {$late + $insertion * 1e-9}]]
          }
          continue
        }
        dict lappend stats "$clock $class" [list $early $late]
      }
    }
  }
  puts [format "%-8s %-10s %6s %8s %8s %8s %8s" clock class count early late mean spread]
  set flat {}
  foreach key [lsort [dict keys $stats]] {
    set pairs [dict get $stats $key]
    set earlies [lmap pair $pairs {lindex $pair 0}]
    set lates [lmap pair $pairs {lindex $pair 1}]
    set mids [lmap pair $pairs {expr {([lindex $pair 0] + [lindex $pair 1]) / 2}}]
    set early [tcl::mathfunc::min {*}$earlies]
    set late [tcl::mathfunc::max {*}$lates]
    set mean [expr {[tcl::mathop::+ {*}$mids] / [llength $mids]}]
    set spread [expr {[tcl::mathfunc::max {*}$mids] - [tcl::mathfunc::min {*}$mids]}]
    puts [format "%-8s %-10s %6d %8.3f %8.3f %8.3f %8.3f" {*}$key [llength $pairs] \
      [expr {$early * 1e9}] [expr {$late * 1e9}] [expr {$mean * 1e9}] [expr {$spread * 1e9}]]
    lassign $key clock class
    if {$class ni {lane_pin gate tck}} {
      dict lappend flat $clock {*}$mids
      dict lappend flat_early $clock $early
      dict lappend flat_late $clock $late
    }
  }
  # Skew is taken from the earliest early to the latest late arrival, so
  # it holds the derates as well as the spread of the midway arrivals.
  dict for {clock mids} $flat {
    set low [tcl::mathfunc::min {*}$mids]
    set high [tcl::mathfunc::max {*}$mids]
    set early [tcl::mathfunc::min {*}[dict get $flat_early $clock]]
    set late [tcl::mathfunc::max {*}[dict get $flat_late $clock]]
    puts [format "%s flat: early %.3f, late %.3f (skew %.3f), midway arrivals %.3f to %.3f (spread %.3f)" \
      $clock [expr {$early * 1e9}] [expr {$late * 1e9}] [expr {($late - $early) * 1e9}] \
      [expr {$low * 1e9}] [expr {$high * 1e9}] [expr {($high - $low) * 1e9}]]
  }
}
