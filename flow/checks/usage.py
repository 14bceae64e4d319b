#!/usr/bin/env python3
# ============================================================================
# usage.py
# Utilization and SLVT share of a placed or routed level
# ============================================================================

import argparse
import os
import re
import shutil
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.dont_write_bytecode = True
sys.path.insert(0, str(ROOT / "flow" / "scripts"))

import check_floorplan as floorplan  # noqa: E402

odb = floorplan.odb

LEVELS = ["cpe_lane", "cpe_combiner", "cpe_top"]
SLVT_LIMIT = 35.0

# Same band as the floorplan checker's default
TOLERANCE = 2.0

# Fill and decap cells (CORE SPACER) come in every Vt and would skew the SLVT
# share, so they are kept out of every count. Taps are kept out of the cell
# counts but, as in the floorplan checker, count towards utilization.
PHYSICAL_TYPES = {
    "CORE_SPACER": "fill and decap",
    "CORE_WELLTAP": "tap",
    "CORE_ANTENNACELL": "antenna",
}
PHYSICAL_PREFIXES = {"ENDCAP": "end cap", "COVER": "cover"}

# Buffers that hold repair names hold<N>, and the ECO rounds eco_..._hold<N>
HOLD_NAME = re.compile(r"^(eco_\w*_)?hold\d+$")


def um2(area, dbu):
    return area / (dbu * dbu)


def polygon_area(points):
    total = 0
    for index, point in enumerate(points):
        following = points[(index + 1) % len(points)]
        total += point.getX() * following.getY() - following.getX() * point.getY()
    return abs(total) / 2


def core_area(block):
    """Core area in database units, along the outline where it is a polygon."""
    polygon = block.getCoreAreaPolygon()
    if polygon is None or polygon.isRect():
        rect = block.getCoreArea()
        return rect.dx() * rect.dy()
    return polygon_area(polygon.getPoints())


def physical_kind(master):
    """What a cell without logic is, or None for a standard cell."""
    kind = master.getType()
    if kind in PHYSICAL_TYPES:
        return PHYSICAL_TYPES[kind]
    for prefix, name in PHYSICAL_PREFIXES.items():
        if kind.startswith(prefix):
            return name
    if all(mterm.getSigType() in ("POWER", "GROUND") for mterm in master.getMTerms()):
        return "no signal pin"
    return None


def classify(block):
    """Instances sorted into macros, standard cells and physical-only cells."""
    macros, cells, physical = [], [], {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            macros.append(inst)
            continue
        kind = physical_kind(master)
        if kind is None:
            cells.append(inst)
        else:
            physical.setdefault(kind, []).append(inst)
    return macros, cells, physical


def footprint(insts):
    return sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in insts)


def main():
    parser = argparse.ArgumentParser(description="Utilization and SLVT share of a level's database")
    parser.add_argument("level", choices=LEVELS)
    parser.add_argument("odb", help="placed, clock-tree or routed database")
    parser.add_argument("--utilization", type=float, help="target in percent, the level's own by default")
    parser.add_argument("--tolerance", type=float, default=TOLERANCE, help="points either way")
    args = parser.parse_args()

    if odb is None:
        openroad = shutil.which("openroad")
        if openroad is None:
            sys.exit("usage: neither the odb module nor openroad is available")
        os.execv(openroad, [openroad, "-python", "-no_splash", "-exit", __file__] + sys.argv[1:])

    if not Path(args.odb).is_file():
        sys.exit(f"usage: no database {args.odb}")

    database = odb.dbDatabase.create()
    odb.read_db(database, args.odb)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        sys.exit(f"usage: {args.odb} holds no design")
    block = chip.getBlock()
    dbu = block.getDbUnitsPerMicron()
    checker = floorplan.Checker()
    checker.expect(block.getName() == args.level, "level", f"the database holds {block.getName()}, not {args.level}")

    macros, cells, physical = classify(block)
    taps = physical.get("tap", [])
    core = core_area(block)
    macro_area = footprint(macros)
    cell_area = footprint(cells)
    tap_area = footprint(taps)

    # Inventory
    print(f"{args.level}: {args.odb}")
    print(f"  {'core':<26} {um2(core, dbu):>12.1f} um2")
    print(f"  {'macros':<26} {um2(macro_area, dbu):>12.1f} um2  {len(macros):>7}")
    print(f"  {'standard cells':<26} {um2(cell_area, dbu):>12.1f} um2  {len(cells):>7}")
    holds = [inst for inst in cells if HOLD_NAME.match(inst.getName())]
    print(f"  {'  of which hold buffers':<26} {um2(footprint(holds), dbu):>12.1f} um2  {len(holds):>7}")
    for name, insts in sorted(physical.items()):
        print(f"  {name:<26} {um2(footprint(insts), dbu):>12.1f} um2  {len(insts):>7}")

    # Utilization, counted as the floorplan checker counts a placed block:
    # cells, taps and macros over the core
    utilization = 100.0 * (cell_area + tap_area + macro_area) / core
    density = 100.0 * cell_area / (core - macro_area)
    print(f"  {'standard-cell density':<26} {density:>12.1f} %   cells over core less macros, for reference")
    target = args.utilization
    if target is None and args.level in floorplan.LEVELS:
        target = floorplan.LEVELS[args.level]["utilization"]
    if target is None:
        rect = block.getCoreArea()
        outline = rect.dx() * rect.dy()
        bounding = f", {100.0 * (cell_area + tap_area + macro_area) / outline:.1f}% of the core's bounding box" \
            if outline != core else ""
        print(f"      utilization: {utilization:.1f}%{bounding}, no target at this level")
    elif checker.expect(abs(utilization - target) <= args.tolerance, "utilization",
                        f"{utilization:.1f}% against {target:.1f}% within {args.tolerance:.1f} points"):
        checker.passed("utilization", f"{utilization:.1f}% against {target:.1f}% within {args.tolerance:.1f} points")

    # Vt mix of the standard cells
    slvt = sum(1 for inst in cells if inst.getMaster().getName().endswith("_SL"))
    share = 100.0 * slvt / len(cells) if cells else float("nan")
    with_taps = 100.0 * slvt / (len(cells) + len(taps)) if cells else float("nan")
    if checker.expect(cells and share <= SLVT_LIMIT, "slvt",
                      f"{share:.1f}% of {len(cells)} standard cells are SLVT, at most {SLVT_LIMIT:.0f}% allowed"):
        checker.passed("slvt", f"{share:.1f}% of {len(cells)} standard cells are SLVT "
                               f"({with_taps:.1f}% with taps in the count)")

    if checker.misses:
        print(f"usage: {args.level} FAILED, {len(checker.misses)} misses")
        sys.exit(1)
    print(f"usage: {args.level} passed")


if __name__ == "__main__":
    main()
