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


def drivers_of(level, stage):
    drivers = {}
    path = Path("build") / level / f"{stage}_report" / "drivers.txt"
    for line in path.read_text().splitlines():
        words = line.split()
        if len(words) >= 4:
            drivers.setdefault(words[0], []).append((words[-2], words[-1]))
    return drivers


def tie_cell(level, stage, port, seen=()):
    # A hardened block's output pin is followed into the placed block, whose
    # abstract the top reads
    for master, pin in drivers_of(level, stage).get(port, []):
        if re.match(r"TIE(HI|LO)", master):
            return master
        if (Path("build") / master / "3_place_report" / "drivers.txt").exists() and master not in seen:
            inner = tie_cell(master, "3_place", pin, seen + (level,))
            if inner:
                return f"{master}/{inner}"
    return None


# Outputs tied to a constant, each listed in the config with its reason
config = Path(f"flow/{level}/config.tcl").read_text()
listed = {}
block = re.search(r"^set\s+tied_outputs\s+\{(.*?)^\}", config, re.MULTILINE | re.DOTALL)
if block:
    for line in block.group(1).splitlines():
        entry = re.match(r'\s*(\S+)\s+"([^"]*)"\s*$', line)
        if entry:
            listed[entry.group(1)] = entry.group(2).strip()
        elif line.strip():
            failures.append(f"tied_outputs entry without a written reason: {line.strip()}")
tied = {port: tie_cell(level, stage, port) for port in drivers_of(level, stage)}
tied = {port: master for port, master in tied.items() if master}
for port, master in sorted(tied.items()):
    if not listed.get(port):
        failures.append(f"output {port} is driven by {master} and not listed in tied_outputs with a reason")
for port in sorted(listed):
    if port not in tied:
        failures.append(f"output {port} is listed in tied_outputs but not driven by a tie cell")

# Unconstrained endpoints and other timing setup faults. An unconstrained
# endpoint passes only as a listed tied output.
groups = []
for line in (report / "check_setup.txt").read_text().splitlines():
    if not line.strip():
        continue
    if line[0].isspace() and groups:
        groups[-1][1].append(line.strip())
    else:
        groups.append((line.strip(), []))
for heading, items in groups:
    if "unconstrained endpoints" in heading:
        items = [item for item in items if not (item in listed and item in tied)]
        if not items:
            continue
        heading = f"{len(items)} unconstrained endpoints"
    failures.append("check_setup: " + "\n  ".join([heading] + items))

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
