#!/bin/bash
# A stuck cell in one memory must fail tests/mbist/run.sh with exactly that
# memory's fail bit, and a run that cannot finish must fail as well.
# usage: tests/mbist/faults.sh TOP LANE   (netlists as .v or .odb)
set -u
top=${1:-build/mbist_sim/fte_top.v}
lane=${2:-build/mbist_sim/fte_lane.v}
folder=build/mbist_sim/faults
mkdir -p $folder
status=0

# stuck NAME MEMORY PLUSARGS...: the run fails on memory MEMORY alone
stuck() {
  local name=$1 memory=$2
  shift 2
  SRAM_CORE=tests/mbist/stuck_sram_core.sv OUT=build/mbist_sim/stuck tests/mbist/run.sh $top $lane "$@" \
    > $folder/$name.log 2>&1 && {
    echo "fault $name: not detected"
    status=1
    return
  }
  local failing=$(grep "^FAULT memory" $folder/$name.log | awk '{print $3}' | tr '\n' ' ')
  if [ "$failing" = "$memory " ]; then
    echo "fault $name: detected, $(grep -m 1 '^FAULT memory' $folder/$name.log)"
  else
    echo "fault $name: failing memories '$failing', expected $memory (see $folder/$name.log)"
    status=1
  fi
}

stuck resampler_one 0 +stuck_memory=dut.u_resampler. +stuck_address=77 +stuck_bit=3 +stuck_value=1
stuck lane1_model_one 7 +stuck_memory=u_lane1.u_model. +stuck_address=300 +stuck_bit=63 +stuck_value=1
stuck lane2_trig_zero 12 +stuck_memory=u_lane2.u_trig. +stuck_address=255 +stuck_bit=0 +stuck_value=0
stuck lane3_buffer1_zero 18 +stuck_memory=u_lane3.g_spectrum[1]. +stuck_address=511 +stuck_bit=15 +stuck_value=0

# runs that cannot finish
expect() {
  local name=$1 pattern=$2
  shift 2
  if "$@" > $folder/$name.log 2>&1; then
    echo "fault $name: not detected"
    status=1
  elif grep -q "$pattern" $folder/$name.log; then
    echo "fault $name: detected, $(grep -m 1 "$pattern" $folder/$name.log)"
  else
    echo "fault $name: failed, but without '$pattern' (see $folder/$name.log)"
    status=1
  fi
}

expect missing_netlist "FAIL memory BIST simulation: no netlist" env OUT=$folder/missing tests/mbist/run.sh $folder/none.v $lane
expect time_out "FAIL memory BIST simulation: time-out" env SIM_SECONDS=0.5 tests/mbist/run.sh $top $lane

exit $status
