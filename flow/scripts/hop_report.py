#!/usr/bin/env python3
# ============================================================================
# hop_report.py: driver-to-load hops that the partitions block
# ============================================================================

import argparse
import heapq
import sys

# Hops longer than this on the shortest way round get a planned chain
HOP_LIMIT_UM = 120.0
MARGIN_UM    = 2.0

parser = argparse.ArgumentParser()
parser.add_argument("listing", help="hop listing written by the top's placement")
parser.add_argument("--report", help="report file, else standard output")
arguments = parser.parse_args()


def fail(message):
    print(f"hop_report: {message}")
    sys.exit(2)


# ----------------------------------------------------------------------------
# Listing
# ----------------------------------------------------------------------------

boxes = []
pairs = []
ended = False
try:
    handle = open(arguments.listing)
except OSError as error:
    fail(f"cannot read {arguments.listing}: {error}")
with handle:
    for number, line in enumerate(handle, 1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        try:
            if fields[0] == "partition" and len(fields) == 6:
                boxes.append((fields[1], *map(float, fields[2:6])))
            elif fields[0] == "hop" and len(fields) == 9 and fields[1] in ("planned", "open"):
                pairs.append((fields[1] == "planned", fields[2], fields[3], fields[4], *map(float, fields[5:9])))
            elif fields[0] == "end" and len(fields) == 3:
                ended = True
                if int(fields[1]) != len(boxes) or int(fields[2]) != len(pairs):
                    fail(f"line {number}: end counts {fields[1]} {fields[2]}, "
                         f"listing has {len(boxes)} partitions and {len(pairs)} hops")
            else:
                fail(f"line {number}: unparsed '{line.strip()[:80]}'")
        except ValueError:
            fail(f"line {number}: unparsed '{line.strip()[:80]}'")
if not ended:
    fail("the listing has no end line, so it may be cut short")
if not boxes:
    fail("the listing names no partition")

# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------


def inside(x, y, box):
    return box[1] < x < box[3] and box[2] < y < box[4]


# A pin on a partition's edge may lie a little inside its outline
def to_edge(x, y):
    for box in boxes:
        if inside(x, y, box):
            distances = [(x - box[1], box[1], y), (box[3] - x, box[3], y),
                         (y - box[2], x, box[2]), (box[4] - y, x, box[4])]
            _, x, y = min(distances)
    return x, y


def segment_free(x0, y0, x1, y1):
    for box in boxes:
        if x0 == x1:
            if box[1] < x0 < box[3] and min(y0, y1) < box[4] and max(y0, y1) > box[2]:
                return False
        elif min(x0, x1) < box[3] and max(x0, x1) > box[1] and box[2] < y0 < box[4]:
            return False
    return True


# Shortest way between two points on the grid of the partitions' edges,
# through no partition
def shortest(ax, ay, bx, by):
    xs = {ax, bx}
    ys = {ay, by}
    for box in boxes:
        xs.update((box[1], box[3]))
        ys.update((box[2], box[4]))
    xs = sorted(xs)
    ys = sorted(ys)
    column = {x: i for i, x in enumerate(xs)}
    row = {y: j for j, y in enumerate(ys)}
    start = (column[ax], row[ay])
    goal = (column[bx], row[by])
    moves = [(1, 0), (-1, 0), (0, 1), (0, -1)]
    best = {start: 0.0}
    queue = [(0.0, start)]
    while queue:
        length, (i, j) = heapq.heappop(queue)
        if (i, j) == goal:
            return length
        if length > best[(i, j)]:
            continue
        for di, dj in moves:
            ni, nj = i + di, j + dj
            if not (0 <= ni < len(xs) and 0 <= nj < len(ys)):
                continue
            if not segment_free(xs[i], ys[j], xs[ni], ys[nj]):
                continue
            total = length + abs(xs[ni] - xs[i]) + abs(ys[nj] - ys[j])
            if total < best.get((ni, nj), float("inf")):
                best[(ni, nj)] = total
                heapq.heappush(queue, (total, (ni, nj)))
    return None


# The single partition that lies across every direct way, if any
def separating(ax, ay, bx, by):
    x0, x1 = sorted((ax, bx))
    y0, y1 = sorted((ay, by))
    for box in boxes:
        if box[1] <= x0 and box[3] >= x1 and box[2] > y0 and box[4] < y1:
            return box[0]
        if box[2] <= y0 and box[4] >= y1 and box[1] > x0 and box[3] < x1:
            return box[0]
    return None


# ----------------------------------------------------------------------------
# Hops
# ----------------------------------------------------------------------------

# A hop is blocked when its shortest way round is longer than its direct
# length by more than the plans' margin. Chains past delivery's ends run
# in the first row, whose pins lie just inside its outline, and their
# wires pass below or above it within the margin.
counts = {"free": 0, "one partition": 0, "two or more partitions": 0}
blocked = []
crossings = []
for planned, net, driver, load, ax, ay, bx, by in pairs:
    ax, ay = to_edge(ax, ay)
    bx, by = to_edge(bx, by)
    direct = abs(bx - ax) + abs(by - ay)
    way = shortest(ax, ay, bx, by)
    if way is not None and way <= direct + MARGIN_UM:
        counts["free"] += 1
        continue
    partition = separating(ax, ay, bx, by)
    kind = "one partition" if partition else "two or more partitions"
    counts[kind] += 1
    row = (net, driver, load, direct, way, partition or "several")
    blocked.append((planned, kind, row))
    if planned:
        crossings.append(row)

lines = [f"hops     {len(pairs)} driver-to-load pairs, {sum(planned for planned, *_ in pairs)} on planned chains",
         f"free     {counts['free']}",
         f"blocked  {counts['one partition']} by one partition, "
         f"{counts['two or more partitions']} by two or more partitions together",
         f"crossing {len(crossings)} planned hops cross a partition",
         "",
         f"{'kind':<8} {'blocked by':<24} {'direct_um':>9} {'round_um':>9}  net / driver -> load"]
for planned, kind, (net, driver, load, direct, way, partition) in sorted(
        blocked, key=lambda entry: -(entry[2][4] or 1e9)):
    round_text = f"{way:9.1f}" if way is not None else "  no way"
    over = " over limit" if way is None or way > HOP_LIMIT_UM else ""
    lines.append(f"{'planned' if planned else 'open':<8} {kind if partition == 'several' else partition:<24} "
                 f"{direct:9.1f} {round_text}  {net} / {driver} -> {load}{over}")
verdict = "FAIL" if crossings else "PASS"
lines.append("")
lines.append(f"hop_report: {verdict}")
text = "\n".join(lines) + "\n"
if arguments.report:
    with open(arguments.report, "w") as handle:
        handle.write(text)
print("\n".join(lines[:4] + lines[-1:]))
sys.exit(1 if crossings else 0)
