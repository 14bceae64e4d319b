#!/usr/bin/env python3
# ============================================================================
# manifest.py
# Manifest of a hand-off folder
# ============================================================================
#
# Usage: manifest.py FOLDER SOURCES_TSV LEVEL=ODB ...
# SOURCES_TSV holds a line for each file: its path in FOLDER and how it was made.

import hashlib
import os
import subprocess
import sys
from pathlib import Path

ROOT = Path(os.path.abspath(__file__)).parents[2]
STAGES = ["synth", "floorplan", "place", "cts", "route", "finish"]
# ECO rounds in the order that flow/eco.sh runs them
ROUNDS = ("eco", "eco2", "eco3")

PARASITICS = """\
Each level's SPEF at SS, TT and FF is extracted afresh from its final
database by OpenRCX (flow/handoff/extract_spef.tcl), with the platform's
rcx_patterns.rules and the kit's via resistances (V1 to V3 17.2, V4 and V5
11.8, V6 and V7 8.2, V8 and V9 6.3 ohm a cut), as sign-off extracts them.
ASAP7 has one set of extraction rules, so the three corners hold the same
parasitics and differ only in their *DATE line; the corners differ in the
Liberty that each is timed with. Each is compared below, *DATE aside, with
the flow's 6_final.spef beside the database and with the parasitics of the
last sign-off run of the level."""


def fail(message):
    print(f"manifest.py: {message}", file=sys.stderr)
    sys.exit(1)


def git(*args):
    result = subprocess.run(["git", "-C", str(ROOT), *args], capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"git {' '.join(args)} failed: {result.stderr.strip()}")
    return result.stdout


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for chunk in iter(lambda: stream.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


def relative(path):
    """The path from the project's root; build/ is a link, so links are not followed."""
    path = os.path.abspath(path)
    if path.startswith(str(ROOT) + os.sep):
        return path[len(str(ROOT)) + 1:]
    return path


def spef_digest(path):
    """sha256 of a SPEF without its *DATE line, or None where there is no file."""
    if not path.is_file():
        return None
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for line in stream:
            if not line.startswith(b"*DATE"):
                digest.update(line)
    return digest.hexdigest()


def compare(digest, path):
    other = spef_digest(path)
    if other is None:
        return f"no {relative(path)}"
    return f"{'same as' if other == digest else 'differs from'} {relative(path)}"


def run_of(level, odb):
    """Stage keys of the run that made the database, from its flow folder's stamps."""
    odb = Path(odb)
    if odb.parent.name not in ("base",) + ROUNDS or len(odb.parents) < 5:
        fail(f"{odb} is not in a flow folder's results")
    stamps = odb.parents[4] / "stamps"
    keys = {}
    for stage in STAGES:
        stamp = stamps / stage
        if not stamp.is_file():
            fail(f"the run that made {odb} is not named: no stamp {stamp}")
        keys[stage] = stamp.read_text().strip()
    eco = "none, the final database is that of the variant base"
    if odb.parent.name != "base":
        # Each ECO round up to the final one, as flow/eco.sh runs them
        rounds = ROUNDS[:ROUNDS.index(odb.parent.name) + 1]
        named = []
        for variant in rounds:
            stamp = stamps / variant
            if not stamp.is_file():
                fail(f"the ECO round {variant} that made {odb} is not named: no stamp {stamp}")
            named.append(f"{variant} {stamp.read_text().strip()}")
        eco = ", ".join(named)
    return keys, eco


def main(argv):
    if len(argv) < 3:
        fail("usage: manifest.py FOLDER SOURCES_TSV LEVEL=ODB ...")
    folder, sources = Path(argv[0]), Path(argv[1])
    databases = dict(item.split("=", 1) for item in argv[2:])

    made = {}
    for line in sources.read_text().splitlines():
        name, how = line.split("\t", 1)
        made[name] = how
    present = {str(path.relative_to(folder)) for path in folder.rglob("*") if path.is_file()}
    present.discard("MANIFEST.txt")
    if present != set(made):
        fail(f"files without a source: {sorted(present - set(made))}, sources without a file: {sorted(set(made) - present)}")

    # Commit and tree
    commit = git("rev-parse", "HEAD").strip()
    changes = [line for line in git("status", "--porcelain").splitlines() if line]
    untracked = sum(line.startswith("??") for line in changes)
    if changes:
        tree = f"not clean: {len(changes) - untracked} tracked paths changed, {untracked} untracked"
    else:
        tree = "clean"

    lines = ["Fellah-CPE hand-off", "===================", "",
             f"{'Commit':<10} {commit}", f"{'Tree':<10} {tree}", f"{'Made by':<10} flow/handoff/handoff.sh", ""]

    # Runs
    lines += ["Runs", "----", "",
              "Each level's final database, and the keys of the run that made it:",
              "its stage stamps and the ECO round's stamp.", ""]
    for level, odb in databases.items():
        keys, eco = run_of(level, odb)
        lines.append(level)
        lines.append(f"  {'database':<10} {relative(odb)}")
        lines.append(f"  {'sha256':<10} {sha256(odb)}")
        for stage in STAGES:
            lines.append(f"  {stage:<10} {keys[stage]}")
        lines.append(f"  {'eco':<10} {eco}")
        lines.append("")

    lines += ["Parasitics", "----------", "", PARASITICS, ""]
    for level, odb in databases.items():
        flow_spef = Path(odb).with_suffix(".spef")
        for corner in ("SS", "TT", "FF"):
            name = f"{level}/{level}_{corner}.spef"
            digest = spef_digest(folder / name)
            signoff_spef = ROOT / "build" / "signoff" / level / "parasitics" / f"{corner}.spef"
            lines.append(f"{name}: {compare(digest, flow_spef)}; {compare(digest, signoff_spef)}")
    lines.append("")

    # Files
    lines += ["Files", "-----", ""]
    width = max(len(name) for name in made)
    lines.append(f"{'file':<{width}}  {'bytes':>10}  {'sha256':<64}  made")
    for name in sorted(made):
        path = folder / name
        lines.append(f"{name:<{width}}  {path.stat().st_size:>10}  {sha256(path)}  {made[name]}")

    (folder / "MANIFEST.txt").write_text("\n".join(lines) + "\n")
    print(f"manifest.py: {len(made)} files in {folder / 'MANIFEST.txt'}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
