#!/usr/bin/env bash
# ============================================================================
# handoff_sdc_compare.sh
# Port slacks, project constraints against hand-off SDCs
# ============================================================================

set -uo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/../.." && pwd)
checks=$root/flow/checks
levels="cpe_lane cpe_combiner cpe_top"
modes="func shift"
corners="SS TT FF"

handoff=$root/build/handoff
sdcs=""
work=$root/build/handoff_sdc_compare
views=$root/build/views/final
jobs=2
limit=1800

usage() {
  cat <<EOF
Usage: flow/checks/handoff_sdc_compare.sh [options]

  --handoff DIR    hand-off folder: netlists, SPEFs, partition views ($handoff)
  --sdc DIR        folder of the hand-off SDCs, LEVEL/LEVEL_MODE_CORNER.sdc
                   (the hand-off folder)
  --work DIR       session folders and table ($work)
  --views DIR      partition views that the top's sign-off reads ($views)
  --jobs N         sessions at a time, one thread each ($jobs)
  --limit SECONDS  time limit of each session ($limit)

Exit status: 0 when every slack of the hand-off SDCs is within 1 ps of the
project's, 1 when one is not, 2 when a file is missing, a session fails or
times out, or a result cannot be read.
EOF
}

# ============================================================================
# Options
# ============================================================================

while [[ $# -gt 0 ]]; do
  case $1 in
    --handoff) handoff=$2; shift ;;
    --sdc)     sdcs=$2; shift ;;
    --work)    work=$2; shift ;;
    --views)   views=$2; shift ;;
    --jobs)    jobs=$2; shift ;;
    --limit)   limit=$2; shift ;;
    -h|--help) usage; exit 0 ;;
    *)
      echo "handoff_sdc_compare: unknown option $1" >&2
      usage >&2
      exit 2
      ;;
  esac
  shift
done
sdcs=${sdcs:-$handoff}

# Sessions run in folders of their own, so the folders given are made absolute
for name in handoff sdcs views; do
  if [[ ! -d ${!name} ]]; then
    echo "handoff_sdc_compare: no folder ${!name}" >&2
    exit 2
  fi
  printf -v "$name" '%s' "$(cd "${!name}" && pwd)"
done

for value in "$jobs" "$limit"; do
  if [[ ! $value =~ ^[1-9][0-9]*$ ]]; then
    echo "handoff_sdc_compare: --jobs and --limit need a positive whole number, not $value" >&2
    exit 2
  fi
done

# ============================================================================
# Inputs
# ============================================================================

missing=0
need() {
  if [[ ! -s $2 ]]; then
    echo "handoff_sdc_compare: missing $1: $2" >&2
    missing=1
  fi
}

if [[ -z ${FLOW_HOME:-} ]]; then
  echo "handoff_sdc_compare: FLOW_HOME is not set" >&2
  exit 2
fi
for tool in sta openroad python3 perl; do
  if ! command -v $tool > /dev/null; then
    echo "handoff_sdc_compare: $tool is not on PATH" >&2
    missing=1
  fi
done

nldm=$FLOW_HOME/platforms/asap7/lib/NLDM
declare -A odb
for level in $levels; do
  variant=$(cat "$root/flow/$level/final_variant" 2>/dev/null || echo base)
  odb[$level]=$root/build/$level/results/asap7/$level/$variant/6_final.odb
  need "database of $level" "${odb[$level]}"
  need "hand-off netlist of $level" "$handoff/$level/$level.v"
  for mode in $modes; do
    need "$mode constraints of $level" "$root/constraints/${level}_$mode.sdc"
    for corner in $corners; do
      need "hand-off SDC of $level" "$sdcs/$level/${level}_${mode}_$corner.sdc"
    done
  done
  for corner in $corners; do
    need "hand-off SPEF of $level" "$handoff/$level/${level}_$corner.spef"
  done
done
for level in cpe_lane cpe_combiner; do
  for role in slow fast; do
    need "final view of $level" "$views/${level}_$role.lib"
    need "hand-off view of $level" "$handoff/$level/${level}_$role.lib"
  done
done
for macro in fakeram_256x64 fakeregfile_128x64; do
  need "Liberty of $macro" "$nldm/$macro.lib"
done
if [[ $missing == 1 ]]; then
  exit 2
fi

mkdir -p "$work"
work=$(cd "$work" && pwd)
rm -rf "$work/sessions" "$work/liberty" "$work/handoff_sdc_compare.rst"
mkdir -p "$work/sessions" "$work/liberty"

# ============================================================================
# Liberty
# ============================================================================

# Both sides time the kit's clock gates as sign-off does, without the
# condition on their falling arc. With it, a gate held open in shift mode
# passes no rising edge, and the registers behind it go untimed.
declare -A kit_libs
for corner in $corners; do
  kit_libs[$corner]=""
  for vt in RVT LVT SLVT; do
    for group in AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                 OA_${vt}_${corner}_nldm_211120.lib.gz SEQ_${vt}_${corner}_nldm_220123.lib \
                 SIMPLE_${vt}_${corner}_nldm_211120.lib.gz; do
      lib=$nldm/asap7sc7p5t_$group
      if [[ ! -s $lib ]]; then
        echo "handoff_sdc_compare: missing kit Liberty $lib" >&2
        exit 2
      fi
      if [[ $group == SEQ_* ]]; then
        perl -0pe 's/(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";/$1/g' "$lib" > "$work/liberty/$(basename "$lib")"
        lib=$work/liberty/$(basename "$lib")
      fi
      kit_libs[$corner]+="$lib "
    done
  done
done

# libs SIDE LEVEL CORNER: the project side takes sign-off's macro list, both
# SRAMs at every level; the hand-off side the level's own SRAM or, at the
# top, the partitions' views in the hand-off
libs() {
  local side=$1 level=$2 corner=$3 role
  case $corner in
    SS) role=slow ;;
    TT) role=typical ;;
    FF) role=fast ;;
  esac
  echo -n "${kit_libs[$corner]}"
  if [[ $level == cpe_top ]]; then
    for part in cpe_lane cpe_combiner; do
      if [[ $side == project ]]; then
        echo -n " $views/${part}_$role.lib"
      else
        echo -n " $handoff/$part/${part}_$role.lib"
      fi
    done
  fi
  if [[ $side == project ]]; then
    echo -n " $nldm/fakeram_256x64.lib $nldm/fakeregfile_128x64.lib"
  elif [[ $level == cpe_lane ]]; then
    echo -n " $nldm/fakeram_256x64.lib"
  elif [[ $level == cpe_combiner ]]; then
    echo -n " $nldm/fakeregfile_128x64.lib"
  fi
}

# ============================================================================
# Sessions
# ============================================================================

run_session() {
  local side=$1 level=$2 mode=$3 corner=$4
  local dir=$work/sessions/${level}_${mode}_${corner}_$side
  local tool=sta sdc=$sdcs/$level/${level}_${mode}_$corner.sdc
  if [[ $side == project ]]; then
    tool=openroad
    sdc=constraints/${level}_$mode.sdc
  fi
  mkdir -p "$dir"
  local start=$(date +%s)
  (
    cd "$dir"
    COMPARE_SIDE=$side COMPARE_LEVEL=$level COMPARE_MODE=$mode COMPARE_CORNER=$corner \
    COMPARE_OUT=$dir COMPARE_ROOT=$root COMPARE_ODB=${odb[$level]} COMPARE_SDC=$sdc \
    COMPARE_NETLIST=$handoff/$level/$level.v COMPARE_SPEF=$handoff/$level/${level}_$corner.spef \
    COMPARE_LIBS="$(libs $side $level $corner)" \
      timeout "$limit" $tool -no_init -no_splash -threads 1 -exit "$checks/handoff_sdc_compare.tcl" \
      > session.log 2>&1
  )
  local status=$?
  echo "$status $(( $(date +%s) - start ))" > "$dir/exit_status"
  echo "handoff_sdc_compare: $level $mode $corner $side finished with status $status"
}

sessions=""
for level in cpe_top cpe_combiner cpe_lane; do
  for mode in $modes; do
    for corner in $corners; do
      for side in project handoff; do
        sessions+="$side,$level,$mode,$corner "
      done
    done
  done
done

echo "handoff_sdc_compare: $(wc -w <<< "$sessions") sessions, $jobs at a time, one thread each, into $work/sessions"
for session in $sessions; do
  while [[ $(jobs -rp | wc -l) -ge $jobs ]]; do
    wait -n
  done
  IFS=, read -r side level mode corner <<< "$session"
  run_session "$side" "$level" "$mode" "$corner" &
done
wait

failed=0
for session in $sessions; do
  IFS=, read -r side level mode corner <<< "$session"
  name=${level}_${mode}_${corner}_$side
  dir=$work/sessions/$name
  status=missing
  if [[ -f $dir/exit_status ]]; then
    read -r status seconds < "$dir/exit_status"
  fi
  case $status in
    0)       continue ;;
    124)     echo "handoff_sdc_compare: FAIL $name timed out after $limit s" >&2 ;;
    missing) echo "handoff_sdc_compare: FAIL $name did not run" >&2 ;;
    *)       echo "handoff_sdc_compare: FAIL $name exited with status $status" >&2 ;;
  esac
  grep -m3 -E '^Error|^\[ERROR|handoff_sdc_compare:' "$dir/session.log" >&2
  echo "  see $dir/session.log" >&2
  failed=1
done

# ============================================================================
# Comparison
# ============================================================================

python3 "$checks/handoff_sdc_compare.py" "$work"
compared=$?
if [[ $failed == 1 || $compared == 2 ]]; then
  echo "handoff_sdc_compare: FAILED, the comparison is incomplete" >&2
  exit 2
fi
exit $compared
