#!/usr/bin/env python3
# ============================================================================
# handoff_sdc_compare.py
# Table and judgement of the hand-off SDC comparison
# ============================================================================

import math
import sys
from pathlib import Path

LEVELS    = ("cpe_lane", "cpe_combiner", "cpe_top")
MODES     = ("func", "shift")
CORNERS   = ("SS", "TT", "FF")
SIDES     = ("project", "handoff")
KINDS     = {"in_reg": "port to register", "reg_out": "register to port"}
CHECKS    = ("setup", "hold")
TOLERANCE = 1.0


class Unreadable(Exception):
    pass


def slack(text, where):
    if text == "none":
        return None
    try:
        value = float(text)
    except ValueError:
        raise Unreadable(f"{where}: {text!r} is not a slack")
    if not math.isfinite(value):
        raise Unreadable(f"{where}: {text!r} is not finite")
    return value


def read_session(folder, side, level, mode, corner):
    name = f"{level}_{mode}_{corner}_{side}"
    path = folder / "sessions" / name / "result.txt"
    if not path.is_file():
        raise Unreadable(f"{name}: no result.txt")
    found = {"worst": {}, "ports": {}, "references": {}}
    for count, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        where = f"{name}/result.txt line {count}"
        if not words:
            continue
        key, values = words[0], words[1:]
        if key == "worst" and len(values) == 5 and values[0] in KINDS and values[1] in CHECKS:
            kind, check, value, start, end = values
            found["worst"][kind, check] = (slack(value, where), start, end)
        elif key == "port" and len(values) == 3:
            found["ports"][values[0]] = (slack(values[1], where), slack(values[2], where))
        elif key == "reference" and len(values) == 2:
            found["references"][values[0]] = values[1]
        elif key in ("session", "status") and values:
            found[key] = " ".join(values)
        else:
            raise Unreadable(f"{where}: cannot read {line.strip()!r}")
    if found.get("status") != "done":
        raise Unreadable(f"{name}: no 'status done' line, the session did not finish")
    if found.get("session") != f"{side} {level} {mode} {corner}":
        raise Unreadable(f"{name}: holds session {found.get('session')!r}")
    for kind in KINDS:
        for check in CHECKS:
            if (kind, check) not in found["worst"]:
                raise Unreadable(f"{name}: no worst {kind} {check} line")
            if found["worst"][kind, check][0] is None:
                raise Unreadable(f"{name}: worst {kind} {check} has no slack")
    if not found["ports"]:
        raise Unreadable(f"{name}: no port lines")
    return found


def text(value):
    return "none" if value is None else f"{value:.3f}"


def table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    line = lambda row: "  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip()
    return [rule, line(header), rule] + [line(row) for row in rows] + [rule]


def main():
    if len(sys.argv) != 2:
        print("usage: handoff_sdc_compare.py WORK_FOLDER", file=sys.stderr)
        return 2
    folder = Path(sys.argv[1])
    try:
        sessions = {(side, level, mode, corner): read_session(folder, side, level, mode, corner)
                    for side in SIDES for level in LEVELS for mode in MODES for corner in CORNERS}
    except Unreadable as error:
        print(f"handoff_sdc_compare: {error}", file=sys.stderr)
        return 2

    worst_rows, port_rows, misses = [], [], []
    for level in LEVELS:
        for mode in MODES:
            for corner in CORNERS:
                project = sessions["project", level, mode, corner]
                handoff = sessions["handoff", level, mode, corner]
                for kind, label in KINDS.items():
                    for check in CHECKS:
                        before = project["worst"][kind, check][0]
                        after = handoff["worst"][kind, check][0]
                        difference = after - before
                        worst_rows.append((level, mode, corner, label, check, text(before), text(after),
                                           f"{difference:+.4f}"))
                        if abs(difference) > TOLERANCE:
                            misses.append(f"{level} {mode} {corner} {label} {check}: "
                                          f"{text(before)} against {text(after)} ps")

                # Every port's own worst slack, as a finer test of the same figures
                largest = {check: 0.0 for check in CHECKS}
                for port in sorted(set(project["ports"]) | set(handoff["ports"])):
                    pair = [project["ports"].get(port), handoff["ports"].get(port)]
                    for index, check in enumerate(CHECKS):
                        values = [None if side is None else side[index] for side in pair]
                        if values[0] is None and values[1] is None:
                            continue
                        if None in values:
                            misses.append(f"{level} {mode} {corner} port {port} {check}: "
                                          f"{text(values[0])} against {text(values[1])}")
                            continue
                        difference = values[1] - values[0]
                        if abs(difference) > abs(largest[check]):
                            largest[check] = difference
                        if abs(difference) > TOLERANCE:
                            misses.append(f"{level} {mode} {corner} port {port} {check}: "
                                          f"{text(values[0])} against {text(values[1])} ps")
                references = ", ".join(f"{clock} {pin}" for clock, pin in sorted(project["references"].items()))
                port_rows.append((level, mode, corner, len(set(project["ports"]) | set(handoff["ports"])),
                                  f"{largest['setup']:+.4f}", f"{largest['hold']:+.4f}", references or "none"))

    lines = [
        "Hand-off SDCs against the project's constraints",
        "===============================================",
        "",
        "Worst slack of paths from input ports (to registers and partition pins)",
        "and to output ports (from registers and partition pins), in ps. Project:",
        "openroad on the final database, with the project's constraints read as",
        "sign-off reads them (the sign-off helper, macros left out of the mean).",
        "Hand-off: sta on the hand-off's netlist, SPEF and generated SDC. Both read",
        "the same SPEF and the kit's Liberty with the clock gate condition removed,",
        "as sign-off does; the top reads the partitions' views. Difference is",
        f"hand-off minus project; a pair fails beyond {TOLERANCE:.0f} ps, at SS, TT and FF.",
        "",
    ]
    lines += table(("Level", "Mode", "Corner", "Path", "Check", "Project", "Hand-off", "Difference"), worst_rows)
    lines += [
        "",
        "Every port's own worst slack: the largest difference, hand-off minus",
        "project, in ps, and the registers that the project's budgets count from.",
        "",
    ]
    lines += table(("Level", "Mode", "Corner", "Ports", "Setup", "Hold", "Reference registers"), port_rows)
    lines += ["", "Result: " + (f"FAIL, {len(misses)} differences beyond {TOLERANCE:.0f} ps" if misses else "PASS")]
    report = folder / "handoff_sdc_compare.rst"
    report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    for miss in misses[:40]:
        print(f"handoff_sdc_compare: MISS {miss}", file=sys.stderr)
    print(f"handoff_sdc_compare: table in {report}")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
