# Session setup for the OpenROAD stages
source $::env(FLOW_DIR)/common/kit.tcl

set design $::env(DESIGN)
set results $::env(RESULTS)
set corner $::env(CORNER)
set block_dir $::env(FLOW_DIR)/$design
source $block_dir/setup.tcl
source $::env(FLOW_DIR)/common/checks.tcl

proc read_physical_views {} {
  read_lef $::tech_lef
  read_lef $::cell_lef
  foreach macro $::macros {
    read_lef [sram_lef $macro]
  }
  foreach block $::hard_blocks {
    read_lef $::env(LANE_VIEWS)/$block.lef
  }
}

# One corner a session
proc read_timing_views {} {
  read_liberty $::cell_lib($::corner)
  foreach macro $::macros {
    read_liberty [sram_lib $macro $::corner]
  }
  foreach block $::hard_blocks {
    read_liberty $::env(LANE_VIEWS)/${block}_$::corner.lib
  }
}

# A warning while the SDC is read, such as a name that matches nothing,
# stops the stage.
proc read_constraints {} {
  sta::redirect_string_begin
  read_sdc $::env(SDC_FILE)
  set warnings [string trim [sta::redirect_string_end]]
  if {$warnings ne ""} {
    puts $warnings
    error "$::env(SDC_FILE) does not read cleanly"
  }
  set_wire_rc -signal -layer Metal3
  set_wire_rc -clock -layer Metal5
  set_dont_use $::repair_dont_use
}

# From the clock tree on, clocks are propagated, and the SDC counts port
# delays from the registers' mean clock arrival.
proc open_stage {stage} {
  read_timing_views
  read_db $::results/$stage.odb
  set ::clock_tree_built [expr {$stage ni {floorplan global place}}]
  read_constraints
  if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
  set_routing_layers -signal $::signal_layers -clock $::signal_layers
}

proc save_stage {stage} {
  write_db $::results/$stage.odb.tmp
  file rename -force $::results/$stage.odb.tmp $::results/$stage.odb
}
