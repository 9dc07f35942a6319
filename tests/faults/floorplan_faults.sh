#!/bin/bash
# Each fault must make scripts/check_floorplan.tcl fail at the named check,
# and each edit that leaves the block correct must pass.
set -u
design=${DESIGN:-fte_lane}
folder=build/faults/$design
openroad="openroad -no_init -no_splash -exit"
mkdir -p $folder
status=0

expect() {
  local name=$1 check=$2
  shift 2
  if env DESIGN=$design "$@" $openroad scripts/check_floorplan.tcl > $folder/$name.log 2>&1; then
    echo "fault $name: not detected"
    status=1
  elif grep -q "^$check .*FAIL$" $folder/$name.log; then
    echo "fault $name: detected by $check"
  else
    echo "fault $name: failed, but not at $check (see $folder/$name.log)"
    status=1
  fi
}

# a block that is still correct must pass
expect_pass() {
  local name=$1
  shift
  if env DESIGN=$design "$@" $openroad scripts/check_floorplan.tcl > $folder/$name.log 2>&1; then
    echo "$name $design: passes"
  else
    echo "$name $design: fails (see $folder/$name.log)"
    status=1
  fi
}

expect_pass clean

for fault in rotated_macro loose_core broken_chain other_scan_flop unchained_scan_flop buffered_chain open_buffer \
  inverter_pair inverted_chain; do
  DESIGN=$design FAULT=$fault OUTPUT=$folder/$fault.odb $openroad tests/faults/floorplan_faults.tcl > $folder/$fault.make.log 2>&1 || {
    echo "fault $fault: could not be made (see $folder/$fault.make.log)"
    status=1
  }
done

expect rotated_macro orientation PLACED_DB=$folder/rotated_macro.odb
expect loose_core utilization FLOORPLAN_DB=$folder/loose_core.odb
expect broken_chain chain_count PLACED_DB=$folder/broken_chain.odb

# chains through other scan flop types, buffers and inverters
expect_pass other_scan_flop PLACED_DB=$folder/other_scan_flop.odb
expect unchained_scan_flop chain_cover PLACED_DB=$folder/unchained_scan_flop.odb
expect_pass buffered_chain PLACED_DB=$folder/buffered_chain.odb
expect open_buffer chain_count PLACED_DB=$folder/open_buffer.odb
expect_pass inverter_pair PLACED_DB=$folder/inverter_pair.odb
expect inverted_chain chain_polarity PLACED_DB=$folder/inverted_chain.odb

sed -e 's/^set sram_halo .*/set sram_halo 10.0/' flow/$design/setup.tcl > $folder/small_halo.tcl
expect small_halo halo_setting SETTINGS=$folder/small_halo.tcl

sed -e 's/^set chain_count .*/set chain_count 2/' flow/$design/setup.tcl > $folder/two_chains.tcl
expect two_chains chain_setting SETTINGS=$folder/two_chains.tcl

expect missing_database inputs PLACED_DB=$folder/missing.odb

# channels exist only where hardened blocks stand side by side
if [ "$design" = fte_top ]; then
  DESIGN=$design FAULT=wide_channel OUTPUT=$folder/wide_channel.odb $openroad tests/faults/floorplan_faults.tcl > $folder/wide_channel.make.log 2>&1 || {
    echo "fault wide_channel: could not be made (see $folder/wide_channel.make.log)"
    status=1
  }
  expect wide_channel channel PLACED_DB=$folder/wide_channel.odb
fi

exit $status
