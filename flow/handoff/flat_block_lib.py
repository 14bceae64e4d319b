#!/usr/bin/env python3
# ============================================================================
# flat_block_lib.py
# Flat timing figures into cpe_top's timing model
# ============================================================================

import argparse
import math
import re
import sys
from pathlib import Path

# OpenSTA reads one clock-to-output table an arc and ignores min_delay_flag
# on a second timing group, so each corner gets two libraries, alike but for
# that table: the late paths in one, read with -max, the early paths in the
# other, read with -min.
TAGS = {"slow": "SS", "typical": "TT", "fast": "FF"}
SIDES = ("late", "early")
CHECKS = {"setup_rising": "setup", "hold_rising": "hold"}
# The clock pins' tree latencies stay as write_timing_model gives them,
# without derates: the chip's clock tree balances on them and no check
# reads them
KEEP = {"min_clock_tree_path", "max_clock_tree_path"}
EDGES = {"rise_constraint": "rise", "fall_constraint": "fall",
         "cell_rise": "rise", "cell_fall": "fall",
         "rise_transition": "rise", "fall_transition": "fall"}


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


def load_key(value):
    return f"{value:.4f}"


def read_figures(path, corner):
    found = {"check": {}, "delay": {}, "slew": {}, "status": None}
    for count, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        where = f"{path}:{count}"
        if not words:
            continue
        key = words[0]
        if key == "session":
            if len(words) != 4 or words[1] != corner:
                raise Unusable(f"{where}: session {' '.join(words[1:])!r} is not of corner {corner}")
            found["library"] = words[3]
        elif key in ("signoff_load", "loads"):
            if len(words) < 2:
                raise Unusable(f"{where}: no values in {line!r}")
            found[key] = [number(word, where) for word in words[1:]]
        elif key == "check" and len(words) == 6:
            port, clock, kind, edge, value = words[1:]
            found["check"][port, clock, kind, edge] = number(value, where)
        elif key in ("delay", "slew") and len(words) == 7:
            port, clock, side, edge, load, value = words[1:]
            found[key][port, clock, side, edge, load_key(number(load, where))] = number(value, where)
        elif key == "status" and len(words) == 2:
            found["status"] = words[1]
        elif key in ("cells", "unannotated", "seconds") and len(words) == 2:
            number(words[1], where)
        else:
            raise Unusable(f"{where}: cannot read {line!r}")
    if found["status"] != "done":
        raise Unusable(f"{path}: no 'status done' line, the session did not finish")
    for key in ("library", "signoff_load", "loads"):
        if key not in found:
            raise Unusable(f"{path}: no {key} line")
    return found


def read_supplies(path):
    supplies = []
    name = None
    for line in path.read_text().splitlines():
        words = line.split()
        if len(words) == 2 and words[0] == "PIN":
            name = words[1]
        elif len(words) == 3 and words[0] == "USE" and words[1] in ("POWER", "GROUND") and name:
            supplies.append(name)
        elif len(words) == 2 and words[0] == "END" and words[1] == name:
            name = None
    if not supplies:
        raise Unusable(f"{path}: no power or ground pin")
    return supplies


def quoted_numbers(line, where):
    match = re.search(r'\("([^"]*)"\)', line)
    if not match:
        raise Unusable(f"{where}: no quoted list in {line!r}")
    return [number(word.strip(), where) for word in match.group(1).split(",")]


def with_numbers(line, values):
    text = ", ".join(f"{value:.5f}" for value in values)
    return re.sub(r'\("[^"]*"\)', f'("{text}")', line, count=1)


def patch(raw, figures, supplies, side, library, pair):
    """The model with one side's clock-to-output figures, and the numbers of
    the lines that may differ from the other side's."""
    signoff = [float(load_key(value)) for value in figures["signoff_load"]]
    used = set()
    changes = {}
    templates = {}
    out = []
    free = set()
    groups = []
    pin = timing = table = None
    table_axis = None
    pins = []

    def change(kind, new, old):
        low, high = changes.get(kind, (math.inf, -math.inf))
        changes[kind] = (min(low, new - old), max(high, new - old))

    for count, line in enumerate(raw.read_text().splitlines(), 1):
        where = f"{raw}:{count}"
        stripped = line.strip()
        opened = re.match(r'(\w+)\s*\(("?)([^")]*)\2\)\s*\{$', stripped)

        if groups == ["library"] and stripped.startswith("comment"):
            read, other = ("max", "min") if side == "late" else ("min", "max")
            text = (f"{figures['tag']} flat timing of cpe_top: check and clock-to-output arcs with the "
                    f"block's derates and no clock uncertainty. Clock to output from the {side} paths: "
                    f"read this library with -{read} and {pair} with -{other}, and time with "
                    f"propagated clocks")
            line = re.sub(r'".*"', f'"{text}"', line)
            free.add(len(out))
        # The netlist has no supply ports, so neither has the model. VSS and VDD
        # come from the block LEF, placed as the database's model has them.
        elif groups == ["library", "cell"] and opened and opened.group(1) == "bus" and supplies:
            for name in supplies:
                if name in pins:
                    raise Unusable(f"{where}: supply {name} is a pin of the model already")
                out += [f'    pin("{name}") {{', "      direction : input;",
                        "      capacitance : 0.0000;", "    }"]
                pins.append(name)
            supplies = []

        if opened:
            group, name = opened.group(1), opened.group(3)
            groups.append(group)
            if group == "library":
                if name != figures["library"]:
                    raise Unusable(f"{where}: library {name}, not {figures['library']}")
                line = line.replace(f"({name})", f"({library})", 1)
                free.add(len(out))
            if group == "pin":
                pin = name
                pins.append(name)
            elif group == "timing":
                timing = {}
            elif group == "lu_table_template" or timing is not None:
                table = (group, name)
                table_axis = templates.get(name, (None, None))[0]
            out.append(line)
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
            out.append(line)
            continue

        setting = re.match(r'(\w+)\s*:\s*"?([^";]*)"?\s*;$', stripped)
        if timing is not None and table is None and setting:
            timing[setting.group(1)] = setting.group(2).strip()
        elif table and table[0] == "lu_table_template" and stripped.startswith("index_1"):
            axis = quoted_numbers(line, where)
            templates[table[1]] = (axis, sorted(set(axis) | set(signoff)))
            line = with_numbers(line, templates[table[1]][1])
        elif table and stripped.startswith(("index_1", "values")):
            kind, template = table
            timing_type = timing.get("timing_type")
            clock = timing.get("related_pin")
            edge = EDGES.get(kind)
            if timing_type in KEEP:
                pass
            elif timing_type in CHECKS and edge and template == "scalar" and stripped.startswith("values"):
                key = (pin, clock, CHECKS[timing_type], edge)
                if key not in figures["check"]:
                    raise Unusable(f"{where}: no flat figure for the {key[2]} arc of {pin} to {clock}, {edge}")
                new = figures["check"][key]
                change(key[2], new, quoted_numbers(line, where)[0])
                used.add(("check",) + key)
                line = with_numbers(line, [new])
            elif timing_type == "rising_edge" and edge and template in templates:
                axis = templates[template][1]
                if stripped.startswith("index_1"):
                    table_axis = quoted_numbers(line, where)
                    line = with_numbers(line, axis)
                else:
                    what = "delay" if kind.startswith("cell_") else "slew"
                    old = quoted_numbers(line, where)
                    if table_axis is None or len(old) != len(table_axis):
                        raise Unusable(f"{where}: {len(old)} values against an axis of "
                                       f"{len(table_axis or [])} loads")
                    new = []
                    for load in sorted(set(axis) | set(table_axis)):
                        key = (pin, clock, side, edge, load_key(load))
                        if key not in figures[what]:
                            raise Unusable(f"{where}: no flat {what} of {pin} from {clock}, "
                                           f"{side} {edge}, at {load} fF")
                    for load, value in zip(table_axis, old):
                        if what == "delay":
                            change(f"clock to output ({side})",
                                   figures[what][pin, clock, side, edge, load_key(load)], value)
                    new = [figures[what][pin, clock, side, edge, load_key(load)] for load in axis]
                    used.add((what, pin, clock, side))
                    line = with_numbers(line, new)
                    free.add(len(out))
            else:
                raise Unusable(f"{where}: cannot take {kind}({template}) of a {timing_type} arc on {pin}")
        out.append(line)

    if groups:
        raise Unusable(f"{raw}: {len(groups)} groups left open")
    for key in figures["check"]:
        if ("check",) + key not in used:
            raise Unusable(f"flat figure {key[2]} {key[0]} to {key[1]} {key[3]} has no arc in the model")
    for what in ("delay", "slew"):
        for key in figures[what]:
            if key[2] == side and (what,) + key[:3] not in used:
                raise Unusable(f"flat {what} of {key[0]} from {key[1]} has no arc in the model")
    return out, free, changes, pins


def main():
    parser = argparse.ArgumentParser(description="Flat timing figures into cpe_top's timing model")
    parser.add_argument("--raw", required=True, type=Path, help="write_timing_model's Liberty")
    parser.add_argument("--figures", required=True, type=Path, help="figures of flat_block_lib.tcl")
    parser.add_argument("--lef", required=True, type=Path, help="block LEF, for the supply pins")
    parser.add_argument("--corner", required=True, choices=sorted(TAGS))
    parser.add_argument("--out", required=True, type=Path, help="library of the late paths, read with -max")
    parser.add_argument("--early-out", required=True, type=Path,
                        help="library of the early paths, read with -min")
    parser.add_argument("--early-library", required=True, help="name of the early library")
    args = parser.parse_args()

    try:
        figures = read_figures(args.figures, args.corner)
        figures["tag"] = TAGS[args.corner]
        if args.early_library == figures["library"]:
            raise Unusable(f"the early library needs a name of its own, not {args.early_library}")
        supplies = read_supplies(args.lef)
        written = {}
        for side, path, library, pair in (
                ("late", args.out, figures["library"], args.early_library),
                ("early", args.early_out, args.early_library, figures["library"])):
            written[side] = (path,) + patch(args.raw, figures, supplies, side, library, pair)
        # Both libraries come from the same model; anything but the library
        # name, the comment and the clock-to-output values must match
        late, early = written["late"][1], written["early"][1]
        if len(late) != len(early):
            raise Unusable(f"the late and early libraries have {len(late)} and {len(early)} lines")
        free = written["late"][2] | written["early"][2]
        for count, (one, other) in enumerate(zip(late, early)):
            if count not in free and one != other:
                raise Unusable(f"line {count + 1} differs between the late and early libraries: {one.strip()!r}")
    except (Unusable, OSError) as problem:
        print(f"flat_block_lib.py: {problem}", file=sys.stderr)
        return 2

    for side in SIDES:
        path, lines, _, changes, pins = written[side]
        path.write_text("\n".join(lines) + "\n")
        print(f"flat_block_lib.py: {path}, {side} paths, {len(pins)} pins, supplies {' '.join(supplies)}")
        for kind, (low, high) in sorted(changes.items()):
            print(f"  {kind:<26} flat less write_timing_model {low:+9.2f} to {high:+9.2f} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
