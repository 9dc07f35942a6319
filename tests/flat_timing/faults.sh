#!/usr/bin/env bash
# Faults that the flat timing run must catch, each made from its own inputs
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

source tests/flat_timing/inputs.sh
FAULTS=${FAULTS:-build/flat_timing_faults}
corner=slow_1p08V_125C
mode=func

rm -rf "$FAULTS"
mkdir -p "$FAULTS"
for file in "$LANE_NETLIST" "$TOP_NETLIST" "$LANE_SPEF_DIR/final_extracted_$corner.spef" "$TOP_SPEF_DIR/final_extracted_$corner.spef"; do
  if [[ ! -s $file ]]; then
    echo "faults: missing $file" >&2
    exit 1
  fi
done

# bad inputs: a net inside the lane left out of the lane's SPEF, a net that
# a lane drives left out of the top's, three delay cells ahead of one leaf
# of the lane's clock tree, an SDC line that matches nothing, and a scan_en
# settle time of two clk periods in capture
mkdir -p "$FAULTS/inputs/lane" "$FAULTS/inputs/top"
python3 - "$LANE_NETLIST" "$LANE_SPEF_DIR/final_extracted_$corner.spef" "$TOP_SPEF_DIR/final_extracted_$corner.spef" \
  "$FAULTS/inputs" "$corner" <<'EOF'
import pathlib
import re
import sys

netlist, lane_spef, top_spef, output, corner = sys.argv[1:]
output = pathlib.Path(output)


def drop_net(source, target, wanted):
    """Write the SPEF without the first net that wanted() accepts."""
    text = pathlib.Path(source).read_text()
    names = dict(re.findall(r"^(\*\d+) (\S+)$", text.split("*PORTS", 1)[0], re.M)) if "*NAME_MAP" in text else {}
    resolve = lambda token: re.sub(r"^\*\d+", lambda m: names.get(m.group(0), m.group(0)), token)
    ports = set()
    if "*PORTS" in text:
        block = text.split("*PORTS", 1)[1].split("*D_NET", 1)[0]
        ports = {resolve(line.split()[0]) for line in block.splitlines() if line.strip()}
    for match in re.finditer(r"^\*D_NET (\S+) .*?^\*END\n", text, re.M | re.S):
        name = resolve(match.group(1))
        connections = [(resolve(pin), direction) for pin, direction in re.findall(r"^\*I (\S+) ([IOB])", match.group(0), re.M)]
        if name not in ports and wanted(connections):
            pathlib.Path(target).write_text(text[:match.start()] + text[match.end():])
            return name
    sys.exit(f"faults: no net to drop from {source}")


def inner(connections):
    directions = [direction for pin, direction in connections]
    return directions.count("O") == 1 and "I" in directions


def from_lane(connections):
    drivers = [pin for pin, direction in connections if direction == "O"]
    return len(drivers) == 1 and re.match(r"u_lane\d+:", drivers[0]) and len(connections) > 1


dropped = [drop_net(lane_spef, output / "lane" / f"final_extracted_{corner}.spef", inner),
           drop_net(top_spef, output / "top" / f"final_extracted_{corner}.spef", from_lane)]
(output / "dropped_nets.txt").write_text("\n".join(dropped) + "\n")

# A leaf buffer of the lane's tree drives a chain of delay cells, and the
# chain's end takes over the leaf net.
verilog = pathlib.Path(netlist).read_text()
leaf = re.search(r"^ (sg13g2_\w+) (clkbuf_leaf_\w+) \(\.A\(([^)]+)\),\s*\.X\(([^)]+)\)\);", verilog, re.M)
if leaf is None:
    sys.exit("faults: no leaf buffer of the clock tree in the lane netlist")
net = leaf.group(4)
chain = [f"fault_delay_{index}" for index in range(3)] + [net]
cells = "".join(f" sg13g2_dlygate4sd3_1 fault_delay_cell_{index} (.A({chain[index]}), .X({chain[index + 1]}));\n"
                for index in range(3))
wires = "".join(f" wire {name};\n" for name in chain[:3])
replaced = leaf.group(0).replace(f".X({net})", f".X({chain[0]})")
verilog = verilog.replace(leaf.group(0), replaced + "\n" + cells, 1)
verilog = re.sub(r"^(module fte_lane \(.*?\);\n)", lambda m: m.group(1) + wires, verilog, count=1, flags=re.M | re.S)
(output / "fte_lane_delayed.v").write_text(verilog)
(output / "delayed_leaf.txt").write_text(f"{leaf.group(2)} {net}\n")
EOF
sed -e '$a\' "$SDC" > "$FAULTS/inputs/fte_top_bad.sdc"
echo 'set_false_path -to [get_pins u_lane0/no_such_pin]' >> "$FAULTS/inputs/fte_top_bad.sdc"

sed -e 's/^\( *set scan_enable_settle\) 3$/\1 2/' "$SDC" > "$FAULTS/inputs/fte_top_short_settle.sdc"
if cmp -s "$SDC" "$FAULTS/inputs/fte_top_short_settle.sdc"; then
  echo "faults: no scan_en settle time to shorten in $SDC" >&2
  exit 1
fi

# each fault alone against the good inputs, at one mode and corner
faulty() {
  local name=$1
  shift
  env OUTPUT="$FAULTS/$name" MODES=$mode CORNERS=$corner JOBS=1 \
    LANE_NETLIST="$LANE_NETLIST" TOP_NETLIST="$TOP_NETLIST" \
    LANE_SPEF_DIR="$LANE_SPEF_DIR" TOP_SPEF_DIR="$TOP_SPEF_DIR" "$@" \
    tests/flat_timing/run.sh > "$FAULTS/$name.log" 2>&1
}
export -f faulty
export FAULTS mode corner SDC LANE_NETLIST TOP_NETLIST LANE_SPEF_DIR TOP_SPEF_DIR

faulty good & good=$!
faulty missing_file TOP_NETLIST="$FAULTS/inputs/no_such.v" & missing=$!
faulty spef_nets LANE_SPEF_DIR="$FAULTS/inputs/lane" TOP_SPEF_DIR="$FAULTS/inputs/top" & spef=$!
faulty clock_delay LANE_NETLIST="$FAULTS/inputs/fte_lane_delayed.v" & delay=$!
faulty sdc_warning SDC="$FAULTS/inputs/fte_top_bad.sdc" & sdc=$!
faulty scan_enable_settle SDC="$FAULTS/inputs/fte_top_short_settle.sdc" MODES=capture & settle=$!

# Each run must fail, and its summary must name the fault, which the run
# on the good inputs must not show.
failed=0
wait "$good" || true
if [[ ! -s $FAULTS/good/summary.txt ]]; then
  echo "FAIL: no summary from the good inputs"
  failed=1
fi
require_caught() {
  local name=$1 process=$2 pattern=$3
  if wait "$process"; then
    echo "FAIL: $name passed the flat timing run"
    failed=1
  elif ! grep -Eq "$pattern" "$FAULTS/$name/summary.txt" 2>/dev/null; then
    echo "FAIL: $name failed, but its summary does not show /$pattern/"
    failed=1
  elif grep -Eq "$pattern" "$FAULTS/good/summary.txt" 2>/dev/null; then
    echo "FAIL: the good inputs show /$pattern/ too, so $name proves nothing"
    failed=1
  else
    echo "caught: $name ($(grep -Em 1 "$pattern" "$FAULTS/$name/summary.txt"))"
  fi
}
require_caught missing_file $missing "missing inputs"
# one net in each of the four lane copies, and one at the top
require_caught spef_nets $spef ": 5 nets without parasitics"
require_caught clock_delay $delay "clk skew [0-9.]+ ns in u_lane[0-3]"
require_caught sdc_warning $sdc "sdc: [1-9][0-9]* message lines"
require_caught scan_enable_settle $settle "scan_en setup slack -[0-9.]+ ns"
exit $failed
