# Floorplan stage: netlist, scan flops, block floorplan and power grid
source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/scan.tcl

proc microns {value} {
  return [ord::microns_to_dbu $value]
}

# Tracks on the cells' grid: 0.48 um across, 0.42 um up, on Metal1 to Metal5.
proc make_kit_tracks {} {
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
  }
  make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
  make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
}

# SRAM signal pins all lie on the macro's south edge in R0, so the halo
# blockage goes south of an R0 macro and north of an MX one. It reaches
# 2.4 um past each side, because a tie cell placed at the macro's corner
# left less than the kit's 1.8 um of PWell between its NWell and the
# macro's (NW.b1 in the lane's sign-off run).
proc place_sram {inst x y orient} {
  if {$orient ni {R0 MX}} {
    error "[$inst getName]: only R0 and MX keep the Metal4 supply pins upright"
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  set halo [microns $::sram_halo]
  if {$orient eq "R0"} {
    set low [expr {[$box yMin] - $halo}]
    set high [$box yMin]
  } else {
    set low [$box yMax]
    set high [expr {[$box yMax] + $halo}]
  }
  set corner [microns 2.4]
  odb::dbBlockage_create [ord::get_db_block] [expr {[$box xMin] - $corner}] $low [expr {[$box xMax] + $corner}] $high
}

proc find_macros {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  return [lsort -command compare_names $found]
}

proc compare_names {a b} {
  return [string compare -nocase [$a getName] [$b getName]]
}

# Pins of each group in dictionary order, one step apart along an edge, with
# a gap between groups
proc place_pin_line {groups x y step_x step_y layer gap} {
  set block [ord::get_db_block]
  set size [expr {$step_x != 0 ? {0.3 1.0} : {1.0 0.3}}]
  set gap_x [expr {$step_x != 0 ? $gap : 0}]
  set gap_y [expr {$step_y != 0 ? $gap : 0}]
  foreach pattern $groups {
    set names {}
    foreach bterm [$block getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
      }
    }
    if {$names eq ""} {
      error "no port matches $pattern"
    }
    foreach name [lsort -dictionary $names] {
      place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size \
        -force_to_die_boundary
      set x [expr {$x + $step_x}]
      set y [expr {$y + $step_y}]
    }
    set x [expr {$x - $step_x + $gap_x}]
    set y [expr {$y - $step_y + $gap_y}]
  }
}

# netlist and constraints
read_physical_views
read_timing_views
read_verilog $results/synth.v
link_design $design
read_constraints
check_constraints

# ABC's buffers go, and repair after placement buffers what it needs.
remove_buffers

# Scan flops go in before the power grid: the swap is an odb edit, and
# OpenROAD's own scan_replace crashes on this kit once the grid exists.
swap_scan_flops

# floorplan, macros and pins of the block
source $block_dir/floorplan.tcl

# power grid
source $block_dir/pdn.tcl

# checks
check_macros
check_supply
report_utilization $results/floorplan_utilization.txt
save_stage floorplan
