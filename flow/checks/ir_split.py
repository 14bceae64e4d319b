#!/usr/bin/env python3
# ============================================================================
# ir_split.py
# Static IR drop of top and partitions against 3%
# ============================================================================

import argparse
import json
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]

TOP = "cpe_top"
PARTITIONS = ["cpe_lane", "cpe_combiner"]
SHARES = {"cpe_top": 2.2, "cpe_lane": 0.8, "cpe_combiner": 0.8}
LIMIT = 3.0

# Item text as sign-off writes it, for example
# "1.2346 % (at most 2.2), 8.63 mV at u_parser/_123_ (10.2, 33.4)"
DROP_TEXT = re.compile(r"^\s*([-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?) %")
VOLTS_TEXT = re.compile(r"([-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?) mV")


class Missing(Exception):
    pass


def rail_drops(level, path):
    """{rail: (percent, millivolts or None)} from the ir check of one report."""
    if not path.is_file():
        raise Missing(f"{level}: no sign-off report {path}")
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise Missing(f"{level}: {path} is not JSON ({error})") from None
    if report.get("top") != level:
        raise Missing(f"{level}: {path} is a report of {report.get('top')!r}")
    check = report.get("checks", {}).get("ir")
    if check is None:
        where = "not run" if "ir" in report.get("not_run", []) else "absent"
        raise Missing(f"{level}: {path} has no ir check ({where}); run the ir check of signoff/{level}.toml")
    if check.get("status") == "n/a":
        raise Missing(f"{level}: the ir check had nothing to judge: {'; '.join(check.get('notes', []))}")

    drops, broken = {}, []
    for item in check.get("items", []):
        name = item.get("name", "")
        text = item.get("text", "")
        if not name.startswith("drop/"):
            if item.get("status") == "error":
                broken.append(f"{name}: {text}")
            continue
        rail = name[len("drop/"):]
        percent = DROP_TEXT.match(text)
        if item.get("status") == "error" or percent is None:
            broken.append(f"{rail}: {text}")
            continue
        volts = VOLTS_TEXT.search(text)
        drops[rail] = (float(percent.group(1)), float(volts.group(1)) if volts else None)
    if broken:
        raise Missing(f"{level}: the ir check gave no figure for {'; '.join(broken)}")
    if not drops:
        raise Missing(f"{level}: the ir check of {path} holds no drop/RAIL item")

    # The check's own worst figure must be one of the rails
    worst = check.get("figures", {}).get("ir_drop_pct", {}).get("value")
    if worst is not None and abs(worst - max(value for value, _ in drops.values())) > 1e-3:
        raise Missing(f"{level}: ir_drop_pct {worst} is no rail's drop in {path}")
    return drops


def show(value):
    return "-" if value is None else f"{value:.3f}"


def main():
    parser = argparse.ArgumentParser(description="Adds the top's and the worst partition's IR drop per rail")
    parser.add_argument("--signoff", type=Path, default=ROOT / "build" / "signoff",
                        help="folder holding LEVEL/report.json for every level")
    parser.add_argument("--limit", type=float, default=LIMIT, help="percent of the supply per rail")
    args = parser.parse_args()

    misses = []
    drops = {}
    for level in [TOP] + PARTITIONS:
        try:
            drops[level] = rail_drops(level, args.signoff / level / "report.json")
        except Missing as error:
            misses.append(str(error))
            print(f"MISS  {error}")

    # Each level against its share
    if drops:
        print(f"{'Level':<14} {'Rail':<6} {'Drop %':>8} {'mV':>8} {'Share %':>8}")
    for level, rails in drops.items():
        for rail, (percent, millivolts) in sorted(rails.items()):
            over = "  over its share" if percent > SHARES[level] else ""
            print(f"{level:<14} {rail:<6} {percent:>8.3f} {show(millivolts):>8} {SHARES[level]:>8.1f}{over}")

    # Top plus the worst partition, rail by rail
    if TOP in drops:
        print()
        print(f"{'Rail':<6} {'Top %':>8} {'Partition %':>12} {'Worst partition':<16} {'Sum %':>8} {'Limit %':>8}")
        for rail in sorted(set().union(*(rails.keys() for rails in drops.values()))):
            top = drops[TOP].get(rail)
            below = [(drops[level][rail][0], level) for level in PARTITIONS if level in drops and rail in drops[level]]
            absent = [level for level in [TOP] + PARTITIONS if level in drops and rail not in drops[level]]
            if absent:
                misses.append(f"{rail}: no drop figure of {', '.join(absent)}")
                print(f"MISS  {rail}: no drop figure of {', '.join(absent)}")
                continue
            if len(below) < len(PARTITIONS):
                continue
            worst, level = max(below)
            total = top[0] + worst
            print(f"{rail:<6} {top[0]:>8.3f} {worst:>12.3f} {level:<16} {total:>8.3f} {args.limit:>8.1f}")
            if total > args.limit:
                misses.append(f"{rail}: {total:.3f}% over {args.limit:.1f}%")
                print(f"MISS  {misses[-1]}")

    if misses:
        print(f"ir_split: FAILED, {len(misses)} misses")
        sys.exit(1)
    print(f"ir_split: passed, every rail within {args.limit:.1f}%")


if __name__ == "__main__":
    main()
