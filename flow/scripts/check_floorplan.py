#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py
# Holds a placed partition to its floorplan and scan targets
# ============================================================================

import argparse
import os
import re
import shutil
import sys
from pathlib import Path

try:
    import odb
except ImportError:
    odb = None

ROOT = Path(__file__).resolve().parents[2]

# Targets of the Fellah-CPE Partition Floorplan, sections 1 to 3
LEVELS = {
    "cpe_lane": {
        "utilization": 54.0,
        "macro": "fakeram_256x64",
        "sides": {
            "bottom": ["in_data", "in_valid", "in_ready", "in_header", "in_last", "in_bytes",
                       "stat_decode_error", "rst_core_n", "scan_en", "test_mode", "scan_in", "scan_out"],
            "top": ["sel_valid", "sel_last", "sel_word", "sel_row", "sel_error", "sel_credit", "clk_core"],
        },
        "east_half": ["sel_valid", "sel_last", "sel_word", "sel_row", "sel_error"],
        "ordered": ["in_data", "sel_word", "sel_row"],
    },
    "cpe_combiner": {
        "utilization": 52.0,
        "macro": "fakeregfile_128x64",
        "sides": {
            "bottom": ["sel_valid", "sel_last", "sel_word", "sel_row", "sel_error", "sel_credit", "clk_core"],
            "left": ["grp_valid", "grp_ready", "grp_close", "grp_row", "grp_count", "grp_lanes", "grp_mode",
                     "grp_flags", "rst_core_n", "scan_en", "test_mode", "scan_in", "scan_out",
                     "stat_packet_done", "stat_lane_error"],
            "right": ["egress_tdata", "egress_tkeep", "egress_tlast", "egress_tvalid", "egress_tready"],
        },
        "east_half": [],
        "ordered": ["sel_word", "egress_tdata"],
    },
}


def codes_per_cycle():
    text = (ROOT / "rtl" / "cpe_pkg.sv").read_text()
    match = re.search(r"CODES_PER_CYCLE\s*=\s*(\d+)", text)
    if not match:
        raise SystemExit("check_floorplan: CODES_PER_CYCLE not found in rtl/cpe_pkg.sv")
    return int(match.group(1))


# One bitmap copy for each code looked up a cycle
LEVELS["cpe_lane"]["count"] = codes_per_cycle()
LEVELS["cpe_combiner"]["count"] = 4

LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
HORIZONTAL = {"M2", "M4", "M6"}
VERTICAL = {"M3", "M5", "M7"}
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL)")
FLUSH_UM = 0.1
MIN_KEEPOUT_UM = 1.0


class Checker:
    def __init__(self):
        self.misses = []

    def expect(self, condition, check, message):
        if condition:
            return True
        self.misses.append(f"{check}: {message}")
        print(f"MISS  {check}: {message}")
        return False

    def passed(self, check, message):
        print(f"pass  {check}: {message}")


def flow_settings(level):
    """Values of the flow's make files, the level's file last."""
    settings = {}
    pattern = re.compile(r"^\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$")
    for path in (ROOT / "flow" / "common.mk", ROOT / "flow" / level / "config.mk"):
        for line in path.read_text().splitlines():
            match = pattern.match(line.split("#", 1)[0])
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def base_name(name):
    match = re.match(r"^(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def um(value, dbu):
    return value / dbu


def check_utilization(checker, block, dbu, target, tolerance):
    core = block.getCoreArea()
    core_area = core.dx() * core.dy()
    used = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in block.getInsts())
    value = 100.0 * used / core_area
    if checker.expect(abs(value - target) <= tolerance, "utilization",
                      f"{value:.1f}% against {target:.1f}% within {tolerance:.1f} points"):
        checker.passed("utilization", f"{value:.1f}% against {target:.1f}%")


def check_macros(checker, block, dbu, level, target, settings):
    core = block.getCoreArea()
    middle = (core.xMin() + core.xMax()) / 2
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    count = target["count"]
    if not checker.expect(len(macros) == count and all(m.getMaster().getName() == target["macro"] for m in macros),
                          "macros", f"{len(macros)} macros, {count} {target['macro']} expected"):
        return
    if not checker.expect(all(m.getPlacementStatus() in ("FIRM", "LOCKED", "COVER") for m in macros),
                          "macros", "a macro is not fixed in place"):
        return

    flush = FLUSH_UM * dbu
    good = True
    for macro in macros:
        box = macro.getBBox()
        orient = macro.getOrient()
        name = macro.getName()
        if level == "cpe_lane":
            # The west and east columns stand on the core edges; a middle
            # column stands inside, pins west like the east one
            west = (box.xMin() + box.xMax()) / 2 < middle
            want = "MY" if west else "R0"
            good &= checker.expect(orient == want, "orientation", f"{name} is {orient}, {want} expected")
            westmost = box.xMin() == min(m.getBBox().xMin() for m in macros)
            eastmost = box.xMax() == max(m.getBBox().xMax() for m in macros)
            if westmost or eastmost:
                edge_gap = box.xMin() - core.xMin() if westmost else core.xMax() - box.xMax()
                good &= checker.expect(0 <= edge_gap <= flush, "macros",
                                       f"{name} stands {um(edge_gap, dbu):.3f} um off the core edge")
        else:
            good &= checker.expect(orient == "R0", "orientation", f"{name} is {orient}, R0 expected")
            good &= checker.expect(0 <= core.yMax() - box.yMax() <= flush, "macros",
                                   f"{name} stands off the north core edge")

    if level == "cpe_combiner":
        lanes = []
        for macro in macros:
            match = re.search(r"\[(\d+)\\?\]", macro.getName())
            lanes.append((int(match.group(1)) if match else -1, macro.getBBox().xMin()))
        xs = [x for _, x in sorted(lanes)]
        good &= checker.expect(xs == sorted(xs), "macros", "lane buffers are not in lane order from the west")
    if good:
        checker.passed("macros", f"{count} {target['macro']}, orientations and edges as planned")

    # Keep-outs
    halo_x = float(settings.get("MACRO_ROWS_HALO_X", "0"))
    halo_y = float(settings.get("MACRO_ROWS_HALO_Y", "0"))
    if not checker.expect(min(halo_x, halo_y) >= MIN_KEEPOUT_UM, "keep-out",
                          f"MACRO_ROWS_HALO_X/Y are {halo_x} and {halo_y} um, {MIN_KEEPOUT_UM} um at least"):
        return
    margin_x = int(halo_x * dbu) - 1
    margin_y = int(halo_y * dbu) - 1
    intruders = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        cell = inst.getBBox()
        for macro in macros:
            box = macro.getBBox()
            if (cell.xMax() > box.xMin() - margin_x and cell.xMin() < box.xMax() + margin_x and
                    cell.yMax() > box.yMin() - margin_y and cell.yMin() < box.yMax() + margin_y):
                intruders.append(f"{inst.getName()} at {macro.getName()}")
    if checker.expect(not intruders, "keep-out",
                      f"{len(intruders)} cells inside a keep-out, first {intruders[:3]}"):
        checker.passed("keep-out", f"no cell within {halo_x} x {halo_y} um of a macro")


def pin_box(bterm):
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            return box
    return None


def check_pins(checker, block, dbu, target, settings):
    die = block.getDieArea()
    middle = (die.xMin() + die.xMax()) / 2
    low = LAYER_ORDER.index(settings.get("MIN_ROUTING_LAYER", "M2"))
    high = LAYER_ORDER.index(settings.get("MAX_ROUTING_LAYER", "M6"))

    wanted = {}
    for side, names in target["sides"].items():
        for name in names:
            wanted[name] = side

    good = True
    positions = {}
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        box = pin_box(bterm)
        if not checker.expect(box is not None, "pins", f"{name} is not placed"):
            good = False
            continue
        layer = box.getTechLayer().getName()
        if box.yMin() <= die.yMin():
            side = "bottom"
        elif box.yMax() >= die.yMax():
            side = "top"
        elif box.xMin() <= die.xMin():
            side = "left"
        elif box.xMax() >= die.xMax():
            side = "right"
        else:
            side = "inside"
        base, bit = base_name(name)
        want = wanted.get(base) or wanted.get(name)
        good &= checker.expect(want is not None, "pins", f"{name} has no planned side")
        good &= checker.expect(side == want, "pins", f"{name} is on the {side} edge, {want} expected")
        layers = VERTICAL if side in ("bottom", "top") else HORIZONTAL
        good &= checker.expect(layer in layers and low <= LAYER_ORDER.index(layer) <= high, "pins",
                               f"{name} is on {layer}")
        if base in target["east_half"]:
            good &= checker.expect(box.xMin() >= middle, "pins", f"{name} is not on the east half")
        along = box.xMin() if side in ("bottom", "top") else box.yMin()
        if bit is not None:
            positions.setdefault(base, []).append((bit, along))

    for base in target["ordered"]:
        ranked = [along for _, along in sorted(positions.get(base, []))]
        good &= checker.expect(ranked and ranked == sorted(ranked), "pins", f"{base} is not in bit order")
    if good:
        checker.passed("pins", "every port on its planned edge and layer, buses in bit order")


def check_layers(checker, block, settings):
    good = checker.expect(settings.get("MAX_ROUTING_LAYER") == "M6", "layers",
                          f"MAX_ROUTING_LAYER is {settings.get('MAX_ROUTING_LAYER')}, M6 expected")
    top = LAYER_ORDER.index("M6")
    for net in block.getNets():
        for swire in net.getSWires():
            for wire in swire.getWires():
                if wire.isVia():
                    via = wire.getTechVia() or wire.getBlockVia()
                    layer = via.getTopLayer().getName()
                else:
                    layer = wire.getTechLayer().getName()
                if layer in LAYER_ORDER and LAYER_ORDER.index(layer) > top:
                    good &= checker.expect(False, "layers", f"{net.getName()} has a strap on {layer}")
                    break
    for name in ("VDD", "VSS"):
        bterm = block.findBTerm(name)
        layers = set()
        if bterm is not None:
            for bpin in bterm.getBPins():
                layers |= {box.getTechLayer().getName() for box in bpin.getBoxes()}
        good &= checker.expect(layers == {"M6"}, "layers", f"supply pin {name} is on {sorted(layers)}, M6 expected")
    if good:
        checker.passed("layers", "routing up to M6, supply pins on M6")


def net_loads(net):
    return [iterm for iterm in net.getITerms() if iterm.isInputSignal()]


def follow(net, limit=8):
    """Scan inputs and ports reached from a net, through buffers and inverters."""
    found, ports = [], []
    pending = [(net, 0)]
    while pending:
        current, depth = pending.pop()
        ports.extend(bterm.getName() for bterm in current.getBTerms())
        for iterm in net_loads(current):
            master = iterm.getInst().getMaster().getName()
            if master.startswith("SDFH") and iterm.getMTerm().getName() == "SI":
                found.append(iterm.getInst())
            elif re.match(r"^(BUF|INV|HB)", master) and depth < limit:
                for output in iterm.getInst().getITerms():
                    if output.isOutputSignal() and output.getNet() is not None:
                        pending.append((output.getNet(), depth + 1))
    return found, ports


def check_scan(checker, block):
    scan = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")]
    others = [inst.getName() for inst in block.getInsts()
              if SEQUENTIAL.match(inst.getMaster().getName()) and not inst.getMaster().getName().startswith("SDFH")]
    good = checker.expect(scan, "scan", "no scan flop")
    good &= checker.expect(not others, "scan", f"{len(others)} flops without scan, first {others[:3]}")
    floating = [inst.getName() for inst in scan
                if inst.findITerm("SE").getNet() is None or inst.findITerm("SI").getNet() is None]
    good &= checker.expect(not floating, "scan", f"{len(floating)} scan flops with SE or SI open")

    # Walk each chain from its scan input to its scan output
    covered = 0
    for index in (0, 1):
        bterm = block.findBTerm(f"scan_in[{index}]")
        if not checker.expect(bterm is not None and bterm.getNet() is not None, "scan",
                              f"scan_in[{index}] drives nothing"):
            good = False
            continue
        net, length, ended = bterm.getNet(), 0, False
        while length <= len(scan):
            flops, ports = follow(net)
            if f"scan_out[{index}]" in ports:
                ended = True
                break
            if len(flops) != 1:
                break
            flop = flops[0]
            net = flop.findITerm("QN").getNet()
            length += 1
            if net is None:
                break
        good &= checker.expect(ended, "scan", f"chain {index} breaks after {length} flops")
        covered += length
    good &= checker.expect(covered == len(scan), "scan", f"chains hold {covered} of {len(scan)} scan flops")
    if good:
        checker.passed("scan", f"{len(scan)} SDFH flops on two chains, no other flop")



def check_legality(checker, block, dbu):
    """Macros inside the core, apart and on the grid; every supply pin tied."""
    core = block.getCoreArea()
    grid = int(round(0.001 * dbu))
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    good = True
    for macro in macros:
        box = macro.getBBox()
        name = macro.getName()
        inside = (box.xMin() >= core.xMin() and box.yMin() >= core.yMin()
                  and box.xMax() <= core.xMax() and box.yMax() <= core.yMax())
        good &= checker.expect(inside, "legal macro", f"{name} leaves the core")
        good &= checker.expect(box.xMin() % grid == 0 and box.yMin() % grid == 0, "legal macro",
                               f"{name} is off the manufacturing grid")
    for first in range(len(macros)):
        for second in range(first + 1, len(macros)):
            a = macros[first].getBBox()
            b = macros[second].getBBox()
            apart = (a.xMax() <= b.xMin() or b.xMax() <= a.xMin()
                     or a.yMax() <= b.yMin() or b.yMax() <= a.yMin())
            good &= checker.expect(apart, "legal macro",
                                   f"{macros[first].getName()} overlaps {macros[second].getName()}")
    if good:
        checker.passed("legal macro", f"{len(macros)} macros inside the core, apart and on grid")

    loose = []
    for inst in block.getInsts():
        for iterm in inst.getITerms():
            if iterm.getSigType() not in ("POWER", "GROUND"):
                continue
            net = iterm.getNet()
            if net is None or net.getSigType() != iterm.getSigType():
                loose.append(f"{inst.getName()}/{iterm.getMTerm().getName()}")
    if checker.expect(not loose, "supply", f"{len(loose)} supply pins unconnected, first {loose[:3]}"):
        checker.passed("supply", "every supply pin is on a net of its kind")



def check_vt(checker, block):
    """SLVT cells within 35% of the standard cells."""
    cells = [inst for inst in block.getInsts()
             if not inst.getMaster().isBlock() and inst.getMaster().getName().find("ASAP7_75t_") >= 0]
    slvt = sum(1 for inst in cells if inst.getMaster().getName().endswith("_SL"))
    share = 100.0 * slvt / max(len(cells), 1)
    if checker.expect(share <= 35.0, "slvt", f"{share:.1f}% of {len(cells)} cells are SLVT, at most 35% allowed"):
        checker.passed("slvt", f"{share:.1f}% of {len(cells)} cells are SLVT")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=sorted(LEVELS))
    parser.add_argument("odb", help="placed database")
    parser.add_argument("--utilization", type=float, help="target in percent, the level's own by default")
    parser.add_argument("--tolerance", type=float, default=2.0, help="points either way")
    args = parser.parse_args()

    if odb is None:
        openroad = shutil.which("openroad")
        if openroad is None:
            sys.exit("check_floorplan: neither the odb module nor openroad is available")
        os.execv(openroad, [openroad, "-python", "-no_splash", "-exit", __file__] + sys.argv[1:])

    if not Path(args.odb).is_file():
        sys.exit(f"check_floorplan: no database {args.odb}")

    target = LEVELS[args.level]
    settings = flow_settings(args.level)
    checker = Checker()

    configured = float(settings.get("PARTITION_UTILIZATION", "nan"))
    checker.expect(configured == target["utilization"], "settings",
                   f"PARTITION_UTILIZATION is {configured}, {target['utilization']} planned")

    database = odb.dbDatabase.create()
    odb.read_db(database, args.odb)
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()

    check_utilization(checker, block, dbu,
                      args.utilization if args.utilization is not None else target["utilization"], args.tolerance)
    check_macros(checker, block, dbu, args.level, target, settings)
    check_pins(checker, block, dbu, target, settings)
    check_layers(checker, block, settings)
    check_scan(checker, block)
    check_legality(checker, block, dbu)
    check_vt(checker, block)

    if checker.misses:
        print(f"check_floorplan: {args.level} FAILED, {len(checker.misses)} misses")
        sys.exit(1)
    print(f"check_floorplan: {args.level} passed")


if __name__ == "__main__":
    main()
