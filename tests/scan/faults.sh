#!/bin/bash
# Each scan fault, made in a copy of a netlist, must fail tests/scan/run.sh or its
# structure check, and a run that cannot finish must fail as well.
# usage: tests/scan/faults.sh TOP.v LANE.v TOP_MAP LANE_MAP   (as written by tests/scan/run.sh)
set -u
top=${1:-build/scan_sim/fte_top.v}
lane=${2:-build/scan_sim/fte_lane.v}
top_map=${3:-build/scan_sim/fte_top_chains.txt}
lane_map=${4:-build/scan_sim/fte_lane_chains.txt}
folder=build/scan_sim/faults
liberty=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
mkdir -p $folder
status=0

# expect NAME PATTERN COMMAND...: the command fails and prints PATTERN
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

structure() {
  python3 tests/scan/scan_chains.py --top $1 --lane $2 --top-map $top_map --lane-map $lane_map \
    --liberty $liberty --tables $folder/chains.svh
}

for fault in swapped_order missing_lockup short_chain synchronizer_end unreadable; do
  python3 tests/scan/make_fault.py $fault $top $folder/$fault.v $top_map || status=1
done
python3 tests/scan/make_fault.py broken_link $lane $folder/broken_link.v $lane_map || status=1

# seen by the structure check alone
expect missing_lockup "FAULT .*no lockup latch" structure $folder/missing_lockup.v $lane
expect short_chain "FAULT .*under 95%" structure $folder/short_chain.v $lane
expect synchronizer_end "FAULT .*ends on a synchronizer first stage" structure $folder/synchronizer_end.v $lane

# seen by the simulation as well
expect broken_link "FAULT flush chain" env OUT=$folder/broken_link tests/scan/run.sh $top $folder/broken_link.v $top_map $lane_map
expect swapped_order "FAULT flush load chain 2 " env OUT=$folder/swapped_order tests/scan/run.sh $folder/swapped_order.v $lane $top_map $lane_map

# the shift needs SCAN_MODE from the TAP
expect no_scan_mode "FAIL scan simulation" tests/scan/run.sh $top $lane $top_map $lane_map +no_scan_mode

# the capture mode's bounds on the ring inputs and rst_n hold only while they stay still
expect ring_in_in_capture "FAULT ring inputs changed" tests/scan/run.sh $top $lane $top_map $lane_map +ring_in_in_capture
expect rst_n_in_capture "FAULT rst_n changed" tests/scan/run.sh $top $lane $top_map $lane_map +rst_n_in_capture

# the capture mode's bound on scan_en holds only with its settle time before each clk edge
expect scan_en_late "FAULT scan_en moved" tests/scan/run.sh $top $lane $top_map $lane_map +scan_en_late

# runs that cannot finish
expect missing_netlist "FAIL scan simulation: no netlist" env OUT=$folder/missing tests/scan/run.sh $folder/none.v $lane $top_map $lane_map
expect unreadable "FAIL scan structure: .*cannot read" env OUT=$folder/unreadable tests/scan/run.sh $folder/unreadable.v $lane $top_map $lane_map
expect time_out "FAIL scan simulation: time-out" env SIM_SECONDS=0.5 tests/scan/run.sh $top $lane $top_map $lane_map

exit $status
