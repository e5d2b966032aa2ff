#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py: placed design against floorplan and scan targets
# ============================================================================

import re
import sys
from pathlib import Path

level = sys.argv[1]
stage = sys.argv[2] if len(sys.argv) > 2 else "3_place"
build = Path("build") / level
report = build / f"{stage}_report"
failures = []


def fail(message):
    failures.append(message)


def tcl_settings(*paths):
    values = {}
    for path in paths:
        for match in re.finditer(r"^set\s+(\w+)\s+(\{[^}]*\}|\S+)\s*$", Path(path).read_text(), re.MULTILINE):
            values[match.group(1)] = match.group(2).strip("{}")
    return values


settings = tcl_settings("flow/scripts/settings.tcl", f"flow/{level}/config.tcl")
summary = dict(line.split(None, 1) for line in (report / "summary.txt").read_text().splitlines() if line.strip())

# Floorplan facts
dbu = 1000
die = core = None
macros, pins, blockages = [], {}, []
for line in (report / "floorplan.txt").read_text().splitlines():
    words = line.split()
    if words[0] == "dbu":
        dbu = int(words[1])
    elif words[0] == "die":
        die = [int(value) for value in words[1:5]]
    elif words[0] == "core":
        core = [int(value) for value in words[1:5]]
    elif words[0] == "macro":
        name, master, orient, status = words[1:5]
        macros.append(dict(name=name, master=master, orient=orient, status=status,
                           box=[int(value) for value in words[5:9]]))
    elif words[0] == "pin":
        pins.setdefault(words[1], []).append((words[2], [int(value) for value in words[3:7]]))
    elif words[0] == "blockage":
        blockages.append([int(value) for value in words[1:5]])


def um(value):
    return value / dbu


def inside(inner, outer):
    return inner[0] >= outer[0] and inner[1] >= outer[1] and inner[2] <= outer[2] and inner[3] <= outer[3]


def overlap(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


# Utilization: the outline is sized at the target after scan insertion,
# and placement adds repair buffers and spares on top
target = 100 * float(settings["utilization"])
utilization = float(summary["utilization_pct"])
if settings["kind"] != "top" and not target - 1.0 <= utilization <= target + 10.0:
    fail(f"utilization {utilization:.1f}% against a target of {target:.0f}%")

# Macros: inside the core, fixed, apart, each with its keep-out
halo = round(float(settings["macro_halo"]) * dbu)
for macro in macros:
    if not inside(macro["box"], core):
        fail(f"macro {macro['name']} lies outside the core")
    if macro["status"] not in ("FIRM", "LOCKED", "COVER"):
        fail(f"macro {macro['name']} is {macro['status']}, not fixed")
    keep_out = [macro["box"][0] - halo, macro["box"][1] - halo, macro["box"][2] + halo, macro["box"][3] + halo]
    if not any(inside(keep_out, blockage) for blockage in blockages):
        fail(f"macro {macro['name']} has no placement keep-out of {um(halo)} um")
for index, first in enumerate(macros):
    for second in macros[index + 1:]:
        if overlap(first["box"], second["box"]):
            fail(f"macros {first['name']} and {second['name']} overlap")

# Macro arrangement
if settings["kind"] == "slice":
    tables = sorted((macro for macro in macros if macro["master"] == "fakeram7_64x256"), key=lambda macro: macro["box"][0])
    banks = [macro for macro in macros if macro["master"] == "fakeregfile_64x64"]
    for index, table in enumerate(tables):
        expected = "MY" if index % 2 == 0 else "R0"
        if table["orient"] != expected:
            fail(f"predicate SRAM {table['name']} is {table['orient']}, not {expected}")
        if core[3] - table["box"][3] >= 2.16 * dbu:
            fail(f"predicate SRAM {table['name']} is off the inner edge")
    row_bottom = min(table["box"][1] for table in tables)
    for bank in banks:
        if bank["box"][3] > row_bottom:
            fail(f"counter bank {bank['name']} is not in the band below the SRAM row")
elif settings["kind"] == "top":
    # Partitions: channels at most 12 um, slices mirrored in the north row
    slices = sorted((macro for macro in macros if macro["master"] == "match_slice"), key=lambda macro: macro["name"])
    delivery = [macro for macro in macros if macro["master"] == "delivery"]
    channel = round(float(settings["channel"]) * dbu)
    partitions = slices + delivery
    for first in partitions:
        east, north = [], []
        for second in partitions:
            beside = first["box"][1] < second["box"][3] and second["box"][1] < first["box"][3]
            above = first["box"][0] < second["box"][2] and second["box"][0] < first["box"][2]
            if beside and second["box"][0] >= first["box"][2]:
                east.append((second["box"][0] - first["box"][2], second["name"]))
            if above and second["box"][1] >= first["box"][3]:
                north.append((second["box"][1] - first["box"][3], second["name"]))
        for gap, name in [min(side) for side in (east, north) if side]:
            if gap > channel:
                fail(f"channel of {um(gap):.2f} um between {first['name']} and {name}")
    for index, inst in enumerate(slices):
        expected = "MX" if index < 2 else "R0"
        if inst["orient"] != expected:
            fail(f"slice {inst['name']} is {inst['orient']}, not {expected}")
    if delivery and (delivery[0]["box"][1] != core[1] or delivery[0]["box"][3] != core[3]):
        fail("delivery does not span the core's height")
    ratio = (die[2] - die[0]) / (die[3] - die[1])
    if not 1.8 <= ratio <= 2.2:
        fail(f"die is {ratio:.2f}:1, not 2:1")
else:
    bitmaps = sorted((macro for macro in macros if macro["master"] == "fakeram_256x128"), key=lambda macro: macro["name"])
    if len(bitmaps) != 2 or core[3] - bitmaps[0]["box"][3] >= 2.16 * dbu or bitmaps[1]["box"][1] != core[1]:
        fail("bitmap SRAM 0 must sit at the north end and SRAM 1 at the south end")


# Pins: sides and layers
def side(box):
    if box[1] <= die[1]:
        return "bottom"
    if box[3] >= die[3]:
        return "top"
    if box[0] <= die[0]:
        return "left"
    return "right"


allowed_layers = {settings["pin_layer_hor"], settings["pin_layer_ver"]}
height = die[3] - die[1]
for name, shapes in pins.items():
    if name in ("VDD", "VSS"):
        continue
    for layer, box in shapes:
        if layer not in allowed_layers:
            fail(f"pin {name} on {layer}")
        where = side(box)
        middle = (box[1] + box[3]) / 2 - die[1]
        if settings["kind"] == "slice":
            expected = settings["pin_edge"]
        elif settings["kind"] == "top":
            expected = {"evt": "left", "desc": "right", "ahb": "top"}.get(name.split("_")[0], "bottom")
        elif name.startswith("desc_"):
            expected = "right"
            if not 0.3 * height <= middle <= 0.7 * height:
                fail(f"pin {name} is not at mid height")
        elif name.startswith(("match_", "cfg_")):
            expected = "left"
        else:
            expected = "bottom"
        if where != expected:
            fail(f"pin {name} is on the {where} edge, not the {expected}")

# Scan: every flop a scan flop, every one stitched, chains balanced
if int(summary["plain_flops"]) != 0:
    fail(f"{summary['plain_flops']} flops without scan")
if int(summary["unstitched"]) != 0:
    fail(f"{summary['unstitched']} scan flops outside every chain")
chains = [line.split() for line in (build / "scan_chains.txt").read_text().splitlines()[1:] if line.strip()]
lengths = [int(chain[1]) for chain in chains]
chain_clocks = settings["scan_chain_clocks"].split()
if [chain[2] for chain in chains] != chain_clocks:
    fail(f"scan chains on clocks {[chain[2] for chain in chains]}, not {chain_clocks}")
if sum(lengths) != int(summary["scan_flops"]):
    fail(f"chains hold {sum(lengths)} flops of {summary['scan_flops']}")
for clock in set(chain_clocks):
    same = [int(chain[1]) for chain in chains if chain[2] == clock]
    if max(same) - min(same) > 1 + len([chain for chain in chains if "first_stage" in chain[3]]):
        fail(f"chain lengths {same} on {clock} are unbalanced")
for chain in chains:
    if "first_stage" in chain[4]:
        fail(f"chain {chain[0]} ends on a synchronizer first stage")

# Routing layers and Vt share
top_layer = "M7" if settings["kind"] == "top" else "M6"
if settings["max_layer"] != top_layer:
    fail(f"{level} routes to {settings['max_layer']}, not {top_layer}")
if float(summary["slvt_pct"]) > 35.0:
    fail(f"SLVT share {summary['slvt_pct']}% over 35%")

for failure in failures:
    print(f"check_floorplan {level}: {failure}")
print(f"check_floorplan {level}: {'FAIL' if failures else 'PASS'}"
      f" (utilization {utilization:.1f}%, {len(macros)} macros, chains {lengths})")
sys.exit(1 if failures else 0)
