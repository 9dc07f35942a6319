#!/bin/bash
# Four-state reset check of fte_top in Icarus, then the same run without
# reset, which must fail
set -u
out=${OUT:-build/four_state}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p $out

rtl=$(python3 -c 'import json; print(" ".join(json.load(open("designs/fte_top.json"))["files"]))')

# Icarus takes no assignment pattern such as '{default: '0} on an unpacked
# array, so it reads the RTL as Yosys elaborates it, before any mapping.
views="read_liberty -lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
for geometry in 512x32 256x64 512x64 256x32 512x16; do
  views="$views; read_liberty -lib $kit/sg13g2_sram/lib/RM_IHPSG13_1P_${geometry}_c2_bm_bist_slow_1p08V_125C.lib"
done
yosys -q -l $out/elaborate.log -p "$views; read_slang $rtl --top fte_top; chformal -remove; proc; bwmuxmap; opt_clean; write_verilog -noattr $out/fte_top.v" > /dev/null || {
  echo "FAIL four-state check: Yosys does not elaborate the RTL (see $out/elaborate.log)"
  exit 1
}

models="tb/cells/kit_cells.sv $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
for geometry in 512x32 256x64 512x64 256x32 512x16; do
  models="$models $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_${geometry}_c2_bm_bist.v"
done
iverilog -g2012 -DFUNCTIONAL -s fte_top_four_state -o $out/fte_top_four_state.vvp \
  $models $out/fte_top.v tests/four_state/fte_top_four_state.sv 2> $out/compile.log || {
  cat $out/compile.log
  echo "FAIL four-state check: Icarus does not compile the design"
  exit 1
}

vvp -n $out/fte_top_four_state.vvp | tee $out/reset.log
grep -q "^PASS" $out/reset.log || exit 1

vvp -n $out/fte_top_four_state.vvp +no_reset > $out/no_reset.log
if grep -q "^PASS" $out/no_reset.log; then
  echo "FAIL four-state check: the run without reset passed"
  exit 1
fi
echo "without reset: $(grep -c '^FAIL' $out/no_reset.log) failures, as it must"
