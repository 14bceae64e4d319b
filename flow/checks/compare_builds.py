#!/usr/bin/env python3
# ============================================================================
# compare_builds.py
# Databases of two builds compared by SHA-256
# ============================================================================
#
# Usage: flow/checks/compare_builds.py BUILD_A BUILD_B [--levels L1,L2,...]
#
# Each file of BUILD_A's results (LEVEL/results/asap7/LEVEL/VARIANT/*.odb,
# .v, .spef, .gds, .def, .sdc) and of its partition views (views/*.lef,
# views/*.lib and views/final/*) is compared with the file of the same path
# in BUILD_B. A file is
#   equal              byte for byte,
#   equal but *DATE    a SPEF that differs only in its *DATE line,
#   equal but dates    a GDS that differs only in the dates of its BGNLIB
#                      and BGNSTR records,
#   differs            otherwise, or
#   missing            when BUILD_B has no such file.
#
# Exit status: 0 when every file is equal (with the two exceptions above),
# 1 when one differs or is missing, 2 when BUILD_A holds no file to compare
# or a file cannot be read.

import argparse
import hashlib
import sys
from pathlib import Path

LEVELS = ("cpe_lane", "cpe_combiner", "cpe_top")
SUFFIXES = (".odb", ".v", ".spef", ".gds", ".def", ".sdc")

# GDSII record types whose body holds dates
BGNLIB = 0x01
BGNSTR = 0x05


class Unreadable(Exception):
    pass


def sha(data):
    return hashlib.sha256(data).hexdigest()


def spef_without_date(data):
    lines = data.split(b"\n")
    return b"\n".join(line for line in lines if not line.startswith(b"*DATE"))


def gds_without_dates(data, path):
    """The GDS stream with the date fields of BGNLIB and BGNSTR left out."""
    kept = bytearray()
    at = 0
    while at < len(data):
        if at + 4 > len(data):
            raise Unreadable(f"{path}: GDS record header cut short at byte {at}")
        length = int.from_bytes(data[at:at + 2], "big")
        if length == 0:
            # Padding after ENDLIB
            kept += data[at:]
            break
        if length < 4 or at + length > len(data):
            raise Unreadable(f"{path}: GDS record of length {length} at byte {at}")
        record = data[at:at + length]
        if record[2] in (BGNLIB, BGNSTR):
            record = record[:4]
        kept += record
        at += length
    return bytes(kept)


def compare(a, b):
    try:
        x = a.read_bytes()
    except OSError as error:
        raise Unreadable(f"{a}: {error}")
    if not b.exists():
        return "missing", sha(x)[:16], ""
    try:
        y = b.read_bytes()
    except OSError as error:
        raise Unreadable(f"{b}: {error}")
    if x == y:
        return "equal", sha(x)[:16], sha(y)[:16]
    if a.suffix == ".spef" and spef_without_date(x) == spef_without_date(y):
        return "equal but *DATE", sha(x)[:16], sha(y)[:16]
    if a.suffix == ".gds" and gds_without_dates(x, a) == gds_without_dates(y, b):
        return "equal but dates", sha(x)[:16], sha(y)[:16]
    return "differs", sha(x)[:16], sha(y)[:16]


def files_of(build, levels):
    found = []
    for level in levels:
        results = build / level / "results" / "asap7" / level
        if results.is_dir():
            for variant in sorted(p for p in results.iterdir() if p.is_dir()):
                for path in sorted(variant.iterdir()):
                    if path.is_file() and path.suffix in SUFFIXES:
                        found.append(path.relative_to(build))
    for folder in ("views", "views/final"):
        views = build / folder
        if views.is_dir():
            for path in sorted(views.iterdir()):
                if path.is_file() and path.suffix in (".lef", ".lib"):
                    found.append(path.relative_to(build))
    return found


def main():
    parser = argparse.ArgumentParser(description="Databases of two builds compared by SHA-256")
    parser.add_argument("build_a", type=Path)
    parser.add_argument("build_b", type=Path)
    parser.add_argument("--levels", default=",".join(LEVELS))
    args = parser.parse_args()
    levels = [level for level in args.levels.split(",") if level]

    files = files_of(args.build_a, levels)
    if not files:
        print(f"compare_builds: no database under {args.build_a} for {', '.join(levels)}", file=sys.stderr)
        return 2

    counts = {}
    rows = []
    try:
        for path in files:
            result, x, y = compare(args.build_a / path, args.build_b / path)
            counts[result] = counts.get(result, 0) + 1
            rows.append((str(path), result, x, y))
    except Unreadable as error:
        print(f"compare_builds: {error}", file=sys.stderr)
        return 2

    width = max(len(row[0]) for row in rows)
    for path, result, x, y in rows:
        print(f"{path:<{width}}  {result:<16}  {x:<16}  {y}")
    print()
    print(f"compare_builds: {len(rows)} files, " +
          ", ".join(f"{count} {result}" for result, count in sorted(counts.items())))
    bad = counts.get("differs", 0) + counts.get("missing", 0)
    if bad:
        print(f"compare_builds: {bad} files differ or are missing", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
