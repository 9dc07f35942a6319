# Register slices beside their lanes
# The placer pulls a lane's slice flops towards their other ends, some of
# them up to 1.4 mm from the lane pin, and global routing then took such a
# net down a channel and round the lane (-5.6 ns at global route). Each
# flop that serves one lane goes back over its pin, in the rows just above
# the lane, and detailed placement legalizes it. A flop that serves more
# than one lane stays where the placer put it.
set block [ord::get_db_block]
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fte_lane"} {
    lappend lanes $inst
  }
}
set lane_top [ord::dbu_to_microns [[[lindex $lanes 0] getBBox] yMax]]
set row_height 3.78
set slice_rows 4

foreach lane $lanes {
  foreach iterm [$lane getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach other [$net getITerms] {
      set inst [$other getInst]
      if {$inst eq $lane || ![string match sg13g2_sdfrbpq* [[$inst getMaster] getName]]} continue
      set pin [[$other getMTerm] getName]
      if {([$iterm isOutputSignal] && $pin eq "D") || ([$iterm isInputSignal] && $pin eq "Q")} {
        set name [$inst getName]
        lappend lanes_served($name) [$lane getName]
        set pin_x($name) [lindex [$iterm getAvgXY] 1]
      }
    }
  }
}

set moved 0
set distance 0.0
foreach name [lsort [array names lanes_served]] {
  if {[llength [lsort -unique $lanes_served($name)]] != 1} continue
  set inst [$block findInst $name]
  set width [[$inst getMaster] getWidth]
  set row [expr {$moved % $slice_rows}]
  set x [expr {$pin_x($name) - $width / 2}]
  set y [ord::microns_to_dbu [expr {$lane_top + $row * $row_height}]]
  lassign [$inst getLocation] old_x old_y
  set distance [expr {$distance + [ord::dbu_to_microns [expr {abs($x - $old_x) + abs($y - $old_y)}]]}]
  $inst setLocation $x $y
  incr moved
}
puts [format "register slices: %d flops moved over their lane pins, %.0f um in all" $moved $distance]
