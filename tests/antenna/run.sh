#!/bin/bash
# Strict antenna check on drawn gates, each of which must give its verdict
set -u
out=$(realpath -m ${OUT:-build/antenna_test})
decks=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
mkdir -p $out

fail() {
  echo "FAIL antenna test: $*"
  exit 1
}

"$PYTHON_EXE" tests/antenna/layout.py $out/cases.gds || fail "the layout generator failed"

# check CASE VERDICT LINE
# The verdict counts only with LINE among the output lines (spaces
# squeezed), so that a FAIL comes from the drawn fault.
check() {
  scripts/antenna_strict.sh $out/cases.gds $1 $out/$1 > $out/$1.txt
  status=$?
  tr -s ' ' < $out/$1.txt > $out/$1.lines
  verdict=$(tail -n 1 $out/$1.lines | sed -n 's/^antenna_strict: \(PASS\|FAIL\) .*/\1/p')
  [ "$verdict" = "$2" ] || fail "$1 gave '${verdict:-no verdict}', not $2 (see $out/$1.txt)"
  [ "$status" = "$([ "$2" = PASS ] && echo 0 || echo 1)" ] || fail "$1 gave $2 with exit status $status"
  grep -qxF "$3" $out/$1.lines || fail "$1 has no line '$3' (see $out/$1.txt)"
  echo "$1: $2, $3"
}

check plate FAIL "FAIL Ant.b_Metal2 ratio 800.72 at (101.000, 50.500) um, (1.000, 0.500) in plate_device"
check diode PASS "antenna_strict: PASS 0 failing, 0 standing within 1.1 times the limit, 31 rules, top cell diode"
check high_diode FAIL "FAIL Ant.b_Metal2 ratio 800.72 at (101.000, 50.500) um"
check standing PASS "stands Ant.b_TopMetal2 ratio 208.72 at (101.000, 50.500) um, (1.000, 0.500) in standing_device"
check over FAIL "FAIL Ant.b_Metal2 ratio 230.72 at (149.500, 101.000) um, (1.000, 0.500) in over_device"
check via FAIL "FAIL Ant.d_Via1 ratio 25.92 at (101.000, 50.500) um, (1.000, 0.500) in via_device"
check poly FAIL "FAIL Ant.a ratio 243.30 at (101.000, 43.500) um, (1.000, -6.500) in poly_device"

# kit deck on the plate and the high diode
# The kit's deck counts the diode that only Metal3 joins, so it must pass
# the high diode, or the strict deck is not what tells the two apart.
kit() {
  mkdir -p $out/kit_$1
  klayout -b -r $decks/antenna.drc -rd input=$out/cases.gds -rd topcell=$1 \
    -rd report=$out/kit_$1/antenna.lyrdb -rd threads=2 > $out/kit_$1/klayout.log 2>&1 \
    || fail "the kit's deck stopped on $1 (see $out/kit_$1/klayout.log)"
  "$PYTHON_EXE" scripts/antenna_strict.py $out/kit_$1/antenna.lyrdb $1 > $out/kit_$1/antenna_strict.txt
  tail -n 1 $out/kit_$1/antenna_strict.txt | grep -q "^antenna_strict: $2 " \
    || fail "the kit's deck did not give $2 on $1 (see $out/kit_$1/antenna_strict.txt)"
  echo "$1 on the kit's deck: $(tail -n 1 $out/kit_$1/antenna_strict.txt)"
}

kit plate FAIL
kit high_diode PASS

# truncated report
head -c 4000 $out/plate/antenna.lyrdb > $out/truncated.lyrdb
"$PYTHON_EXE" scripts/antenna_strict.py $out/truncated.lyrdb plate > $out/truncated.txt
grep -q "^antenna_strict: FAIL report not read" $out/truncated.txt \
  || fail "a truncated report was read (see $out/truncated.txt)"
echo "truncated report: $(cat $out/truncated.txt)"

# kit deck that the edits no longer match
# The has_diode line is changed in a copy of the deck under the output
# folder, so one of the three edits finds nothing and the run must stop.
changed_kit=$out/changed_kit/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
mkdir -p $changed_kit
sed 's/area(d) > 0.16 ? 1 : 0/area(d) >= 0.16 ? 1 : 0/' $decks/antenna.drc > $changed_kit/antenna.drc
cmp -s $decks/antenna.drc $changed_kit/antenna.drc && fail "the has_diode line was not changed in the copy"
PDK_ROOT=$out/changed_kit scripts/antenna_strict.sh $out/cases.gds plate $out/changed > $out/changed.txt
grep -q "^antenna_strict: FAIL the strict deck does not differ" $out/changed.txt \
  || fail "a changed kit deck was run (see $out/changed.txt)"
echo "changed kit deck: $(cat $out/changed.txt)"

echo "PASS antenna test: 7 drawn cases give their verdicts, the kit's deck fails the plate and passes the high diode, a truncated report and a changed deck fail"
