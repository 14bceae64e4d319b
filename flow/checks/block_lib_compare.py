#!/usr/bin/env python3
# ============================================================================
# block_lib_compare.py
# cpe_top's Liberty against flat timing, port by port
# ============================================================================

import argparse
import math
import re
import sys
from pathlib import Path

TOLERANCE = 0.05
TAGS = {"slow": "SS", "fast": "FF"}
EDGES = ("rise", "fall")
KINDS = {"input": ("setup", "hold"), "output": ("late", "early")}
# The chip reads a corner's pair with -max and -min: setup and the late
# clock to output come from the late library, hold and the early clock to
# output from the early one
LIBRARY = {"setup": "late", "late": "late", "hold": "early", "early": "early"}
ARCS = {"setup": "setup_rising", "hold": "hold_rising"}


class Unusable(Exception):
    pass


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise Unusable(f"{where}: {text!r} is not a number")
    if not math.isfinite(value):
        raise Unusable(f"{where}: {text!r} is not finite")
    return value


def optimism(kind, model, flat):
    """How much better the model reads than flat timing, in ps."""
    return model - flat if kind == "early" else flat - model


def port_order(name):
    match = re.fullmatch(r"(.*)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


# ============================================================================
# Inputs of a corner
# ============================================================================

def read_flat(path, corner):
    found = {"ports": {}, "listed": {}, "loads": {}, "figures": {}, "status": None}
    for count, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        where = f"{path}:{count}"
        if not words:
            continue
        key = words[0]
        if key == "session" and len(words) == 3:
            if words[1] != corner:
                raise Unusable(f"{where}: session of corner {words[1]}, not {corner}")
        elif key == "port" and len(words) == 3:
            found["ports"][words[1]] = words[2]
        elif key == "listed" and len(words) == 4 and words[2] in KINDS:
            found["listed"][words[1]] = (words[2], words[3])
        elif key == "load" and len(words) == 3:
            found["loads"][words[1]] = number(words[2], where)
        elif key == "figure" and len(words) == 6:
            port, clock, kind, edge, value = words[1:]
            found["figures"][port, clock, kind, edge] = number(value, where)
        elif key == "unannotated" and len(words) == 2:
            if number(words[1], where) != 0:
                raise Unusable(f"{where}: {words[1]} drivers lack parasitics, the flat session is not sign-off's")
        elif key in ("cells", "seconds") and len(words) == 2:
            number(words[1], where)
        elif key == "status" and len(words) == 2:
            found["status"] = words[1]
        else:
            raise Unusable(f"{where}: cannot read {line!r}")
    if found["status"] != "done":
        raise Unusable(f"{path}: no 'status done' line, the flat session did not finish")
    if not found["listed"]:
        raise Unusable(f"{path}: no port at the partitions")
    return found


def read_pins(path):
    pins = {}
    done = False
    for count, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if len(words) == 3 and words[0] == "pin":
            pins[words[1]] = words[2]
        elif words == ["status", "done"]:
            done = True
        elif words and words[0] not in ("library", "cell"):
            raise Unusable(f"{path}:{count}: cannot read {line!r}")
    if not done:
        raise Unusable(f"{path}: no 'status done' line, the Liberty did not load in sta")
    return pins


def read_liberty(path):
    """Timing groups of every pin: {pin: [{related_pin, timing_type, tables}]}."""
    pins = {}
    groups = []
    pin = timing = table = None
    for count, line in enumerate(path.read_text().splitlines(), 1):
        where = f"{path}:{count}"
        stripped = line.strip()
        opened = re.match(r'(\w+)\s*\(("?)([^")]*)\2\)\s*\{$', stripped)
        if opened:
            group, name = opened.group(1), opened.group(3)
            groups.append(group)
            if group == "pin":
                pin = name
                pins[pin] = []
            elif group == "timing" and pin:
                timing = {"tables": {}}
                pins[pin].append(timing)
            elif timing is not None:
                table = {"axis": None, "values": None}
                timing["tables"][group] = table
            continue
        if stripped == "}":
            if not groups:
                raise Unusable(f"{where}: unbalanced braces")
            group = groups.pop()
            if group == "pin":
                pin = None
            elif group == "timing":
                timing = None
            table = None
            continue
        setting = re.match(r'(\w+)\s*:\s*"?([^";]*)"?\s*;$', stripped)
        listed = re.match(r'(index_1|values)\s*\("([^"]*)"\)\s*;$', stripped)
        if table is not None and listed:
            values = [number(word.strip(), where) for word in listed.group(2).split(",")]
            table["axis" if listed.group(1) == "index_1" else "values"] = values
        elif timing is not None and table is None and setting:
            timing[setting.group(1)] = setting.group(2).strip()
    if groups:
        raise Unusable(f"{path}: {len(groups)} groups left open")
    if not pins:
        raise Unusable(f"{path}: no pin")
    return pins


def table_value(table, load, where):
    """Linear in the load, past the ends too, as sta reads a one-axis table."""
    axis, values = table["axis"], table["values"]
    if values is None:
        raise Unusable(f"{where}: a table without values")
    if axis is None:
        if len(values) != 1:
            raise Unusable(f"{where}: {len(values)} values without an axis")
        return values[0]
    if len(axis) != len(values) or len(axis) < 2:
        raise Unusable(f"{where}: {len(values)} values against {len(axis)} loads")
    index = 0
    while index < len(axis) - 2 and load > axis[index + 1]:
        index += 1
    low, high = axis[index], axis[index + 1]
    return values[index] + (values[index + 1] - values[index]) * (load - low) / (high - low)


def model_figure(liberty, port, clock, kind, edge, load):
    for timing in liberty.get(port, []):
        if timing.get("related_pin") != clock:
            continue
        where = f"{port} to {clock}"
        if kind in ARCS and timing.get("timing_type") == ARCS[kind]:
            table = timing["tables"].get(f"{edge}_constraint")
            if table:
                return table_value(table, 0.0, where)
        if kind in ("late", "early") and timing.get("timing_type") == "rising_edge":
            table = timing["tables"].get(f"cell_{edge}")
            if table:
                return table_value(table, load, where)
    return None


def rows(args):
    flat = read_flat(args.flat, args.corner)
    pins = read_pins(args.pins)
    liberty = {"late": read_liberty(args.lib), "early": read_liberty(args.early_lib)}
    lines = [f"corner {args.corner}", f"liberty {args.corner} {args.lib}",
             f"early_liberty {args.corner} {args.early_lib}"]

    for port, direction in sorted(flat["ports"].items(), key=lambda item: port_order(item[0])):
        if port not in pins:
            lines.append(f"pin_missing {args.corner} {port} {direction}")
        elif pins[port] != direction:
            lines.append(f"pin_direction {args.corner} {port} {direction} {pins[port]}")
    lines.append(f"pins {args.corner} {len(pins)} {len(flat['ports'])}")

    for port, (direction, partitions) in sorted(flat["listed"].items(), key=lambda item: port_order(item[0])):
        lines.append(f"listed {args.corner} {port} {direction} {partitions}")
        for (name, clock, kind, edge), value in sorted(flat["figures"].items()):
            if name != port:
                continue
            load = flat["loads"].get(port, 0.0)
            side = LIBRARY[kind]
            model = model_figure(liberty[side], port, clock, kind, edge, load)
            text = "missing" if model is None else f"{model:.5f}"
            lines.append(f"figure {args.corner} {port} {clock} {kind} {edge} {load:.4f} {text} {value:.4f}")
            # The pair must share its setup and hold arcs
            if kind in ARCS:
                other = model_figure(liberty["early" if side == "late" else "late"],
                                     port, clock, kind, edge, load)
                if other is None or model is None or abs(other - model) > 1e-5:
                    lines.append(f"arc_differs {args.corner} {port} {clock} {kind} {edge}")
    lines.append(f"done {args.corner}")
    args.out.write_text("\n".join(lines) + "\n")
    return 0


# ============================================================================
# Decision
# ============================================================================

def read_rows(paths):
    corners = {}
    for path in paths:
        corner = None
        for count, line in enumerate(path.read_text().splitlines(), 1):
            words = line.split()
            where = f"{path}:{count}"
            if not words or words[0].startswith("#"):
                continue
            key = words[0]
            if key == "corner" and len(words) == 2 and words[1] in TAGS:
                corner = corners.setdefault(words[1], {"listed": {}, "figures": {}, "problems": [],
                                                       "done": False, "pins": None})
                continue
            if corner is None or len(words) < 2 or words[1] not in corners:
                raise Unusable(f"{where}: cannot read {line!r}")
            entry = corners[words[1]]
            if key == "liberty" and len(words) == 3:
                entry["liberty"] = words[2]
            elif key == "early_liberty" and len(words) == 3:
                entry["early_liberty"] = words[2]
            elif key == "arc_differs" and len(words) == 6:
                entry["problems"].append(f"{words[1]}: the {words[4]} arc of {words[2]} to {words[3]}, "
                                         f"{words[5]}, differs between the late and early libraries")
            elif key == "pins" and len(words) == 4:
                entry["pins"] = (int(number(words[2], where)), int(number(words[3], where)))
            elif key == "pin_missing" and len(words) == 4:
                entry["problems"].append(f"{words[1]}: design port {words[2]} is no pin of the Liberty")
            elif key == "pin_direction" and len(words) == 5:
                entry["problems"].append(f"{words[1]}: {words[2]} is an {words[3]} of the design, "
                                         f"an {words[4]} of the Liberty")
            elif key == "listed" and len(words) == 5 and words[3] in KINDS:
                entry["listed"][words[2]] = (words[3], words[4])
            elif key == "figure" and len(words) == 9 and words[5] in EDGES:
                port, clock, kind, edge = words[2:6]
                load = number(words[6], where)
                model = None if words[7] == "missing" else number(words[7], where)
                entry["figures"][port, clock, kind, edge] = (load, model, number(words[8], where))
            elif key == "done" and len(words) == 2:
                entry["done"] = True
            else:
                raise Unusable(f"{where}: cannot read {line!r}")
    return corners


def judge(corners, wanted):
    problems = []
    verdicts = {}
    for corner in wanted:
        entry = corners.get(corner)
        if entry is None:
            problems.append(f"{corner}: no rows")
            continue
        if not entry["done"]:
            problems.append(f"{corner}: no 'done' line, the rows are cut short")
        if entry["pins"] is None:
            problems.append(f"{corner}: no pin count of the Liberty")
        for key in ("liberty", "early_liberty"):
            if key not in entry:
                problems.append(f"{corner}: no {key.replace('_', ' ')} line, the pair is not named")
        problems += entry["problems"]
        if not entry["listed"]:
            problems.append(f"{corner}: no port at the partitions")
        for port, (direction, _) in entry["listed"].items():
            clocks = sorted({key[1] for key in entry["figures"] if key[0] == port})
            if not clocks:
                problems.append(f"{corner}: {port} has no flat figure")
            for clock in clocks:
                for kind in KINDS[direction]:
                    for edge in EDGES:
                        if (port, clock, kind, edge) not in entry["figures"]:
                            problems.append(f"{corner}: {port} has no flat {kind} figure to {clock}, {edge}")
        for key, (load, model, flat) in entry["figures"].items():
            port, clock, kind, edge = key
            if port not in entry["listed"] or kind not in KINDS[entry["listed"][port][0]]:
                problems.append(f"{corner}: figure {kind} of {port} is not of a listed port's kind")
            elif model is None:
                problems.append(f"{corner}: the Liberty has no {kind} arc of {port} to {clock}, {edge}")
            else:
                gain = optimism(kind, model, flat)
                verdicts[corner, key] = (gain, gain > TOLERANCE)
    return problems, verdicts


def cell(value):
    if value is None:
        return ""
    return f"{value + 0.0:.2f}" if abs(value) >= 0.005 else "0.00"


def rst_table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(text).ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(text).rjust(width) if column > 3 and text not in ("met", "OPTIMISTIC")
                               else str(text).ljust(width)
                               for column, (text, width) in enumerate(zip(row, widths))).rstrip())
    lines.append(rule)
    return lines


def report(corners, wanted, verdicts):
    lines = ["Block Liberty of cpe_top against flat timing", "=" * 44, "",
             "Figures in ps at the ports of ``cpe_top`` whose first register (inputs) or",
             "last register (outputs) lies in a partition, func mode. Both sides time the",
             "port without delay from the clock's edge at its port, without clock",
             "uncertainty. Flat timing reads both levels' netlists and every copy's SPEF",
             "with the block's derates; the model's setup and hold arcs are read as they",
             "stand, its clock-to-output tables at the port's sign-off load. Each corner's",
             "model is a pair read with -max and -min: setup and the late clock to output",
             "come from the late library, hold and the early clock to output from the",
             "early one. Optimism is how much better the model reads than flat timing; a",
             f"figure fails above {TOLERANCE} ps.", ""]
    for corner in wanted:
        entry = corners[corner]
        title = (f"{TAGS[corner]}, {entry.get('liberty', 'no Liberty')} and "
                 f"{entry.get('early_liberty', 'no early Liberty')}")
        lines += [title, "-" * len(title), ""]
        for direction, kinds, header in (
                ("input", ("setup", "hold"),
                 ["Port", "Partition", "Clock", "Edge", "Setup", "Flat", "Optimism",
                  "Hold", "Flat", "Optimism", "Result"]),
                ("output", ("late", "early"),
                 ["Port", "Partition", "Clock", "Edge", "Load (fF)", "Late", "Flat", "Optimism",
                  "Early", "Flat", "Optimism", "Result"])):
            table = []
            ports = sorted((port for port, (kind, _) in entry["listed"].items() if kind == direction),
                           key=port_order)
            for port in ports:
                partitions = entry["listed"][port][1]
                clocks = sorted({key[1] for key in entry["figures"] if key[0] == port})
                for clock in clocks:
                    for edge in EDGES:
                        row = [port, partitions, clock, edge]
                        failed = False
                        for kind in kinds:
                            load, model, flat = entry["figures"].get((port, clock, kind, edge), (None, None, None))
                            gain, bad = verdicts.get((corner, (port, clock, kind, edge)), (None, False))
                            failed |= bad
                            if direction == "output" and kind == "late":
                                row.append(f"{load:.2f}" if load is not None else "")
                            row += [cell(model), cell(flat), cell(gain)]
                        row.append("OPTIMISTIC" if failed else "met")
                        table.append(row)
            lines += [f"{direction.capitalize()}s", "~" * (len(direction) + 1), ""]
            lines += rst_table(header, table) if table else ["None."]
            lines.append("")
    return "\n".join(lines)


def decide(args):
    wanted = args.corners.split(",")
    corners = read_rows(args.rows)
    problems, verdicts = judge(corners, wanted)
    for problem in problems:
        print(f"ERROR {problem}")
    if problems:
        print(f"block_lib_compare: {len(problems)} problems, the comparison is incomplete")
        return 2

    failures = 0
    for corner in wanted:
        bad = sorted(((gain, key) for (name, key), (gain, failed) in verdicts.items()
                      if name == corner and failed), reverse=True)
        failures += len(bad)
        for gain, (port, clock, kind, edge) in bad[:args.show]:
            print(f"OPTIMISTIC {corner} {port} {clock} {kind} {edge} by {gain:.2f} ps")
        if len(bad) > args.show:
            print(f"OPTIMISTIC {corner}: {len(bad) - args.show} more, see the table")
        for kind in ("setup", "hold", "late", "early"):
            gains = [(gain, key[0], key[3]) for (name, key), (gain, _) in verdicts.items()
                     if name == corner and key[2] == kind]
            if gains:
                gain, port, edge = max(gains)
                print(f"block_lib_compare: {corner} {kind:<5} {len(gains):4d} figures, "
                      f"most optimistic {gain:+8.2f} ps at {port} {edge}")
    if args.table:
        args.table.write_text(report(corners, wanted, verdicts))
        print(f"block_lib_compare: table in {args.table}")
    if failures:
        print(f"block_lib_compare: FAIL, {failures} figure{'' if failures == 1 else 's'} more optimistic than flat timing by over {TOLERANCE} ps")
        return 1
    print(f"block_lib_compare: met, no figure more optimistic than flat timing by over {TOLERANCE} ps")
    return 0


def main():
    parser = argparse.ArgumentParser(description="cpe_top's Liberty against flat timing")
    commands = parser.add_subparsers(dest="command", required=True)
    make = commands.add_parser("rows", help="rows of one corner from the Liberty and the flat figures")
    make.add_argument("--corner", required=True, choices=sorted(TAGS))
    make.add_argument("--lib", required=True, type=Path, help="late library, read with -max")
    make.add_argument("--early-lib", required=True, type=Path, help="early library, read with -min")
    make.add_argument("--flat", required=True, type=Path, help="figures.txt of block_lib_compare.tcl")
    make.add_argument("--pins", required=True, type=Path, help="the Liberty's pins, as sta lists them")
    make.add_argument("--out", required=True, type=Path)
    check = commands.add_parser("decide", help="judge rows, write the table")
    check.add_argument("rows", nargs="+", type=Path)
    check.add_argument("--corners", default="slow,fast")
    check.add_argument("--table", type=Path)
    check.add_argument("--show", type=int, default=20, help="optimistic figures listed per corner")
    args = parser.parse_args()
    try:
        return rows(args) if args.command == "rows" else decide(args)
    except (Unusable, OSError) as problem:
        print(f"ERROR {problem}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
