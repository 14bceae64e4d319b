#!/usr/bin/env bash
# ============================================================================
# check_compare_builds_negative.sh
# The build comparison against builds that differ, and against none
# ============================================================================
#
# Writes two small build trees in a temporary folder: a netlist equal in
# both, a SPEF that differs only in its *DATE line, a GDS that differs only
# in its BGNLIB and BGNSTR dates, and a DEF that differs in its body. The
# comparison must read the first three as equal, fail on the DEF and on a
# file missing from the second build, pass once the DEF is the same, and
# stop with status 2 on an empty build.

set -uo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
tool=$root/flow/checks/compare_builds.py
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
failed=0

fail() {
  echo "check_compare_builds_negative: FAIL $*"
  failed=1
}

python3 - "$work" <<'EOF'
import sys
from pathlib import Path

work = Path(sys.argv[1])

def record(kind, body=b""):
    return (len(body) + 4).to_bytes(2, "big") + bytes([kind, 0x02]) + body

def gds(year):
    dates = b"".join(value.to_bytes(2, "big") for value in (year, 1, 2, 3, 4, 5) * 2)
    return (record(0x00, (600).to_bytes(2, "big")) + record(0x01, dates) + record(0x02, b"LIB\x00")
            + record(0x05, dates) + record(0x06, b"TOP\x00") + record(0x07) + record(0x04))

for name, year in (("a", 2024), ("b", 2026)):
    folder = work / name / "cpe_lane" / "results" / "asap7" / "cpe_lane" / "base"
    folder.mkdir(parents=True)
    (folder / "6_final.v").write_text("module cpe_lane; endmodule\n")
    (folder / "6_final.spef").write_text(f'*SPEF "IEEE 1481-1998"\n*DATE "{year}"\n*D_NET n1 1.0\n*END\n')
    (folder / "6_final.gds").write_bytes(gds(year))
    (folder / "6_final.def").write_text(f"DESIGN cpe_lane ;\nCOMPONENTS {1 if name == 'a' else 2} ;\n")
(work / "a" / "cpe_lane" / "results" / "asap7" / "cpe_lane" / "base" / "6_final.odb").write_bytes(b"odb")
(work / "empty").mkdir()
EOF

# A DEF that differs and an ODB that is missing: status 1, each named
output=$(python3 "$tool" "$work/a" "$work/b" --levels cpe_lane 2>&1)
status=$?
[[ $status == 1 ]] || fail "status $status, not 1, with a DEF that differs"
grep -q "6_final.def  *differs" <<< "$output" || fail "the DEF that differs is not named"
grep -q "6_final.odb  *missing" <<< "$output" || fail "the missing ODB is not named"
grep -q "6_final.spef  *equal but \*DATE" <<< "$output" || fail "the SPEF is not read as equal but its *DATE"
grep -q "6_final.gds  *equal but dates" <<< "$output" || fail "the GDS is not read as equal but its dates"
grep -q "6_final.v  *equal " <<< "$output" || fail "the equal netlist is not read as equal"
[[ $failed == 0 ]] && echo "pass: two builds that differ are rejected (status 1)"

# The same DEF and ODB in both: status 0
cp "$work/a/cpe_lane/results/asap7/cpe_lane/base/6_final.def" "$work/b/cpe_lane/results/asap7/cpe_lane/base/"
cp "$work/a/cpe_lane/results/asap7/cpe_lane/base/6_final.odb" "$work/b/cpe_lane/results/asap7/cpe_lane/base/"
python3 "$tool" "$work/a" "$work/b" --levels cpe_lane > /dev/null 2>&1
status=$?
if [[ $status == 0 ]]; then
  echo "pass: two builds equal but for dates are accepted"
else
  fail "status $status, not 0, with builds equal but for dates"
fi

# A GDS cut short: status 2
head -c 30 "$work/a/cpe_lane/results/asap7/cpe_lane/base/6_final.gds" > "$work/cut.gds"
cp "$work/cut.gds" "$work/a/cpe_lane/results/asap7/cpe_lane/base/6_final.gds"
python3 "$tool" "$work/a" "$work/b" --levels cpe_lane > /dev/null 2>&1
status=$?
if [[ $status == 2 ]]; then
  echo "pass: a GDS cut short stops the comparison (status 2)"
else
  fail "status $status, not 2, with a GDS cut short"
fi

# An empty build: status 2
python3 "$tool" "$work/empty" "$work/b" > /dev/null 2>&1
status=$?
if [[ $status == 2 ]]; then
  echo "pass: an empty build stops the comparison (status 2)"
else
  fail "status $status, not 2, with an empty build"
fi

if [[ $failed != 0 ]]; then
  echo "check_compare_builds_negative: FAILED"
  exit 1
fi
echo "check_compare_builds_negative: passed"
