# Synthesis of one level with Yosys
yosys -import

set design $::env(DESIGN)
set results $::env(RESULTS)
source $::env(FLOW_DIR)/common/kit.tcl
source $::env(FLOW_DIR)/$design/setup.tcl

# kit cells and macros as black boxes
read_liberty -lib $cell_lib(slow_1p08V_125C)
foreach macro $project_srams {
  read_liberty -lib [sram_lib $macro slow_1p08V_125C]
}

# RTL
set slang_args [list --top $design --ignore-assertions]
foreach block $hard_blocks {
  lappend slang_args --blackboxed-module $block
}
if {$::env(FIT_WIDTH) ne ""} {
  lappend slang_args -G FIT_WIDTH=$::env(FIT_WIDTH)
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
hierarchy -check -top $design

# generic synthesis, flat below the level; a level may name a parallel-prefix
# carry network from Yosys's choices in place of the default Brent-Kung one
set adder_args {}
if {[info exists level_adder_map]} {
  set adder_args [list -extra-map +/choices/$level_adder_map]
}
synth -top $design -flatten -run :coarse

# Registers declared (* keep *) are copies that split a wide fanout, and
# opt_merge would fold them back into one, so their flops are kept too.
yosys proc
yosys flatten
yosys setattr -set keep 1 w:* a:keep %i %ci1 t:\$adff t:\$aldff t:\$adffe t:\$dff t:\$dffe %u %u %u %u %i
synth -top $design -flatten -run coarse:fine
synth -top $design -flatten {*}$adder_args -run fine:check

# Registers keep their RTL names, so that chains and equivalence read well.
splitnets
yosys rename -wire t:*DFF*

# flops, then logic
dfflibmap -liberty $cell_lib(slow_1p08V_125C) {*}[dont_use_args]
opt

# A level picks its ABC script: abc.script maps for area and recovers
# delay; abc_depth.script balances for depth once and maps without area
# restructuring, which keeps the prefix carry networks.
set abc_script [expr {[info exists level_abc_script] ? $level_abc_script : "abc.script"}]
set period_ps [expr {int($clock_period_ns * 1000)}]
set constraints $results/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell sg13g2_buf_4"
puts $channel "set_load 6.0"
close $channel
abc -script $::env(FLOW_DIR)/common/$abc_script -liberty $cell_lib(slow_1p08V_125C) \
  {*}[dont_use_args] -constr $constraints -D $period_ps

setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X

check -assert -mapped

# Instances of a hardened block drop their parameters, which its views lack.
foreach block $hard_blocks {
  set dump [tee -q -s result.string dump t:$block]
  foreach {match name} [regexp -all -inline {parameter \\(\S+)} $dump] {
    setparam -unset $name t:$block
  }
}
write_verilog -noattr -noexpr -nohex -nodec $results/synth.v

# cell count, buffers and ties aside
set liberty_files [list $cell_lib(slow_1p08V_125C)]
foreach macro $macros {
  lappend liberty_files [sram_lib $macro slow_1p08V_125C]
}
tee -o $results/synth_stat.txt stat {*}[sram_lib_args slow_1p08V_125C] -liberty $cell_lib(slow_1p08V_125C)
tee -q -o $results/synth_stat.json stat -json {*}[sram_lib_args slow_1p08V_125C] -liberty $cell_lib(slow_1p08V_125C)
exec python3 $::env(FLOW_DIR)/common/cell_count.py $results/synth_stat.json {*}$liberty_files > $results/synth_cells.txt
