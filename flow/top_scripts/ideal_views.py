#!/usr/bin/env python3
# ============================================================================
# ideal_views.py
# Partition timing views with an ideal clock before the tree
# ============================================================================
#
# usage: ideal_views.py OUT_DIR LIB...   (prints the paths to read)

import re
import sys
from pathlib import Path

# A clock pin above this load drives every flop of the partition directly
UNBUFFERED_FF = 50.0

CLOCK_PIN = re.compile(r'(pin\("clk_core"\) \{\n\s*direction : input;\n(?:\s*clock : true;\n)?\s*capacitance : )([\d.]+);')
TREE_ARC = re.compile(r"\n\s*timing\(\) \{\n\s*timing_sense : positive_unate;\n\s*timing_type : (?:min|max)_clock_tree_path;")


def without_tree_arcs(text):
    kept, start = [], 0
    for found in TREE_ARC.finditer(text):
        if found.start() < start:
            continue
        depth, index = 0, text.index("{", found.start())
        while True:
            depth += {"{": 1, "}": -1}.get(text[index], 0)
            if depth == 0:
                break
            index += 1
        kept.append(text[start:found.start()])
        start = index + 1
    kept.append(text[start:])
    return "".join(kept)


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: ideal_views.py OUT_DIR LIB...")
    out_dir = Path(sys.argv[1])
    out_dir.mkdir(parents=True, exist_ok=True)
    paths = []
    for name in sys.argv[2:]:
        source = Path(name)
        text = source.read_text()
        pin = CLOCK_PIN.search(text)
        if not pin:
            sys.exit(f"ideal_views.py: no clk_core pin in {source}")

        # A view written before the partition's clock tree counts the bare
        # clock net as nanoseconds of insertion delay. At the top, before its
        # own tree, the partition's clock is taken as ideal instead.
        if float(pin[2]) <= UNBUFFERED_FF:
            paths.append(str(source.resolve()))
            continue
        text = CLOCK_PIN.sub(lambda match: match[1] + "2.0000;", without_tree_arcs(text))
        target = out_dir / source.name
        target.write_text(text)
        paths.append(str(target.resolve()))
    print(" ".join(paths))


if __name__ == "__main__":
    main()
