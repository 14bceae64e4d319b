#!/usr/bin/env python3
# ============================================================================
# rtl_files.py
# Lists the RTL files of one level
# ============================================================================

import re
import sys
from pathlib import Path

PACKAGE = "cpe_pkg.sv"
INSTANCE = re.compile(r"^\s*(\w+)\s*(?:#\s*\(|\w+\s*\()", re.MULTILINE)
COMMENT = re.compile(r"//.*?$|/\*.*?\*/", re.MULTILINE | re.DOTALL)


def children(path, known):
    text = COMMENT.sub("", path.read_text())
    return sorted({name for name in INSTANCE.findall(text) if name in known})


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: rtl_files.py RTL_DIR TOP")
    rtl = Path(sys.argv[1]).resolve()
    top = sys.argv[2]
    known = {path.stem: path for path in rtl.glob("*.sv")}
    if top not in known:
        sys.exit(f"rtl_files.py: no {top}.sv in {rtl}")

    # Depth-first walk, one module per file
    order = []
    pending = [top]
    while pending:
        name = pending.pop()
        if name in order:
            continue
        order.append(name)
        pending.extend(reversed(children(known[name], known)))

    files = [rtl / PACKAGE] + [known[name] for name in order if known[name].name != PACKAGE]
    print(" ".join(str(path) for path in files))


if __name__ == "__main__":
    main()
