#!/bin/bash
# Strict antenna run of the kit's KLayout deck on a GDS
set -u -o pipefail

if [ $# -ne 3 ]; then
    echo "usage: $0 GDS TOPCELL OUTDIR" >&2
    exit 2
fi
gds=$1
topcell=$2
out=$3
scripts=$(cd "$(dirname "$0")" && pwd)

fail() {
    echo "antenna_strict: FAIL $*"
    exit 1
}

# Inputs and tools
[ -f "$gds" ] || fail "no GDS at $gds"
command -v klayout >/dev/null || fail "klayout is not on PATH"
[ -n "${PYTHON_EXE:-}" ] && command -v "$PYTHON_EXE" >/dev/null || fail "PYTHON_EXE does not name a Python with the klayout module"
decks=${PDK_ROOT:-}/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
[ -f "$decks/antenna.drc" ] || fail "no antenna deck under $decks"
mkdir -p "$out" || fail "cannot make $out"

# The deck takes a relative report path from the GDS's folder.
gds=$(realpath "$gds")
out=$(realpath "$out")

# Strict deck
# The deck is written outside the kit, so its script_dir is pinned to the
# kit's folder, where it reads the rule values.
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$decks'|" \
    "$decks/antenna.drc" >"$out/strict.drc" || fail "sed on the kit's antenna deck failed"

# Deck changes
# Exactly these four lines may differ from the kit's deck. Anything else
# means the kit's deck has changed and the edits must be looked at again.
{
    echo "script_dir = '$decks'"
    cat <<'EOF'
{ "d" => diode, var => eval(layer.to_s) },
"put('#{ratio_name}', area(d) > 0.16 ? 0 : area(#{var}) / area)"
diode_presence = evaluate_nets(gate, { 'd' => diode }, "put('has_diode', 0)")
EOF
} | sort >"$out/strict_expected.txt"
diff "$decks/antenna.drc" "$out/strict.drc" | sed -n 's/^> *//p' | sort >"$out/strict_changed.txt"
[ "$(diff "$decks/antenna.drc" "$out/strict.drc" | grep -c '^<')" -eq 4 ] \
    && cmp -s "$out/strict_expected.txt" "$out/strict_changed.txt" \
    || fail "the strict deck does not differ from the kit's deck as expected (see $out/strict_changed.txt)"

# KLayout run
rm -f "$out/antenna.lyrdb"
start=$(date +%s)
klayout -b -r "$out/strict.drc" \
    -rd input="$gds" -rd topcell="$topcell" -rd report="$out/antenna.lyrdb" \
    -rd threads="${ANTENNA_THREADS:-2}" >"$out/klayout.log" 2>&1
status=$?
echo "antenna_strict: klayout took $(($(date +%s) - start)) s"
[ "$status" -eq 0 ] || fail "klayout exited with status $status (see $out/klayout.log)"
[ -s "$out/antenna.lyrdb" ] || fail "klayout wrote no report (see $out/klayout.log)"

# Report
"$PYTHON_EXE" "$scripts/antenna_strict.py" "$out/antenna.lyrdb" "$topcell" >"$out/antenna_strict.txt"
status=$?
cat "$out/antenna_strict.txt"
case "$status:$(tail -n 1 "$out/antenna_strict.txt")" in
    "0:antenna_strict: PASS "*) exit 0 ;;
    "1:antenna_strict: FAIL "*) exit 1 ;;
esac
fail "the report reader stopped with status $status"
