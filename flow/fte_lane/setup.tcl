# fte_lane settings by stage

# synthesis
set hard_blocks {}
set macros {
  RM_IHPSG13_1P_512x64_c2_bm_bist
  RM_IHPSG13_1P_256x32_c2_bm_bist
  RM_IHPSG13_1P_512x16_c2_bm_bist
}
set clock_period_ns 8.333

# floorplan
set sram_halo 20.0

# scan
set unscanned_clocks {}
set chain_count 3
set scan_band 40.0
set chain_end_excluded {{u_reset_sync\.stage\[0\]}}

# placement
set place_density 0.60
set signal_layers Metal2-Metal5

# abstract for the top, written from the built clock tree
set abstract_stage cts

# prefix carry networks and the depth-first script, which met the
# accumulate loop that the area script missed (lane placement record)
set level_adder_map han-carlson.v
set level_abc_script abc_depth.script
