# Top floorplan: lanes in a row along the south, spine and its SRAMs above

# The core is 2:1, as wide as the four lane outlines and three channels.
# The channel follows from 54% utilization of the top's own area (core
# less lane outlines): 528,284 um2 of cells with scan flops and 266,081 um2
# of SRAMs in the frozen netlist need 1,471,046 um2, so 39.36 um channels,
# a whole number of 0.48 um tracks, give 54.0%.
#
# The look-ahead divider took the cells to 536,277 um2, or 54.5%, and the
# channels cannot widen by much under their 40 um limit, so the core is one
# row taller than half its width, which gives 54.0% again. A wider core
# would also move the gap between the transform memories off its
# TopMetal1 strap.
set lanes [find_macros fte_lane]
set lane_width [ord::dbu_to_microns [[[lindex $lanes 0] getMaster] getWidth]]
set channel 39.36
set core_width [expr {4 * $lane_width + 3 * $channel}]
set row_height 3.78
set core_height [expr {(ceil($core_width / 2 / $row_height) + 1) * $row_height}]
set margin_x 4.32
set margin_y 3.78
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
make_kit_tracks

set core_left $margin_x
set core_bottom $margin_y
set core_top [expr {$margin_y + $core_height}]
set centre [expr {$margin_x + $core_width / 2}]

# lanes flush with the core's south, west and east edges
set x $core_left
foreach lane $lanes {
  place_macro -macro_name [$lane getName] -location [list $x $core_bottom] -orientation R0 -exact
  $lane setPlacementStatus FIRM
  set x [expr {$x + $lane_width + $channel}]
}

# The channels between lanes carry routes only. Cells placed down them had
# no horizontal layer but TopMetal2 to cross a lane, and global routing
# overflowed by 25,133; with the channels blocked a trial on the tree
# overflowed by 2,974 after ten iterations.
set lane_top [expr {$core_bottom + [ord::dbu_to_microns [[[lindex $lanes 0] getMaster] getHeight]]}]
for {set gap 1} {$gap < 4} {incr gap} {
  set left [expr {$core_left + $gap * $lane_width + ($gap - 1) * $channel}]
  odb::dbBlockage_create [ord::get_db_block] [microns $left] [microns $core_bottom] \
    [microns [expr {$left + $channel}]] [microns $lane_top]
}

# Resampler table in the north-west corner, above the west half of lane 0
# and beside the spectrum port, pins south onto the resampler
set resampler [find_macros RM_IHPSG13_1P_512x32_c2_bm_bist]
place_sram $resampler $core_left [expr {$core_top - 191.34}] R0

# Transform memories on the north edge either side of the centre, pins
# south onto the butterflies, 31 um apart for the clk pin and its trunk
lassign [find_macros RM_IHPSG13_1P_256x64_c2_bm_bist] transform0 transform1
set transform_y [expr {$core_top - 118.78}]
set transform_width [ord::dbu_to_microns [[$transform0 getMaster] getWidth]]
set site 0.48
place_sram $transform0 [expr {floor(($centre - 15.28 - $transform_width) / $site) * $site}] $transform_y R0
place_sram $transform1 [expr {ceil(($centre + 15.28) / $site) * $site}] $transform_y R0

# The gap between them carries the trunk and the routes past the
# memories' inner ends. Cells placed in it overflowed global routing there
# by 32, so it is kept free of cells.
set gap_left [[$transform0 getBBox] xMax]
set gap_right [[$transform1 getBBox] xMin]
odb::dbBlockage_create [ord::get_db_block] $gap_left [microns $transform_y] $gap_right [microns $core_top]

cut_rows -halo_width_x 2 -halo_width_y 2 -row_min_width 20

# Pins. Clock and reset in the gap at the centre of the north edge, ring
# and TAP between the resampler table and transform memory 0. The scan
# ports of the top chains and lanes 0 and 1 follow them there, those of
# lanes 2 and 3 lie east of transform memory 1, because a lane's scan_in
# reaches its first flop without a register. Spectrum in on the west edge
# and results out on the east edge, both level with the spine.
set north [expr {$die_height - 0.5}]
place_pin_line {clk rst_n} [expr {$centre - 0.72}] $north 1.44 0 Metal4 4.80
place_pin_line {ring_* tck trst_n tms tdi tdo tdo_en} 480.0 $north 1.44 0 Metal4 4.80
set west_scan {}
set east_scan {scan_en}
for {set bit 0} {$bit < 16} {incr bit} {
  foreach port {scan_in scan_out} {
    set pattern [string map {[ \\[ ] \\]} $port\[$bit\]]
    if {$bit < 10} {
      lappend west_scan $pattern
    } else {
      lappend east_scan $pattern
    }
  }
}
place_pin_line $west_scan 600.0 $north 1.44 0 Metal4 1.44
place_pin_line $east_scan 2520.0 $north 1.44 0 Metal4 1.44
place_pin_line {spec_*} 0.5 1300.0 0 1.26 Metal3 4.20
place_pin_line {res_*} [expr {$die_width - 0.5}] 1300.0 0 1.26 Metal3 4.20
