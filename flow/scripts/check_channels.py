#!/usr/bin/env python3
# ============================================================================
# check_channels.py
# Holds the top's channels between partitions to their widths
# ============================================================================

import argparse
import json
import os
import subprocess
import sys
import tempfile

LIMIT = 12.0
LEAST = 9.9  # 10 um, less the snap of partitions to the track grid

DUMP = r"""
read_db {%s}
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set points {}
set corners [[$block getDieAreaPolygon] getPoints]
for {set index 0} {$index < [$corners size]} {incr index} {
  set point [$corners get $index]
  lappend points "\[[expr {[$point getX] / $units}], [expr {[$point getY] / $units}]\]"
}
set parts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend parts [format {"%%s": [%%g, %%g, %%g, %%g]} [$inst getName] \
      [expr {[$box xMin] / $units}] [expr {[$box yMin] / $units}] \
      [expr {[$box xMax] / $units}] [expr {[$box yMax] / $units}]]
  }
}
set closed {}
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] == 0 || [$blockage getMaxDensity] == 100} {
    set box [$blockage getBBox]
    lappend closed [format {[%%g, %%g, %%g, %%g]} \
      [expr {[$box xMin] / $units}] [expr {[$box yMin] / $units}] \
      [expr {[$box xMax] / $units}] [expr {[$box yMax] / $units}]]
  }
}
set out [open {%s} w]
puts $out "{\"outline\": \[[join $points {, }]\], \"partitions\": {[join $parts {, }]}, \"closed\": \[[join $closed {, }]\]}"
close $out
"""


def read_geometry(path):
    if path.endswith(".json"):
        with open(path) as handle:
            return json.load(handle)
    with tempfile.TemporaryDirectory() as scratch:
        script, out = os.path.join(scratch, "dump.tcl"), os.path.join(scratch, "geometry.json")
        with open(script, "w") as handle:
            handle.write(DUMP % (os.path.abspath(path), out))
        run = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", script],
                             capture_output=True, text=True)
        if run.returncode or not os.path.exists(out):
            sys.exit(f"check_channels.py: could not read {path}\n{run.stdout[-2000:]}{run.stderr[-2000:]}")
        with open(out) as handle:
            return json.load(handle)


def edges_of(outline):
    """The outline's edges, as (axis, position, low, high)."""
    edges = []
    for (x0, y0), (x1, y1) in zip(outline, outline[1:] + outline[:1]):
        if y0 == y1:
            edges.append(("y", y0, min(x0, x1), max(x0, x1)))
        elif x0 == x1:
            edges.append(("x", x0, min(y0, y1), max(y0, y1)))
        else:
            sys.exit("check_channels.py: the outline is not rectilinear")
    return edges


def notched(geometry):
    """A rectangle whose closed corner block stands for the notch becomes an L."""
    outline = geometry["outline"]
    xs, ys = [p[0] for p in outline], [p[1] for p in outline]
    if len(outline) != 4:
        return outline
    right, top = max(xs), max(ys)
    for x0, y0, x1, y1 in geometry.get("closed", []):
        if abs(x1 - right) < 1e-3 and abs(y1 - top) < 1e-3:
            return [[min(xs), min(ys)], [right, min(ys)], [right, y0], [x0, y0], [x0, top], [min(xs), top]]
    return outline


def facing(name, box, partitions, edges, box_outline):
    """The nearest neighbour on each side of a partition: (side, neighbour, gap, kind)."""
    x0, y0, x1, y1 = box
    left, bottom, right, top = box_outline
    found = []
    for side in ("west", "east", "south", "north"):
        best = None
        for other, (a0, b0, a1, b1) in partitions.items():
            if other == name:
                continue
            if side in ("west", "east") and min(y1, b1) - max(y0, b0) > 0:
                gap = x0 - a1 if side == "west" else a0 - x1
            elif side in ("south", "north") and min(x1, a1) - max(x0, a0) > 0:
                gap = y0 - b1 if side == "south" else b0 - y1
            else:
                continue
            if gap >= 0 and (best is None or gap < best[1]):
                best = (other, gap, "partition")
        for axis, position, low, high in edges:
            if side in ("west", "east") and axis == "x" and min(y1, high) - max(y0, low) > 0:
                gap = x0 - position if side == "west" else position - x1
                outer = position in (left, right)
            elif side in ("south", "north") and axis == "y" and min(x1, high) - max(x0, low) > 0:
                gap = y0 - position if side == "south" else position - y1
                outer = position in (bottom, top)
            else:
                continue
            if gap >= 0 and (best is None or gap < best[1]):
                label = f"{side} edge" if outer else "notch edge"
                best = (label, gap, "edge" if outer else "notch")
        if best is None:
            sys.exit(f"check_channels.py: {name} has nothing on its {side} side")
        found.append((side, *best))
    return found


def check(geometry, limit, least):
    outline = notched(geometry)
    edges = edges_of(outline)
    xs, ys = [p[0] for p in outline], [p[1] for p in outline]
    box_outline = (min(xs), min(ys), max(xs), max(ys))
    partitions = geometry["partitions"]
    if not partitions:
        return ["no partitions in the layout"], []

    misses, rows = [], []
    for name in sorted(partitions):
        for side, neighbour, gap, kind in facing(name, partitions[name], partitions, edges, box_outline):
            # The south channel runs along the die edge, the other outer
            # edges face the top's own strip, band and margin
            channel = kind != "edge" or side == "south"
            rows.append((name, side, neighbour, gap, "channel" if channel else "band"))
            if channel and gap > limit + 1e-6:
                misses.append(f"{name} {side} to {neighbour}: {gap:.3f} um, above {limit:g}")
            if channel and gap < least - 1e-6:
                misses.append(f"{name} {side} to {neighbour}: {gap:.3f} um, below {least:g}")
    return misses, rows


def self_test(limit, least):
    good = {"outline": [[0, 0], [360, 0], [360, 120], [240, 120], [240, 240], [0, 240]],
            "partitions": {"u_lane1": [22, 10, 127, 110], "u_lane2": [137, 10, 242, 110],
                           "u_lane3": [252, 10, 357, 110], "u_lane0": [22, 120, 127, 220],
                           "u_combiner": [137, 120, 229, 200]}}
    bad = json.loads(json.dumps(good))
    bad["partitions"]["u_lane3"] = [256, 10, 361 - 4, 110]
    first, _ = check(good, limit, least)
    second, _ = check(bad, limit, least)
    print(f"self-test: plan geometry gives {len(first)} misses, a 14 um column channel gives {len(second)}")
    return not first and any("14.000" in miss for miss in second)


def main():
    parser = argparse.ArgumentParser(description="Channel widths of the top floorplan")
    parser.add_argument("layout", nargs="?", help="placed .odb, or a .json geometry")
    parser.add_argument("--limit", type=float, default=LIMIT)
    parser.add_argument("--least", type=float, default=LEAST)
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()

    if args.self_test:
        sys.exit(0 if self_test(args.limit, args.least) else 1)
    if not args.layout:
        parser.error("give a layout or --self-test")

    misses, rows = check(read_geometry(args.layout), args.limit, args.least)
    print(f"{'partition':<12} {'side':<6} {'faces':<12} {'gap (um)':>9}  kind")
    for name, side, neighbour, gap, kind in rows:
        print(f"{name:<12} {side:<6} {neighbour:<12} {gap:9.3f}  {kind}")
    for miss in misses:
        print(f"check_channels.py: {miss}", file=sys.stderr)
    channels = [row for row in rows if row[4] == "channel"]
    print(f"{len(channels)} channel sides, {len(misses)} misses (limit {args.limit:g} um, least {args.least:g} um)")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
