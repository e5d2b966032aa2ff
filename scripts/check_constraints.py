#!/usr/bin/env python3
# ============================================================================
# check_constraints.py: unconstrained endpoints, unmatched names, supplies
# ============================================================================

import re
import sys
from pathlib import Path

level = sys.argv[1]
stage = sys.argv[2] if len(sys.argv) > 2 else "3_place"
build = Path("build") / level
report = build / f"{stage}_report"
failures = []

# Unconstrained endpoints and other timing setup faults
setup = (report / "check_setup.txt").read_text().strip()
if setup:
    failures.append("check_setup:\n" + setup)

# SDC names that match nothing, in every stage that read the SDC
unmatched = re.compile(r"\[WARNING STA-\d+\].*(not found|matches no|no .* objects)", re.IGNORECASE)
for log in sorted(build.glob("[0-9]_*.log")):
    for line in log.read_text(errors="replace").splitlines():
        if unmatched.search(line):
            failures.append(f"{log.name}: {line.strip()}")

# Supplies
summary = dict(line.split(None, 1) for line in (report / "summary.txt").read_text().splitlines() if line.strip())
if int(summary["unpowered"]) != 0:
    failures.append(f"{summary['unpowered']} supply pins or grids unconnected")

for failure in failures:
    print(f"check_constraints {level}: {failure}")
print(f"check_constraints {level}: {'FAIL' if failures else 'PASS'}")
sys.exit(1 if failures else 0)
