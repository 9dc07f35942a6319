#!/usr/bin/env python3
"""Builds model_check.sv with Verilator and runs it against expected.hex."""

import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
BUILD = Path(os.environ.get("FTE_BUILD", "/var/cache/seymouria-fte/model-check"))


def main():
    BUILD.mkdir(parents=True, exist_ok=True)
    subprocess.run(["verilator", "--binary", "--timing", "-j", "4", "-Wno-fatal", "--top-module", "model_check",
                    "--Mdir", str(BUILD), str(ROOT / "tb/fte_model_pkg.sv"), str(ROOT / "tests/cases/model_check.sv")],
                   check=True, stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
    run = subprocess.run([str(BUILD / "Vmodel_check")], cwd=ROOT, capture_output=True, text=True)
    summary = [re.fullmatch(r"(\d+) passed, (\d+) failed", line) for line in run.stdout.splitlines()]
    summary = [match for match in summary if match]
    for line in run.stdout.splitlines():
        if not line.startswith("- "):
            print(line)
    if run.returncode != 0 or not summary or summary[-1].group(2) != "0" or summary[-1].group(1) == "0":
        sys.exit(1)


if __name__ == "__main__":
    main()
