#!/usr/bin/env bash
# ============================================================================
# write_sdcs.sh
# Hand-off SDCs with port budgets as figures
# ============================================================================
#
# Usage: flow/handoff/write_sdcs.sh [--out DIR] [--work DIR] [--views DIR]
#          [--spef DIR] [LEVEL=ODB ...]
#        flow/handoff/write_sdcs.sh --check SDC ...
# Writes DIR/LEVEL/LEVEL_MODE_CORNER.sdc for modes func and shift and
# corners SS, TT and FF, from the SPEFs in DIR unless --spef names another
# hand-off folder. A level without LEVEL=ODB takes its final database.

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
levels=(cpe_lane cpe_combiner cpe_top)
modes=(func shift)
corners=(SS TT FF)
out=build/handoff
work=build/handoff_work/sdc
views=build/views/final
spefs=""
declare -A odb

fail() {
  echo "write_sdcs.sh: $*" >&2
  exit 1
}

# check_sdc FILE: the file must be plain SDC that names nothing outside the
# hand-off. Each miss is printed with its line.
check_sdc() {
  [ -r "$1" ] || { echo "write_sdcs.sh: cannot read $1" >&2; return 2; }
  awk -v file="$1" '
    BEGIN {
      split("create_clock create_generated_clock set_clock_uncertainty set_clock_groups " \
            "set_clock_transition set_clock_sense set_propagated_clock set_case_analysis " \
            "set_timing_derate set_driving_cell set_drive set_input_transition set_load " \
            "set_max_transition set_max_capacitance set_max_fanout set_false_path " \
            "set_multicycle_path set_max_delay set_min_delay set_disable_timing group_path " \
            "set_min_pulse_width set_data_check set_operating_conditions set_units " \
            "set_input_delay set_output_delay current_design sdc_version", list, " ")
      for (i in list) sdc[list[i]] = 1
      split("get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins " \
            "all_inputs all_outputs all_clocks all_registers", list, " ")
      for (i in list) query[list[i]] = 1
    }
    function miss(why) {
      printf "%s:%d: %s: %s\n", file, start, why, text
      misses++
    }
    {
      if (held == "") start = NR
      text = held $0
      if (text ~ /\\$/) { held = substr(text, 1, length(text) - 1) " "; next }
      held = ""
    }
    text ~ /(^|[[:space:]{"=\[(])~?\/[[:alnum:]._-]/ { miss("names an absolute path") }
    text ~ /^[[:space:]]*(#|$)/ { next }
    {
      first = text
      sub(/^[[:space:]]+/, "", first)
      sub(/[[:space:];].*/, "", first)
      if (first == "source") miss("sources a file")
      else if (first ~ /^read_/) miss("reads a file")
      else if (first ~ /^(at_mean_arrival|mean_clock_arrival)$/) miss("calls the sign-off helper")
      else if (!(first in sdc)) miss("runs " first ", which is no plain SDC command")
    }
    text ~ /-reference_pin/ { miss("counts from a reference pin") }
    text ~ /\{\*\}/ { miss("expands a Tcl list") }
    {
      literal = text
      gsub(/\{[^{}]*\}/, "{}", literal)
      if (literal ~ /\$/) miss("uses a Tcl variable")
      rest = literal
      while (match(rest, /\[[[:space:]]*[A-Za-z_:][A-Za-z0-9_:]*/)) {
        name = substr(rest, RSTART + 1, RLENGTH - 1)
        sub(/^[[:space:]]+/, "", name)
        rest = substr(rest, RSTART + RLENGTH)
        if (name ~ /^(at_mean_arrival|mean_clock_arrival)$/) miss("calls the sign-off helper")
        else if (name ~ /^(source|read_)/) miss("reads a file")
        else if (!(name in query)) miss("runs " name " in brackets, which is no object query")
      }
    }
    END { exit misses > 0 }
  ' "$1"
}

if [ "${1:-}" = --check ]; then
  shift
  [ $# -gt 0 ] || fail "--check needs the SDC files"
  status=0
  for file in "$@"; do
    check_sdc "$file" || status=$(( $? > status ? $? : status ))
  done
  [ $status = 0 ] && echo "write_sdcs.sh: $# SDC files name nothing outside the hand-off"
  exit $status
fi

while [ $# -gt 0 ]; do
  case $1 in
    --out)   out=$2; shift 2 ;;
    --work)  work=$2; shift 2 ;;
    --views) views=$2; shift 2 ;;
    --spef)  spefs=$2; shift 2 ;;
    *=*)     [[ " ${levels[*]} " == *" ${1%%=*} "* ]] || fail "no level ${1%%=*}, the levels are ${levels[*]}"
             odb[${1%%=*}]=${1#*=}; shift ;;
    *)       fail "unknown argument $1" ;;
  esac
done
spefs=${spefs:-$out}
for level in "${levels[@]}"; do
  if [ -z "${odb[$level]:-}" ]; then
    variant=$(cat "flow/$level/final_variant" 2>/dev/null || echo base)
    odb[$level]=build/$level/results/asap7/$level/$variant/6_final.odb
  fi
  odb[$level]=${odb[$level]#$root/}
done

# ============================================================================
# Inputs
# ============================================================================

platform=$FLOW_HOME/platforms/asap7
missing=()
for level in "${levels[@]}"; do
  case ${odb[$level]} in
    /*) missing+=("the database of $level must be inside the checkout, so that its SDCs can name it: ${odb[$level]}") ;;
  esac
  [ -s "${odb[$level]}" ] || missing+=("no final database of $level: ${odb[$level]}")
  for mode in "${modes[@]}"; do
    [ -s "constraints/${level}_$mode.sdc" ] || missing+=("no $mode constraints of $level")
  done
  for corner in "${corners[@]}"; do
    [ -s "$spefs/$level/${level}_$corner.spef" ] || missing+=("no $corner SPEF of $level: $spefs/$level/${level}_$corner.spef")
  done
done
for level in cpe_lane cpe_combiner; do
  for role in slow typical fast; do
    [ -s "$views/${level}_$role.lib" ] || missing+=("no view $views/${level}_$role.lib")
  done
done
for macro in fakeram_256x64 fakeregfile_128x64; do
  [ -s "$platform/lib/NLDM/$macro.lib" ] || missing+=("no Liberty of $macro in the kit")
done
command -v openroad > /dev/null || missing+=("openroad is not on PATH")
if [ ${#missing[@]} -gt 0 ]; then
  printf 'write_sdcs.sh: %s\n' "${missing[@]}" >&2
  fail "no SDC written"
fi

mkdir -p "$work/liberty" "$work/logs"
sources=$work/sources.tsv
: > "$sources"

# ============================================================================
# Liberty of each corner
# ============================================================================

# The kit's clock gates carry a condition on their falling arc that turns
# off their default arc, so a gate held open in shift mode passes no rising
# edge. Sign-off times a copy without the condition, and so do these
# sessions, or the shift mode's reference registers would not be sign-off's.
declare -A kit_libs
for corner in "${corners[@]}"; do
  kit_libs[$corner]=""
  for lib in $(ls $platform/lib/NLDM/asap7sc7p5t_*_{LVT,RVT,SLVT}_${corner}_nldm_2*.lib* | grep -v _250407); do
    case $lib in
      *_SEQ_*)
        mended=$work/liberty/$(basename "$lib")
        perl -0pe 's/(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";/$1/g' "$lib" > "$mended"
        lib=$mended
        ;;
    esac
    kit_libs[$corner]+="$lib "
  done
  [ -n "${kit_libs[$corner]}" ] || fail "no kit Liberty at $corner in $platform/lib/NLDM"
done

# ============================================================================
# SDCs of every level, mode and corner
# ============================================================================

for level in "${levels[@]}"; do
  mkdir -p "$out/$level"
  for corner in "${corners[@]}"; do
    case $corner in
      SS) role=slow ;;
      TT) role=typical ;;
      FF) role=fast ;;
    esac
    case $level in
      cpe_lane)     extra=$platform/lib/NLDM/fakeram_256x64.lib ;;
      cpe_combiner) extra=$platform/lib/NLDM/fakeregfile_128x64.lib ;;
      cpe_top)      extra="$views/cpe_lane_$role.lib $views/cpe_combiner_$role.lib" ;;
    esac

    for mode in "${modes[@]}"; do
      name=${level}_${mode}_$corner.sdc
      sdc=$out/$level/$name
      log=$work/logs/${level}_${mode}_$corner.log
      rm -f "$sdc"
      env RESOLVE_LEVEL=$level RESOLVE_MODE=$mode RESOLVE_CORNER=$corner RESOLVE_ROOT="$root" \
        RESOLVE_SDC=constraints/${level}_$mode.sdc RESOLVE_ODB="$root/${odb[$level]}" \
        RESOLVE_ODB_NAME="${odb[$level]}" RESOLVE_SPEF="$spefs/$level/${level}_$corner.spef" \
        RESOLVE_LIBS="${kit_libs[$corner]} $extra" RESOLVE_NAME=$name RESOLVE_OUT="$sdc.partial" \
        openroad -exit -no_init -no_splash -threads 1 flow/handoff/resolve_sdc.tcl > "$log" 2>&1 ||
        fail "openroad failed on $level $mode $corner, see $log"
      check_sdc "$sdc.partial" ||
        fail "$sdc.partial is no plain SDC of the hand-off, see above"
      mv "$sdc.partial" "$sdc"
      printf '%s\t%s\n' "$level/$name" \
        "written at $corner from constraints/${level}_$mode.sdc and ${odb[$level]} by flow/handoff/write_sdcs.sh" >> "$sources"
      echo "write_sdcs.sh: $sdc, $(grep -cE '^set_(input|output)_delay' "$sdc") port delay commands"
    done
  done
done
