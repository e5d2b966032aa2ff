#!/usr/bin/env python3
# ============================================================================
# eco_touch.py: share of start instances that an ECO touched
# ============================================================================

import collections
import fnmatch
import re
import sys

LIMIT = 0.05

# Physical-only cells, which the ECO's fill step takes out and places again
PHYSICAL = ["FILLER*", "DECAP*", "TAPCELL*"]

# Spare gates as spares.tcl names them
SPARE = "spare_*"

# Only the connections ahead of a net's first option are read. Its routed
# wires after that hold coordinates in the same parentheses.
NET = re.compile(r"-\s+(\S+)((?:\s*\(\s*\S+\s+\S+\s*(?:\+\s*SYNTHESIZED\s*)?\))*)\s*(?:\+.*)?", re.S)
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)")


# An unreadable DEF exits with 2, apart from the 1 of a share over the limit,
# so that a bad-input case is never caught by a file that was not read
def fail(message):
    print(f"eco_touch: {message}", file=sys.stderr)
    sys.exit(2)


def section(path, text, name):
    found = re.search(rf"^\s*{name}\s+(\d+)\s*;(.*?)^\s*END\s+{name}\b", text, re.S | re.M)
    if not found:
        fail(f"{path} has no {name} section")
    statements = [statement.strip() for statement in found.group(2).split(";") if statement.strip()]
    if len(statements) != int(found.group(1)):
        fail(f"{path} declares {found.group(1)} {name.lower()} and lists {len(statements)}")
    return statements


def read_def(path):
    with open(path) as handle:
        text = handle.read()

    placed = {}
    for statement in section(path, text, "COMPONENTS"):
        match = re.match(r"-\s+(\S+)\s+(\S+)(.*)$", statement, re.S)
        if not match:
            fail(f"{path}: unparsed component '{statement[:80]}'")
        name, master, rest = match.groups()
        where = re.search(r"\+\s*(?:PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", rest)
        location = where.groups() if where else None
        placed[name] = (master, location)

    # Pin to net of each instance, ports and global supply pins skipped
    pins = collections.defaultdict(dict)
    for statement in section(path, text, "NETS"):
        match = NET.fullmatch(statement)
        if not match:
            fail(f"{path}: unparsed net '{statement[:80]}'")
        net, connections = match.groups()
        for instance, pin in CONNECTION.findall(connections):
            if instance not in ("PIN", "*"):
                pins[instance][pin] = net
    return placed, pins


def physical(master):
    return any(fnmatch.fnmatch(master, pattern) for pattern in PHYSICAL)


def main():
    if len(sys.argv) != 3:
        fail("usage: eco_touch.py START.def FINAL.def")
    start, start_pins = read_def(sys.argv[1])
    final, final_pins = read_def(sys.argv[2])

    # Classes, each instance in the first that it meets
    counted = {name for name, (master, _) in start.items() if not physical(master)}
    kept = {name for name in counted if name in final}
    added = {name for name, (master, _) in final.items() if name not in start and not physical(master)}
    removed = counted - kept
    resized = {name for name in kept if final[name][0] != start[name][0]}
    moved = {name for name in kept if final[name][1] != start[name][1]} - resized
    reconnected = {name for name in kept if final_pins.get(name, {}) != start_pins.get(name, {})} - resized - moved
    touched = len(added | removed | resized | moved | reconnected)
    if not counted:
        fail("the start has no instances to count")
    share = touched / len(counted)

    # Report
    classes = (("added", added), ("removed", removed), ("resized", resized), ("moved", moved),
               ("reconnected", reconnected))
    print(f"eco_touch: {len(counted)} start instances, {len(start) - len(counted)} fill and tap cells not counted")
    for label, names in classes:
        print(f"  {label:<11} {len(names):>7}")
    print(f"  {'touched':<11} {touched:>7}  {100.0 * share:.2f}% (limit {100.0 * LIMIT:.0f}%)")
    for label, names in classes[1:]:
        for name in sorted(names)[:10]:
            print(f"  {label} {name}")

    # Reconnected cells by master, spares among them
    if reconnected:
        print(f"  {'reconnected by master':<32} {'cells':>7} {'spares':>7}")
        masters = collections.Counter(start[name][0] for name in reconnected)
        spares = collections.Counter(start[name][0] for name in reconnected if fnmatch.fnmatch(name, SPARE))
        for master, count in sorted(masters.items()):
            print(f"  {master:<32} {count:>7} {spares[master]:>7}")
        print(f"  {'total':<32} {len(reconnected):>7} {sum(spares.values()):>7}")

    if share >= LIMIT:
        print("eco_touch: FAIL")
        return 1
    print("eco_touch: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
