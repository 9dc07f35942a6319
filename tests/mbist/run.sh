#!/bin/bash
# March C- memory BIST of the top netlist with the lane netlist in each lane instance
# usage: tests/mbist/run.sh [TOP LANE [PLUSARGS...]]   (netlists as .v or .odb)
# TEST_MAP_TABLES names tables that scripts/test_map.py wrote for other netlists than the map's
set -u
check="memory BIST simulation"
out=${OUT:-build/mbist_sim}
source tests/scan/common.sh

top_source=${1:-$(newest_database build/fte_top)}
lane_source=${2:-$(newest_database build/fte_lane)}
shift $(($# < 2 ? $# : 2))
echo "netlists: $top_source, $lane_source"
write_netlist fte_top $top_source
write_netlist fte_lane $lane_source

write_models
build fte_top_mbist_tb $models $out/fte_lane.v $out/fte_top.v tests/mbist/fte_top_mbist_tb.sv
simulate fte_top_mbist_tb "$@"
grep -q "^PASS memory BIST simulation" $out/simulation.log || fail "see $out/simulation.log"

# the instructions and status bits as simulated against the test access map
python3 tests/scan/check_map.py mbist --log $out/simulation.log ${TEST_MAP_TABLES:+--generated $TEST_MAP_TABLES} \
  | tee $out/map.log
[ ${PIPESTATUS[0]} -eq 0 ] || fail "the simulation and the test access map differ (see $out/map.log)"
echo "PASS memory BIST: all 19 memories passed March C- through the TAP"
