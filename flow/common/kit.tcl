# IHP SG13G2 views by corner, read by Yosys and OpenROAD

set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set tech_lef $kit_dir/sg13g2_stdcell/lef/sg13g2_tech.lef
set cell_lef $kit_dir/sg13g2_stdcell/lef/sg13g2_stdcell.lef

# cell corners
foreach corner {slow_1p08V_125C fast_1p32V_m40C typ_1p20V_25C} {
  set cell_lib($corner) $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib
}

# The SRAM views name their fast corner at -55 C, the cells at -40 C.
set sram_corner(slow_1p08V_125C) slow_1p08V_125C
set sram_corner(fast_1p32V_m40C) fast_1p32V_m55C
set sram_corner(typ_1p20V_25C) typ_1p20V_25C

proc sram_lib {macro corner} {
  return $::kit_dir/sg13g2_sram/lib/${macro}_$::sram_corner($corner).lib
}

proc sram_lef {macro} {
  return $::kit_dir/sg13g2_sram/lef/$macro.lef
}

proc sram_lib_args {corner} {
  set arguments {}
  foreach macro $::macros {
    lappend arguments -liberty [sram_lib $macro $corner]
  }
  return $arguments
}

# Synthesis maps every flop to sg13g2_dfrbpq_1, which the floorplan stage
# swaps for its scan twin sg13g2_sdfrbpq_1. Clock gates come only from the RTL.
set dont_use {
  sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold
  sg13g2_dfrbp_1 sg13g2_dfrbp_2 sg13g2_dfrbpq_2
  sg13g2_sdfbbp_1 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2
  sg13g2_ebufn_2 sg13g2_ebufn_4 sg13g2_ebufn_8 sg13g2_einvn_2 sg13g2_einvn_4 sg13g2_einvn_8
  sg13g2_antennanp
}

proc dont_use_args {} {
  set arguments {}
  foreach cell $::dont_use {
    lappend arguments -dont_use $cell
  }
  return $arguments
}

# Cells that placement and repair leave alone
set repair_dont_use {
  sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
  sg13g2_ebufn_2 sg13g2_ebufn_4 sg13g2_ebufn_8 sg13g2_einvn_2 sg13g2_einvn_4 sg13g2_einvn_8
}

# SRAMs of both levels; a level's RTL may name those of its hardened blocks
set project_srams {
  RM_IHPSG13_1P_512x32_c2_bm_bist
  RM_IHPSG13_1P_256x64_c2_bm_bist
  RM_IHPSG13_1P_512x64_c2_bm_bist
  RM_IHPSG13_1P_256x32_c2_bm_bist
  RM_IHPSG13_1P_512x16_c2_bm_bist
}
