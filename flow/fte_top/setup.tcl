# fte_top settings by stage

# synthesis
set hard_blocks {fte_lane}
set macros {
  RM_IHPSG13_1P_512x32_c2_bm_bist
  RM_IHPSG13_1P_256x64_c2_bm_bist
}
set clock_period_ns 8.333

# The area script left 40-bit carry chains rippling: 10.2 ns of logic to
# u_peak.delta without wires, against 7.8 ns with a depth-first script.
# After repair the worst path was still the divider's 37-bit subtract in
# u_peak, 28 gates deep. Han-Carlson carry networks, mapped by a script
# that balances once and does no area restructuring, keep their depth:
# fte_peak alone had 4.3 ns of logic without wires against 5.2 ns.
set level_adder_map han-carlson.v
set level_abc_script abc_depth.script

# floorplan
set sram_halo 20.0

# scan: the TAP is never scanned, and no chain ends on a synchronizer's
# first stage or on a ring flop
set unscanned_clocks {tck}
set chain_count 4
set scan_band 40.0
set chain_end_excluded {{sync\.stage} {^u_ring_node\.}}

# placement
set signal_layers Metal2-TopMetal2
set place_density 0.65
