#!/usr/bin/env python3
# ============================================================================
# flat_paths.py
# Summary table of the flat timing sessions
# ============================================================================

import math
import sys
from pathlib import Path

SESSIONS = [("func", "slow"), ("func", "fast"), ("shift", "slow"), ("shift", "fast")]
PARTITIONS = ["u_lane0", "u_lane1", "u_lane2", "u_lane3", "u_combiner"]
NUMBERS = ["cells", "wns", "tns", "violations", "unconstrained", "seconds"]


class Unreadable(Exception):
    pass


def number(text, what):
    try:
        value = float(text)
    except ValueError:
        raise Unreadable(f"{what} is not a number: {text!r}")
    if not math.isfinite(value):
        raise Unreadable(f"{what} is not finite: {text!r}")
    return value


def read_session(folder, mode, corner):
    path = folder / f"{mode}_{corner}" / "result.txt"
    if not path.is_file():
        raise Unreadable(f"{path} is missing")
    found = {"crossing": {}, "reference": []}
    for line in path.read_text().splitlines():
        words = line.split()
        if not words:
            continue
        key = words[0]
        if key == "crossing":
            if len(words) != 6 or words[2] not in ("in", "out"):
                raise Unreadable(f"{path}: bad line {line!r}")
            inst, direction, slack, start, end = words[1:]
            found["crossing"][inst, direction] = (number(slack, f"{path}: slack of {inst} {direction}"), start, end)
        elif key == "reference":
            if len(words) != 4:
                raise Unreadable(f"{path}: bad line {line!r}")
            found["reference"].append((words[1], number(words[2], f"{path}: mean arrival of {words[1]}"), words[3]))
        elif key in NUMBERS:
            found[key] = number(words[1], f"{path}: {key}") if len(words) == 2 else None
        else:
            found[key] = " ".join(words[1:])

    if found.get("status") != "done":
        raise Unreadable(f"{path}: the session did not finish")
    if found.get("session") != f"{mode} {corner}":
        raise Unreadable(f"{path}: holds session {found.get('session')!r}")
    for key in NUMBERS:
        if found.get(key) is None:
            raise Unreadable(f"{path}: no {key}")
    for inst in PARTITIONS:
        for direction in ("in", "out"):
            if (inst, direction) not in found["crossing"]:
                raise Unreadable(f"{path}: no {direction} path of {inst}")
    if found.get("parasitics") not in ("spef", "none"):
        raise Unreadable(f"{path}: parasitics {found.get('parasitics')!r}")
    if found["parasitics"] == "spef" and not found.get("unannotated", "").isdigit():
        raise Unreadable(f"{path}: no count of unannotated drivers")
    return found


def slack_text(value):
    return f"{value:.1f}" if value is not None else "-"


def main():
    if len(sys.argv) != 2:
        print("Usage: flat_paths.py FOLDER", file=sys.stderr)
        return 2
    folder = Path(sys.argv[1])

    results = {}
    errors = []
    for mode, corner in SESSIONS:
        try:
            results[mode, corner] = read_session(folder, mode, corner)
        except Unreadable as error:
            errors.append(str(error))

    lines = []
    misses = []

    # ------------------------------------------------------------------------
    # Whole design
    # ------------------------------------------------------------------------

    lines.append("Flat timing of cpe_top, slack in ps")
    lines.append("")
    header = f"{'Session':<12} {'Check':<6} {'Parasitics':<10} {'Unannotated':>11} {'Cells':>7} {'WNS':>9} " \
             f"{'TNS':>11} {'Failing':>8} {'Unconstrained':>13} {'Time (s)':>8}  Result"
    lines.append(header)
    lines.append("-" * len(header))
    for mode, corner in SESSIONS:
        name = f"{mode} {corner}"
        found = results.get((mode, corner))
        if found is None:
            lines.append(f"{name:<12} {'':<6} {'':<10} {'':>11} {'':>7} {'':>9} {'':>11} {'':>8} {'':>13} {'':>8}  FAILED")
            continue
        result = "met"
        if found["parasitics"] == "spef" and found["unannotated"] != "0":
            result = "MISS"
            misses.append(f"{name}: {found['unannotated']} drivers without parasitics "
                          f"(see {mode}_{corner}/unannotated.rpt)")
        if found["wns"] < 0:
            result = "MISS"
            misses.append(f"{name} {found['check']}: WNS {found['wns']:.1f} ps, TNS {found['tns']:.1f} ps, "
                          f"{found['violations']:.0f} endpoints")
        unannotated = found.get("unannotated", "-")
        lines.append(f"{name:<12} {found['check']:<6} {found['parasitics']:<10} {unannotated:>11} "
                     f"{found['cells']:>7.0f} {found['wns']:>9.1f} "
                     f"{found['tns']:>11.1f} {found['violations']:>8.0f} {found['unconstrained']:>13.0f} "
                     f"{found['seconds']:>8.0f}  {result}")

    # ------------------------------------------------------------------------
    # Partition boundaries
    # ------------------------------------------------------------------------

    lines.append("")
    lines.append("Worst path across each partition boundary (in: ends inside, out: starts inside), slack in ps")
    lines.append("")
    header = f"{'Mode':<6} {'Partition':<11} {'Setup in':>9} {'Setup out':>9} {'Hold in':>9} {'Hold out':>9}  Result"
    lines.append(header)
    lines.append("-" * len(header))
    paths = []
    for mode in ("func", "shift"):
        for inst in PARTITIONS:
            cells = []
            result = "met"
            for corner in ("slow", "fast"):
                found = results.get((mode, corner))
                for direction in ("in", "out"):
                    if found is None:
                        cells.append(None)
                        result = "FAILED"
                        continue
                    slack, start, end = found["crossing"][inst, direction]
                    cells.append(slack)
                    check = found["check"]
                    paths.append(f"{mode:<6} {check:<6} {inst:<11} {direction:<4} {slack:>9.1f}  {start} -> {end}")
                    if slack < 0:
                        if result == "met":
                            result = "MISS"
                        misses.append(f"{mode} {corner} {check} {inst} {direction}: {slack:.1f} ps, {start} -> {end}")
            lines.append(f"{mode:<6} {inst:<11} " + " ".join(f"{slack_text(value):>9}" for value in cells) + f"  {result}")

    lines.append("")
    lines.append("Port budget references: the register nearest the mean clock arrival, ps")
    lines.append("")
    for (mode, corner), found in results.items():
        for clock, mean, pin in found["reference"]:
            lines.append(f"{mode + ' ' + corner:<12} {clock:<9} {mean:>8.1f}  {pin}")

    ending = []
    if any(found["parasitics"] == "none" for found in results.values()):
        ending.append("")
        ending.append("WARNING: no SPEF was read, so these figures are a development run's, not sign-off's.")
    if misses:
        ending.append("")
        ending.extend(f"MISS  {text}" for text in misses)
    if errors:
        ending.append("")
        ending.extend(f"ERROR {text}" for text in errors)

    # The boundary paths by name go to the file only
    summary = folder / "summary.txt"
    summary.write_text("\n".join(lines + ["", "Boundary paths", ""] + paths + ending) + "\n")
    print("\n".join(lines + ending))
    print(f"\nBoundary paths by start and end: {summary}")

    if errors:
        return 2
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
