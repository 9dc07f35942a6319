#!/usr/bin/env python3
"""Sum up the CI checks: each sign-off check and each own check is one test."""
import json
import pathlib
import sys

out = pathlib.Path(sys.argv[1])
passed = 0
failed = 0

# checks that each sign-off step must have run, by the end of its folder's name
EXPECTED = {
    "_bench": {"lock", "design", "bench", "coverage"},
    "_mutants": {"mutants"},
    "_early": {"lock", "sdc", "constrained", "exceptions"},
}

# sign-off reports
for report in sorted(out.glob("*/report.json")):
    data = json.loads(report.read_text())
    step = report.parent.name
    for suffix, names in EXPECTED.items():
        if step.endswith(suffix):
            for name in sorted(names - set(data["checks"])):
                print(f"{step}:{name:<12} not run")
                failed += 1
    for name, check in data["checks"].items():
        status = check["status"]
        print(f"{report.parent.name}:{name:<12} {status}")
        if status in ("pass", "n/a"):
            passed += 1
        else:
            failed += 1

# own checks: one line 'NAME PASS' or 'NAME FAIL' in a .result file
for result in sorted(out.glob("*.result")):
    words = result.read_text().split()
    status = words[-1] if words else "FAIL"
    print(f"{result.stem:<24} {status}")
    if status == "PASS":
        passed += 1
    else:
        failed += 1

# a step that left no report counts as failed
for marker in sorted(out.glob("*.started")):
    if not (out / marker.stem / "report.json").exists() and not (out / f"{marker.stem}.result").exists():
        print(f"{marker.stem:<24} no report")
        failed += 1

print(f"{passed} passed, {failed} failed")
sys.exit(1 if failed or passed == 0 else 0)
