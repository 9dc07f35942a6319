#!/usr/bin/env python3
"""Collect the flat timing sessions into summary.txt, and fail on any miss."""
import argparse
import pathlib
import re
import sys

INSERTION_LIMIT_NS = {"slow_1p08V_125C": 5.1}
SKEW_LIMIT_NS = 0.6
LANES = ["u_lane0", "u_lane1", "u_lane2", "u_lane3"]
GROUPS = ["all", "top"] + LANES
STEPS = ["liberty", "netlist", "parasitics", "sdc"]

KEY = re.compile(r"^([a-z_]+)(?:\(([A-Za-z0-9_]+)\))? (-?[0-9.]+(?:e-?[0-9]+)?|-?inf|INF|-INF)$")
NUMBER = re.compile(r"-?[0-9.]+(?:e-?[0-9]+)?$")


def read_results(path, problems):
    values = {}
    if not path.exists():
        problems.append(f"{path}: no results")
        return values
    for number, line in enumerate(path.read_text().splitlines(), 1):
        match = KEY.match(line)
        if not match:
            problems.append(f"{path}:{number}: unparsed line '{line}'")
            continue
        name, index, value = match.groups()
        if not NUMBER.match(value):
            problems.append(f"{path}:{number}: no finite number in '{line}'")
            continue
        values[(name, index)] = float(value)
    return values


def session(folder, corner):
    """Figures and problems of one session."""
    problems = []
    status = folder / "status.txt"
    if not status.exists() or status.read_text().strip() != "0":
        code = status.read_text().strip() if status.exists() else "none"
        problems.append(f"sta exit status {code}")

    # Every line that sta printed is a message from reading, an unannotated
    # net or a failure, none of which a clean run prints.
    log = folder / "sta.log"
    if not log.exists():
        problems.append("no sta.log")
    else:
        for line in log.read_text().splitlines():
            if line.strip():
                problems.append(f"sta.log: {line.strip()}")

    views = folder / "views.txt"
    if not views.exists() or not views.read_text().split():
        problems.append("no views.txt")

    values = read_results(folder / "results.txt", problems)

    def need(name, index=None):
        if (name, index) not in values:
            problems.append(f"missing {name}" + (f"({index})" if index else ""))
            return None
        return values[(name, index)]

    if need("done") != 1:
        problems.append("session did not finish")
    for step in STEPS:
        if need("message_lines", step):
            problems.append(f"{step}: {int(values[('message_lines', step)])} message lines")
    for (name, index) in values:
        if name == "failed":
            problems.append(f"{index} failed")

    if need("annotation", "unannotated_nets"):
        problems.append(f"{int(values[('annotation', 'unannotated_nets')])} nets without parasitics")

    for check in ("setup", "hold"):
        slack = need("slack", check)
        count = need("violations", check)
        if slack is not None and slack < 0:
            problems.append(f"{check} slack {slack:.3f} ns")
        if slack is not None and slack > 1e6:
            problems.append(f"no {check} paths")
        if count:
            problems.append(f"{int(count)} {check} violating endpoints")

    if folder.parent.name == "capture":
        for check in ("setup", "hold"):
            slack = need("scan_enable_slack", check)
            if slack is not None and slack < 0:
                problems.append(f"scan_en {check} slack {slack:.3f} ns")

    for group in GROUPS:
        sinks = need("clk_sinks", group)
        if sinks is not None and sinks < 1:
            problems.append(f"no clk sinks in {group}")
            continue
        skew = need("clk_skew", group)
        need("clk_insertion", group)
        if group not in ("all", "top") and skew is not None and skew > SKEW_LIMIT_NS:
            problems.append(f"clk skew {skew:.3f} ns in {group}, limit {SKEW_LIMIT_NS}")

    skew = values.get(("clk_skew", "all"))
    if skew is not None and skew > SKEW_LIMIT_NS:
        problems.append(f"flat clk skew {skew:.3f} ns, limit {SKEW_LIMIT_NS}")
    insertion = values.get(("clk_insertion", "all"))
    limit = INSERTION_LIMIT_NS.get(corner)
    if insertion is not None and limit is not None and insertion > limit:
        problems.append(f"clk insertion {insertion:.3f} ns, limit {limit}")

    usage = folder / "usage.txt"
    seconds = None
    if usage.exists():
        fields = usage.read_text().split()
        if len(fields) >= 2 and NUMBER.match(fields[-2]):
            seconds = float(fields[-2])
    return values, problems, seconds


def cell(values, name, index=None, digits=3):
    value = values.get((name, index))
    if value is None:
        return "-"
    if digits == 0:
        return str(int(value))
    return f"{value:.{digits}f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    arguments = parser.parse_args()
    output = pathlib.Path(arguments.output)

    header = ["mode", "corner", "setup_ns", "setup_viol", "hold_ns", "hold_viol", "scan_en_setup_ns", "scan_en_hold_ns",
              "insertion_ns", "skew_ns", "top_skew_ns", "lane_skew_ns", "sinks",
              "unannotated", "seconds", "result"]
    rows = [header]
    failures = []
    for mode in arguments.modes:
        for corner in arguments.corners:
            values, problems, seconds = session(output / mode / corner, corner)
            lane_skews = [values[("clk_skew", lane)] for lane in LANES if ("clk_skew", lane) in values]
            rows.append([
                mode, corner,
                cell(values, "slack", "setup"), cell(values, "violations", "setup", 0),
                cell(values, "slack", "hold"), cell(values, "violations", "hold", 0),
                cell(values, "scan_enable_slack", "setup"), cell(values, "scan_enable_slack", "hold"),
                cell(values, "clk_insertion", "all"), cell(values, "clk_skew", "all"),
                cell(values, "clk_skew", "top"),
                f"{max(lane_skews):.3f}" if len(lane_skews) == len(LANES) else "-",
                cell(values, "clk_sinks", "all", 0),
                cell(values, "annotation", "unannotated_nets", 0),
                f"{seconds:.0f}" if seconds is not None else "-",
                "FAIL" if problems else "pass",
            ])
            failures += [f"{mode} {corner}: {problem}" for problem in problems]

    widths = [max(len(row[column]) for row in rows) for column in range(len(header))]
    lines = ["  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows]
    lines.append("")
    lines.append(f"limits: setup and hold slack >= 0, clk insertion <= {INSERTION_LIMIT_NS['slow_1p08V_125C']} ns "
                 f"at slow_1p08V_125C, clk skew <= {SKEW_LIMIT_NS} ns (flat and in each lane)")
    read = sorted({line for folder in output.glob("*/*") if (folder / "views.txt").exists()
                   for line in (folder / "views.txt").read_text().split()})
    lines.append("views read: " + ", ".join(read))
    if failures:
        shown = failures[:200]
        lines += ["", f"FAIL: {len(failures)} problems"] + shown
        if len(failures) > len(shown):
            lines.append(f"... {len(failures) - len(shown)} more")
    else:
        lines += ["", "PASS"]
    text = "\n".join(lines) + "\n"
    (output / "summary.txt").write_text(text)
    print(text, end="")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
