#!/bin/bash
# Proof that fte_peak's look-ahead divider matches the restoring divider it
# replaced, then the same proof on a broken copy, which must fail
set -u
out=${OUT:-build/peak_divider}
here=tests/peak_divider
mkdir -p $out

fail() {
  echo "FAIL peak divider proof: $1"
  exit 1
}

command -v sby > /dev/null || fail "sby is not on PATH"

# The reference is the committed copy, so that the check runs without the
# repository's history.
[ -s $here/fte_peak_restoring.sv ] || fail "$here/fte_peak_restoring.sv is missing"

# prove NAME RTL: the proof with RTL as fte_peak, in $out/NAME; sets status to sby's verdict
prove() {
  local run=$out/$1
  rm -rf $run && mkdir -p $run
  cp $here/peak_divider.sby $here/peak_divider_miter.sv $here/fte_peak_restoring.sv $run/
  cp $2 $run/fte_peak.sv
  (cd $run && sby -f peak_divider.sby) > $run/sby.log 2>&1
  local code=$?
  status=$(awk 'NR == 1 {print $1}' $run/peak_divider/status 2> /dev/null)
  [ -n "$status" ] || status=NONE
  echo "$1: sby exit $code, $status"
  grep -E "summary: +(failed assertion|successful proof)" $run/sby.log
  case $status:$code in
    PASS:0 | FAIL:2) ;;
    *) status="$status (exit $code)" ;;
  esac
}

prove proof rtl/fte_peak.sv
[ "$status" = PASS ] || fail "the proof gave $status (see $out/proof/sby.log)"
grep -q "successful proof by k-induction" $out/proof/sby.log \
  || fail "sby passed without a k-induction proof (see $out/proof/sby.log)"

# broken copy: 3d replaced by d in the look-ahead compare
mutant=$out/fte_peak_mutant.sv
sed "s/>= denominator_triple)/>= 39'(denominator))/" rtl/fte_peak.sv > $mutant
cmp -s rtl/fte_peak.sv $mutant && fail "the mutation did not apply to rtl/fte_peak.sv"
prove mutant $mutant
[ "$status" = FAIL ] || fail "the broken copy gave $status, not a counterexample (see $out/mutant/sby.log)"

echo "PASS peak divider proof: fte_peak's outputs equal the restoring divider's in every cycle after reset, and the broken copy fails"
