# Netlists and models for the netlist simulations, sourced by tests/scan/run.sh
# and tests/mbist/run.sh after they set check and out

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
liberty=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
mkdir -p $out
start=$SECONDS

fail() {
  echo "FAIL $check: $*"
  exit 1
}

# Generated files are replaced only when they change, so that Verilator
# skips a build whose inputs are the same.
replace_if_changed() {
  cmp -s $1 $2 && rm $1 || mv $1 $2
}

# The newest database after chain stitching
newest_database() {
  ls -t $1/*.odb 2>/dev/null | grep -v '/floorplan\.odb$' | head -n 1
}

# write_netlist LEVEL SOURCE: $out/LEVEL.v from a netlist or a database
write_netlist() {
  local level=$1 source=$2
  [ -n "$source" ] && [ -f "$source" ] || fail "no netlist or database for $level ('$source')"
  case $source in
    *.odb)
      DATABASE=$source NETLIST=$out/$level.v.new openroad -no_init -no_splash -exit -threads 1 \
        tests/scan/write_netlist.tcl > $out/$level.write.log 2>&1 && [ -s $out/$level.v.new ] ||
        fail "cannot write $level.v from $source (see $out/$level.write.log)" ;;
    *)
      cp $source $out/$level.v.new ;;
  esac
  replace_if_changed $out/$level.v.new $out/$level.v
}

# SRAM_CORE stands in for the kit's behavioural SRAM core in the BIST fault runs
write_models() {
  python3 tests/scan/cell_models.py $liberty $out/cells.sv.new tb/cells/kit_cells.sv || fail "no cell models"
  replace_if_changed $out/cells.sv.new $out/cells.sv
  models="$out/cells.sv tb/cells/kit_cells.sv ${SRAM_CORE:-$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v}"
  for geometry in 512x32 256x64 512x64 256x32 512x16; do
    models="$models $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_${geometry}_c2_bm_bist.v"
  done
}

# build TOP FILES...: Verilator binary $out/obj/VTOP. Optimizing the C++ of
# about 100,000 cells would take longer than the whole run.
build() {
  local top=$1
  shift
  timeout ${BUILD_SECONDS:-1200} verilator --binary --timing -j 4 --threads 1 --timescale 1ns/1ps \
    -Wno-fatal -Wno-lint -Wno-style -fno-dfg -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    -DFUNCTIONAL --top-module $top -Mdir $out/obj +incdir+$out +incdir+tests/scan "$@" \
    > $out/verilator.log 2>&1 || {
    grep -m 10 "%Error" $out/verilator.log
    fail "the testbench does not build (see $out/verilator.log)"
  }
  echo "built in $((SECONDS - start)) s"
}

# simulate TOP PLUSARGS...: the run's log in $out/simulation.log
simulate() {
  local top=$1
  shift
  timeout ${SIM_SECONDS:-600} $out/obj/V$top "$@" > $out/simulation.log 2>&1
  local status=$?
  grep -v "^- \|^$\|Verilog \$finish" $out/simulation.log
  echo "run time $((SECONDS - start)) s"
  [ $status -ne 124 ] || fail "time-out after ${SIM_SECONDS:-600} s"
}
