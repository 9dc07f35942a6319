#!/bin/bash
# Scan shift simulation of the top netlist with the lane netlist in each lane instance
# usage: tests/scan/run.sh [TOP LANE [TOP_MAP LANE_MAP [PLUSARGS...]]]   (netlists as .v or .odb)
# TEST_MAP_TABLES names tables that scripts/test_map.py wrote for other netlists than the map's
set -u
check="scan simulation"
out=${OUT:-build/scan_sim}
source tests/scan/common.sh

top_source=${1:-$(newest_database build/fte_top)}
lane_source=${2:-$(newest_database build/fte_lane)}
top_map=${3:-build/fte_top/scan_chains.txt}
lane_map=${4:-build/fte_lane/scan_chains.txt}
shift $(($# < 4 ? $# : 4))
echo "netlists: $top_source, $lane_source"
echo "chain maps: $top_map, $lane_map"
write_netlist fte_top $top_source
write_netlist fte_lane $lane_source
for level in top lane; do
  map=${level}_map
  [ -f "${!map}" ] || fail "no chain map for fte_$level ('${!map}')"
  [ "${!map}" -ef $out/fte_${level}_chains.txt ] || cp ${!map} $out/fte_${level}_chains.txt
done

# chains in the netlists, and the tables for the testbench
python3 tests/scan/scan_chains.py --top $out/fte_top.v --lane $out/fte_lane.v --top-map $out/fte_top_chains.txt \
  --lane-map $out/fte_lane_chains.txt --liberty $liberty --tables $out/chains.svh.new --summary $out/chains.json \
  | tee $out/structure.log
structure=${PIPESTATUS[0]}
[ -s $out/chains.svh.new ] || fail "no chain tables"
replace_if_changed $out/chains.svh.new $out/chains.svh

write_models
build fte_top_scan_tb $models $out/fte_lane.v $out/fte_top.v tests/scan/fte_top_scan_tb.sv
simulate fte_top_scan_tb "$@"
grep -q "^PASS scan simulation" $out/simulation.log || fail "see $out/simulation.log"
[ $structure -eq 0 ] || fail "the chain structure has faults"

# the chains as simulated against the test access map
python3 tests/scan/check_map.py scan --log $out/simulation.log --tables $out/chains.svh --summary $out/chains.json \
  ${TEST_MAP_TABLES:+--generated $TEST_MAP_TABLES} | tee $out/map.log
[ ${PIPESTATUS[0]} -eq 0 ] || fail "the simulation and the test access map differ (see $out/map.log)"
echo "PASS scan: every chain shifted, loaded, captured and unloaded through the top ports"
