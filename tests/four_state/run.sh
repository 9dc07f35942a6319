#!/bin/bash
# Four-state check of fte_top in Icarus, then the same bench without reset
# and on RTL with one reset removed, both of which must fail
set -u
out=${OUT:-build/four_state}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p $out

rtl=$(python3 -c 'import json; print(" ".join(json.load(open("designs/fte_top.json"))["files"]))')

# A copy of the transform unit without the reset of split_pending. That flop
# is read only once a column has been loaded, so the bench's column is what
# brings the fault to the ports.
mutant=$out/split_pending
mkdir -p $mutant
reset_line="      split_pending <= 1'b0;"
if [ "$(grep -cxF "$reset_line" rtl/fte_xform.sv)" != 1 ]; then
  echo "FAIL four-state check: the reset of split_pending is not found once in rtl/fte_xform.sv"
  exit 1
fi
sed "s/^$reset_line\$/      ;/" rtl/fte_xform.sv > $mutant/fte_xform.sv
if [ "$(diff rtl/fte_xform.sv $mutant/fte_xform.sv | grep -c '^[<>]')" != 2 ] || ! grep -qx "      ;" $mutant/fte_xform.sv; then
  echo "FAIL four-state check: the reset of split_pending was not removed from the copy"
  exit 1
fi
mutant_rtl=$(echo $rtl | sed "s#rtl/fte_xform.sv#$mutant/fte_xform.sv#")
if [ "$mutant_rtl" = "$rtl" ]; then
  echo "FAIL four-state check: rtl/fte_xform.sv is not in the design's file list"
  exit 1
fi

# Icarus takes no assignment pattern such as '{default: '0} on an unpacked
# array, so it reads the RTL as Yosys elaborates it, before any mapping.
views="read_liberty -lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
for geometry in 512x32 256x64 512x64 256x32 512x16; do
  views="$views; read_liberty -lib $kit/sg13g2_sram/lib/RM_IHPSG13_1P_${geometry}_c2_bm_bist_slow_1p08V_125C.lib"
done

models="tb/cells/kit_cells.sv $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
for geometry in 512x32 256x64 512x64 256x32 512x16; do
  models="$models $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_${geometry}_c2_bm_bist.v"
done

# build FOLDER RTL_FILES: the bench on these RTL files, in FOLDER/fte_top_four_state.vvp
build() {
  yosys -q -l $1/elaborate.log -p "$views; read_slang $2 --top fte_top; chformal -remove; proc; bwmuxmap; opt_clean; write_verilog -noattr $1/fte_top.v" > /dev/null || {
    echo "FAIL four-state check: Yosys does not elaborate the RTL (see $1/elaborate.log)"
    return 1
  }
  iverilog -g2012 -DFUNCTIONAL -s fte_top_four_state -o $1/fte_top_four_state.vvp \
    $models $1/fte_top.v tests/four_state/fte_top_four_state.sv 2> $1/compile.log || {
    cat $1/compile.log
    echo "FAIL four-state check: Icarus does not compile the design"
    return 1
  }
}

# A run that must fail counts only if it reached its summary line.
expect_failure() {
  if grep -q "^PASS" $1; then
    echo "FAIL four-state check: the run $2 passed"
    exit 1
  fi
  if ! grep -q "^FAIL four-state reset check" $1; then
    echo "FAIL four-state check: the run $2 did not finish (see $1)"
    exit 1
  fi
}

# design as it is
build $out "$rtl" || exit 1
vvp -n $out/fte_top_four_state.vvp | tee $out/reset.log
grep -q "^PASS" $out/reset.log || exit 1

# without reset
vvp -n $out/fte_top_four_state.vvp +no_reset > $out/no_reset.log
expect_failure $out/no_reset.log "without reset"
echo "without reset: $(grep -c '^FAIL' $out/no_reset.log) failures, as it must"

# split_pending without its reset
build $mutant "$mutant_rtl" || exit 1
vvp -n $mutant/fte_top_four_state.vvp > $mutant/run.log
expect_failure $mutant/run.log "without the reset of split_pending"
if ! grep -q "^FAIL unknown output" $mutant/run.log; then
  echo "FAIL four-state check: without the reset of split_pending no output was unknown"
  exit 1
fi
echo "without the reset of split_pending:"
grep "^FAIL" $mutant/run.log
