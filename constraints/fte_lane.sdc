# fte_lane constraints, one mode a session

if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::sdc_mode]} {
  set mode $::sdc_mode
} else {
  set mode func
}
if {$mode ni {func shift capture bist}} {
  error "fte_lane.sdc: unknown mode $mode"
}

# clk
if {$mode eq "shift"} {
  set core_period 40.0
} else {
  set core_period 8.333
}
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# Hold scan_en and test_mode at their values for this mode. Both come
# from the top without a register. test_mode is static while a mode lasts,
# and so is scan_en, except in capture, where it falls after the last shift
# edge and rises again after the last capture edge.
switch $mode {
  func -
  bist {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
  }
  shift {
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports test_mode]
  }
  capture {
    set_case_analysis 1 [get_ports test_mode]
  }
}

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# top register slices
set slice_inputs [get_ports -filter "direction == input" {in_* res_* cfg_* bist_*}]
set slice_outputs [get_ports -filter "direction == output" {in_* res_* cfg_* bist_*}]
# The top clocks its slice flops within 0.075 ns of the lanes' mean
# register arrival, and variation on the two unshared clock branches adds
# about 0.08 ns at the fast corner, so both directions keep 0.15 ns of
# hold margin at the boundary.
set_input_delay {*}$outside -max 1.5 $slice_inputs
set_input_delay {*}$outside -min -0.15 $slice_inputs
set_output_delay {*}$outside -max 1.5 $slice_outputs
set_output_delay {*}$outside -min -0.15 $slice_outputs

# scan, 40% of the clock
set scan_budget [expr {0.4 * $core_period}]
set_input_delay {*}$outside -max $scan_budget [get_ports {scan_in* test_mode}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_en scan_in* test_mode}]
set_output_delay {*}$outside -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]

# In capture the tester moves scan_en up to 16 ns after the last shift edge
# (40% of the 40 ns shift period) and gives the launch pulse three clk
# periods after that edge, and the same holds around the last capture
# edge. Of the 25 ns, the top's scan_en tree is given 4 ns ahead of the
# lane's port. The paths to every scan enable are bound by three periods,
# and the hold is checked at the edge that scan_en follows.
if {$mode eq "capture"} {
  set scan_enable_settle 3
  set_input_delay {*}$outside -max 20.0 [get_ports scan_en]
  set_multicycle_path -setup $scan_enable_settle -from [get_ports scan_en]
  set_multicycle_path -hold [expr {$scan_enable_settle - 1}] -from [get_ports scan_en]
} else {
  set_input_delay {*}$outside -max $scan_budget [get_ports scan_en]
}

# rst_n
# Bound rst_n to one core period and drop its hold check, because it is a
# raw reset into the lane's synchronizer (and in test mode the tester's
# reset). The zero input delay only gives the port a clock.
set_input_delay -clock clk 0.0 [get_ports rst_n]
set_max_delay -ignore_clock_latency $core_period -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
