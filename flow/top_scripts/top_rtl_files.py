#!/usr/bin/env python3
# ============================================================================
# top_rtl_files.py
# Lists cpe_top's own RTL files, partitions left out
# ============================================================================

import re
import sys
from pathlib import Path

PACKAGE = "cpe_pkg.sv"
HARDENED = {"cpe_lane", "cpe_combiner"}
INSTANCE = re.compile(r"^\s*(\w+)\s*(?:#\s*\(|\w+\s*\()", re.MULTILINE)
COMMENT = re.compile(r"//.*?$|/\*.*?\*/", re.MULTILINE | re.DOTALL)


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: top_rtl_files.py RTL_DIR")
    rtl = Path(sys.argv[1]).resolve()
    known = {path.stem: path for path in rtl.glob("*.sv")}
    if "cpe_top" not in known:
        sys.exit(f"top_rtl_files.py: no cpe_top.sv in {rtl}")

    # The hardened partitions come from their Liberty views, so the walk
    # stops at them
    order, pending = [], ["cpe_top"]
    while pending:
        name = pending.pop()
        if name in order or name in HARDENED:
            continue
        order.append(name)
        text = COMMENT.sub("", known[name].read_text())
        pending.extend(sorted({child for child in INSTANCE.findall(text) if child in known}, reverse=True))

    files = [rtl / PACKAGE] + [known[name] for name in order if known[name].name != PACKAGE]
    print(" ".join(str(path) for path in files))


if __name__ == "__main__":
    main()
