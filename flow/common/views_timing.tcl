# Liberty view at one corner, or the resolved SDC of one mode, of a
# finished level, on the parasitics handed off with it
source $::env(FLOW_DIR)/common/routed.tcl

set views $::env(VIEWS)

proc read_handoff_parasitics {} {
  foreach view_corner $::corners {
    set corner_args [expr {[llength $::corners] > 1 ? [list -corner $view_corner] : {}}]
    read_spef {*}$corner_args $::views/${::design}_$view_corner.spef
  }
  report_parasitic_annotation
}

if {$::env(VIEW) eq "liberty"} {
  # Constraints first and parasitics after, as for the views the top is
  # built on. In the other order a later change of a port's load did not
  # reach the delay of its net, and the output arcs came out up to 64 ps
  # slower at slow.
  open_stage $::env(VIEW_STAGE)
  read_handoff_parasitics

  # Ideal drivers: the model would otherwise count the clock port's
  # driving cell into every arc.
  set_drive 0 [all_inputs]
  # scan_en is left free, so that the level above can time it into this one
  # in capture, where it moves.
  unset_case_analysis [get_ports scan_en]
  write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib
} else {
  # The SDC counts its port delays from the registers' mean clock arrival
  # and names the register nearest it, so it is read only once the tree
  # and its parasitics are in.
  read_timing_views
  read_db $results/$::env(VIEW_STAGE).odb
  read_handoff_parasitics
  set clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  write_sdc -no_timestamp $views/${design}_$::env(SIGNOFF_MODE).sdc
}
