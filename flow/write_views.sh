#!/usr/bin/env bash
# ============================================================================
# write_views.sh
# Abstract LEF and per-corner Liberty of a partition
# ============================================================================
#
# Usage: flow/write_views.sh [--out DIR] LEVEL [STAGE_ODB]
# The views go to DIR, build/views/final unless given: the views of each
# partition's final database, which the top's last ECO round, its sign-off
# and the hand-off read. The top's stages up to its second ECO round read
# the views in build/views, which the Makefile writes from the variants
# named in flow/cpe_top/build_views. Each Liberty view is written in an OpenROAD
# session of its own with one corner loaded, because with several corners
# loaded the fast view gets the slow clock-to-output and hides hold misses
# at the top.

set -euo pipefail

views=build/views/final
if [ "${1:-}" = --out ]; then
  views=$2
  shift 2
fi
level=${1:?usage: flow/write_views.sh [--out DIR] LEVEL [STAGE_ODB]}
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
results=build/$level/results/asap7/$level/base
odb=${2:-}
# The ECO's database where the level takes its final from an ECO, else the
# latest stage that flow/stage.sh finished on the current inputs
if [ -z "$odb" ] && [ -f "flow/$level/final_variant" ]; then
  variant=$(cat "flow/$level/final_variant")
  if [ -f "build/$level/stamps/$variant" ] && [ -f "build/$level/results/asap7/$level/$variant/6_final.odb" ]; then
    odb=build/$level/results/asap7/$level/$variant/6_final.odb
  fi
fi
if [ -z "$odb" ]; then
  for pair in finish:6_final route:5_route cts:4_cts place:3_place; do
    stage=${pair%%:*}
    if [ -f "build/$level/stamps/$stage" ] && [ -f "$results/${pair##*:}.odb" ]; then
      odb=$results/${pair##*:}.odb
      break
    fi
  done
fi
if [ -z "$odb" ] || [ ! -f "$odb" ]; then
  echo "write_views.sh: no database of $level" >&2
  exit 1
fi

mkdir -p "$views/logs"

# Views are written again only when the database or constraints changed
spef=${odb%.odb}.spef
key=$(cat "$odb" "constraints/${level}_func.sdc" "$0" $(ls "$spef" 2>/dev/null) | sha256sum | cut -c1-16)
stamp=$views/$level.key
if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$key" ] && [ -f "$views/${level}_fast.lib" ]; then
  echo "write_views.sh: $level views are current ($key)"
  exit 0
fi
rm -f "$stamp"
platform=$FLOW_HOME/platforms/asap7
case $level in
  cpe_lane) macro_lib=$platform/lib/NLDM/fakeram_256x64.lib ;;
  cpe_combiner) macro_lib=$platform/lib/NLDM/fakeregfile_128x64.lib ;;
  *) echo "write_views.sh: $level is not a partition" >&2; exit 1 ;;
esac

for corner in slow typical fast; do
  case $corner in
    slow) tag=SS ;;
    typical) tag=TT ;;
    fast) tag=FF ;;
  esac
  libs=$(ls $platform/lib/NLDM/asap7sc7p5t_*_{LVT,RVT,SLVT}_${tag}_nldm_2*.lib* | grep -v _250407)
  script=$views/logs/${level}_$corner.tcl
  {
    echo "read_db $odb"
    for lib in $libs $macro_lib; do
      echo "read_liberty $lib"
    done
    # The view must not carry the outside driver into its arcs, so the
    # constraints are read with set_driving_cell turned into a no-op
    echo "proc set_driving_cell {args} {}"
    if [ "$odb" != "${odb%4_cts.odb}" ] || [ -f "$spef" ]; then
      # After the tree the ports count from the registers' mean arrival,
      # and the view carries the tree's latency
      echo "set ::clock_tree_built 1"
    fi
    echo "source $root/constraints/${level}_func.sdc"
    echo "source $platform/setRC.tcl"
    if [ -f "$spef" ]; then
      echo "read_spef $spef"
    else
      echo "estimate_parasitics -placement"
    fi
    if [ "$odb" != "${odb%4_cts.odb}" ] || [ -f "$spef" ]; then
      echo "set_propagated_clock [all_clocks]"
    fi
    echo "write_timing_model -library_name ${level}_$corner $views/${level}_$corner.lib"
    if [ $corner = slow ]; then
      echo "write_abstract_lef -bloat_occupied_layers $views/$level.lef"
    fi
  } > "$script"
  openroad -exit -no_init -no_splash -threads 2 "$script" > "$views/logs/${level}_$corner.log" 2>&1 || {
    echo "write_views.sh: $level $corner failed, see $views/logs/${level}_$corner.log" >&2
    exit 1
  }
done
echo "$key" > "$stamp"
echo "write_views.sh: $level views from $odb in $views"
