# fte_top constraints, one mode a session

if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::sdc_mode]} {
  set mode $::sdc_mode
} else {
  set mode func
}
if {$mode ni {func shift capture bist}} {
  error "fte_top.sdc: unknown mode $mode"
}

# clk
if {$mode eq "shift"} {
  set core_period 40.0
} else {
  set core_period 8.333
}
create_clock -name clk -period $core_period [get_ports clk]

# ring_clk, stopped in shift and capture while the ring flops run on clk
set ring_running [expr {$mode in {func bist}}]
set ring_period 40.0
if {$ring_running} {
  create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
}

# tck
set tap_period 50.0
create_clock -name tck -period $tap_period [get_ports tck]

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# test controls
switch $mode {
  func -
  bist {
    set scan_enable 0
    set test_enable 0
  }
  shift {
    set scan_enable 1
    set test_enable 1
  }
  capture {
    set scan_enable 0
    set test_enable 1
  }
}

# Hold scan_en at its value for this mode. The tester keeps it static
# while shift, func and bist last. In capture it is free, because it falls
# after the last shift edge and rises again after the last capture edge.
if {$mode ne "capture"} {
  set_case_analysis $scan_enable [get_ports scan_en]
}

# Hold test_mode at the output of the TAP flop that keeps it, because it
# is no port. The flop is found as the only register behind the lanes'
# test_mode pins, which it drives through buffers alone.
set test_mode_clock [get_fanin -to [get_pins u_lane0/test_mode] -startpoints_only -flat -trace_arcs all]
if {[llength $test_mode_clock] != 1} {
  error "fte_top.sdc: u_lane0/test_mode is not driven by exactly one register"
}
set test_mode_pin [get_pins -of_objects [get_cells -of_objects $test_mode_clock] -filter "direction == output"]
set_case_analysis $test_enable $test_mode_pin

if {$ring_running} {
  # Cut the clk input of the ring clock mux. Case analysis already selects
  # ring_clk, but the timer would still count clk as a second clock on
  # every ring flop.
  set ring_mux [get_cells [get_fanout -from [get_ports ring_clk] -flat -levels 1 -only_cells] -filter "ref_name == sg13g2_mux2_2"]
  if {[llength $ring_mux] != 1} {
    error "fte_top.sdc: ring_clk does not drive exactly one clock mux"
  }
  set_disable_timing -from A1 -to X $ring_mux
} else {
  # Hold ring_clk low in shift and capture, where the tester stops it and
  # the ring flops take clk through the mux.
  set_case_analysis 0 [get_ports ring_clk]
}

# The lanes tie result bits 55:53 and 63:62 low, so their timing view has
# no arc to these pins. Hold them at 0, to avoid the slice flops behind
# them counting as unconstrained endpoints.
foreach lane {u_lane0 u_lane1 u_lane2 u_lane3} {
  foreach bit {53 54 55 62 63} {
    set_case_analysis 0 [get_pins $lane/res_data\[$bit\]]
  }
}

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set tap_outside [at_mean_arrival tck]

# spectrum input, 65% of clk
set spectrum_budget [expr {0.65 * $core_period}]
set_input_delay {*}$core_outside -max $spectrum_budget [get_ports {spec_valid spec_data* spec_last}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {spec_valid spec_data* spec_last}]
set_output_delay {*}$core_outside -max $spectrum_budget [get_ports spec_ready]
set_output_delay {*}$core_outside -min 0.0 [get_ports spec_ready]

# results, 45% of clk
set result_budget [expr {0.45 * $core_period}]
set_input_delay {*}$core_outside -max $result_budget [get_ports res_ready]
set_input_delay {*}$core_outside -min 0.0 [get_ports res_ready]
set_output_delay {*}$core_outside -max $result_budget [get_ports {res_valid res_data*}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {res_valid res_data*}]

# register ring, 40% of the clock its flops run on
if {$ring_running} {
  set ring_outside [at_mean_arrival ring_clk]
  set ring_budget [expr {0.4 * $ring_period}]
} else {
  set ring_outside $core_outside
  set ring_budget [expr {0.4 * $core_period}]
}
set_input_delay {*}$ring_outside -max $ring_budget [get_ports ring_in_*]
set_input_delay {*}$ring_outside -min 0.0 [get_ports ring_in_*]
set_output_delay {*}$ring_outside -max $ring_budget [get_ports ring_out_*]
set_output_delay {*}$ring_outside -min 0.0 [get_ports ring_out_*]

# In capture the tester holds the ring inputs from the last shift edge until
# after the capture edge, because ring_clk is stopped and the ring has no
# clock of its own to launch them at speed. Their paths into the ring flops
# are bound by one ring period instead of one clk period. The scan testbench
# asserts that the inputs stay still through every capture cycle.
if {$mode eq "capture"} {
  set_max_delay -ignore_clock_latency $ring_period -from [get_ports ring_in_*]
}

# TAP, 40% of tck
set tap_budget [expr {0.4 * $tap_period}]
set_input_delay {*}$tap_outside -max $tap_budget [get_ports {tms tdi}]
set_input_delay {*}$tap_outside -min 0.0 [get_ports {tms tdi}]
set_output_delay {*}$tap_outside -max $tap_budget [get_ports {tdo tdo_en}]
set_output_delay {*}$tap_outside -min 0.0 [get_ports {tdo tdo_en}]

# scan, 40% of clk
set scan_budget [expr {0.4 * $core_period}]
set_input_delay {*}$core_outside -max $scan_budget [get_ports scan_in*]
set_input_delay {*}$core_outside -min 0.0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$core_outside -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0.0 [get_ports scan_out*]

# In capture the tester moves scan_en with its shift timing, up to 40% of
# the 40 ns shift period after the last shift edge, and gives the launch
# pulse three clk periods (25 ns) after that edge. Leaving capture, it
# raises scan_en within the same 16 ns after the last capture edge and
# shifts again no sooner than 25 ns after it. Its paths to every scan
# enable are therefore bound by three periods, and its hold is checked at
# the edge it follows. The scan testbench asserts this settle time at
# every change of scan_en.
if {$mode eq "capture"} {
  set shift_period 40.0
  set scan_enable_settle 3
  set_input_delay {*}$core_outside -max [expr {0.4 * $shift_period}] [get_ports scan_en]
  set_multicycle_path -setup $scan_enable_settle -from [get_ports scan_en]
  set_multicycle_path -hold [expr {$scan_enable_settle - 1}] -from [get_ports scan_en]
} else {
  set_input_delay {*}$core_outside -max $scan_budget [get_ports scan_en]
}

# resets
# Bound rst_n to one core period and drop its hold check, because it is a
# raw reset into the core's synchronizer and the TAP's test_mode flop (and
# in test mode the tester's reset). The zero input delay only gives the
# port a clock.
set_input_delay -clock clk 0.0 [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# In capture the synchronizer is bypassed and rst_n runs to the reset pin of
# every flop, through the top and on into the lanes, which together take
# more than one core period. The tester changes rst_n only on shift edges
# and holds it through every capture cycle, so there its paths are bound by
# one shift period (40 ns) instead. The scan testbench asserts that it stays
# still through every capture cycle.
if {$mode eq "capture"} {
  set reset_bound 40.0
} else {
  set reset_bound $core_period
}
set_max_delay -ignore_clock_latency $reset_bound -from [get_ports rst_n]

# Bound ring_rst_n to one period of the ring flops' clock and drop its hold
# check, because it is a raw reset into the ring node's synchronizer (and
# in test mode the tester's reset).
if {$ring_running} {
  set_input_delay -clock ring_clk 0.0 [get_ports ring_rst_n]
  set_max_delay -ignore_clock_latency $ring_period -from [get_ports ring_rst_n]
} else {
  set_input_delay -clock clk 0.0 [get_ports ring_rst_n]
  set_max_delay -ignore_clock_latency $core_period -from [get_ports ring_rst_n]
}
set_false_path -hold -from [get_ports ring_rst_n]

# Bound trst_n to one tck period and drop its hold check, because it is a
# raw reset into the TAP's synchronizer.
set_input_delay -clock tck 0.0 [get_ports trst_n]
set_max_delay -ignore_clock_latency $tap_period -from [get_ports trst_n]
set_false_path -hold -from [get_ports trst_n]

# crossings
# Bound every clk and tck crossing to one core period and drop its hold
# check. Each goes through fte_sync or is held data qualified by a
# synchronized request, so only the spread of its bits matters.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk] -to [get_clocks tck]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]

if {$ring_running} {
  # Bound every clk and ring_clk crossing to one core period and drop its
  # hold check, for the same reason as the TAP's.
  set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk] -to [get_clocks ring_clk]
  set_max_delay -ignore_clock_latency $core_period -from [get_clocks ring_clk] -to [get_clocks clk]
  set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
  set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
}
