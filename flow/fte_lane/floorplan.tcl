# Lane floorplan: SRAM rows around the fit datapath band, pins north-east

# The core is as wide as the model table plus 8 um each side, and as tall
# as 52% utilization needs with the frozen netlist: 246,405 um2 of cells
# with scan flops and 290,210 um2 of SRAMs need 1,031,952 um2. 339 rows of
# 3.78 um give 52.3%, and one more row would push the top's channels past
# 40 um. A 4 um margin makes the outline.
set core_width 801.12
set core_height 1281.42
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

# model table along the south edge, pins north onto the datapath band
set model [find_macros RM_IHPSG13_1P_512x64_c2_bm_bist]
place_sram $model 12.48 $core_bottom MX

# Spectrum buffer 0 faces the datapath band from above at the east edge,
# and buffer 1 stands above it, 43 um apart with its halo. The band is
# 240 um high, the two halos included.
set row2 434.70
set row3 669.06
lassign [find_macros RM_IHPSG13_1P_512x16_c2_bm_bist] spectrum0 spectrum1
place_sram $spectrum0 568.32 $row2 R0
place_sram $spectrum1 568.32 $row3 R0

# The trig table sits in the north-west corner, pins south. On the row of
# spectrum buffer 0 it left a 147 um gap as the only way up for Metal2 and
# Metal4, and global routing overflowed across both macros.
set trig [find_macros RM_IHPSG13_1P_256x32_c2_bm_bist]
set trig_height [ord::dbu_to_microns [[$trig getMaster] getHeight]]
place_sram $trig $core_left [expr {$core_bottom + $core_height - $trig_height}] R0

# rows: none under the macros, none in the slivers beside the model table
cut_rows -halo_width_x 2 -halo_width_y 2 -row_min_width 20

# Pins on the east half of the north edge, signal groups first, then the
# test controls and the clock and reset at the east end.
set pin_groups {in_* res_* cfg_* bist_* scan_* test_mode clk rst_n}
place_pin_line $pin_groups 424.32 [expr {$die_height - 0.5}] 1.44 0 Metal4 4.80
