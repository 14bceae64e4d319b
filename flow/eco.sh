#!/usr/bin/env bash
# ============================================================================
# eco.sh
# Repair rounds on a level's routed database
# ============================================================================
#
# Usage: flow/eco.sh LEVEL [WORK]
# WORK is the level's flow folder, build/LEVEL unless given. The level's
# final_variant names its last round: eco is one round on the finished
# database of the variant base, eco2 a second round on the result of eco.
# Each round starts from the finished database of the one before it each
# time, so that a rerun gives the same result, and writes its own variant.
# eco3 is a third round on the result of eco2. A round's settings are
# flow/LEVEL/VARIANT_args, one make assignment a line. The level's own step
# in a round is flow/LEVEL/VARIANT_pre_repair.tcl where that exists, else
# flow/LEVEL/eco_pre_repair.tcl. A round whose settings name
# PARTITION_VIEWS reads the partitions' views from there, and its key holds
# those views.

set -euo pipefail

level=${1:?usage: flow/eco.sh LEVEL [WORK]}
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
work=${2:-build/$level}
work=$(cd "$work" && pwd)

fail() {
  echo "eco.sh: $level: $*" >&2
  exit 1
}

[ -f "flow/$level/config.mk" ] || fail "flow/$level/config.mk is missing"
final=$(cat "flow/$level/final_variant" 2>/dev/null || echo eco)
case $final in
  eco)  rounds=("base eco") ;;
  eco2) rounds=("base eco" "eco eco2") ;;
  eco3) rounds=("base eco" "eco eco2" "eco2 eco3") ;;
  *)    fail "final_variant names $final, not eco, eco2 or eco3" ;;
esac

# One round from the finished database of FROM into the variant TO
round() {
local from=$1 to=$2
local base=$work/results/asap7/$level/$from
local eco=$work/results/asap7/$level/$to
for suffix in odb sdc spef; do
  [ -s "$base/6_final.$suffix" ] || fail "$base/6_final.$suffix is missing"
done
[ -f "flow/$level/config.mk" ] || fail "flow/$level/config.mk is missing"

# The level's own step in this round
local own_step=""
if [ -f "flow/$level/${to}_pre_repair.tcl" ]; then
  own_step=flow/$level/${to}_pre_repair.tcl
elif [ -f "flow/$level/eco_pre_repair.tcl" ]; then
  own_step=flow/$level/eco_pre_repair.tcl
fi

# Partition views that the round's settings name, $(PROJECT) being the
# project's root
local views=()
if [ -f "flow/$level/${to}_args" ]; then
  local folder
  folder=$(sed -n 's/^PARTITION_VIEWS=//p' "flow/$level/${to}_args" | tail -n 1)
  if [ -n "$folder" ]; then
    folder=${folder//\$(PROJECT)/$root}
    mapfile -t views < <(ls "$folder"/*.lib "$folder"/*.lef 2>/dev/null)
    [ ${#views[@]} -gt 0 ] || fail "no partition views in $folder for the round $to"
  fi
fi

# The round is redone only when the stamp of the database that it starts
# from, the ECO's own scripts, the round's settings or the views that it
# reads have changed
local stamp=$work/stamps/$to
local from_stamp=$work/stamps/finish
[ "$from" = base ] || from_stamp=$work/stamps/$from
[ -f "$from_stamp" ] || fail "$from of $level has no stamp"
local key
key=$(cat "$from_stamp" flow/eco.sh flow/scripts/eco.tcl flow/scripts/eco_procs.tcl \
  flow/scripts/eco_route.tcl flow/scripts/eco_shift_hold.tcl \
  "constraints/${level}_shift.sdc" \
  $(ls "flow/$level/${to}_args" 2>/dev/null) $own_step "${views[@]}" | sha256sum | cut -c1-16)
if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$key" ] && [ -s "$eco/6_final.gds" ]; then
  echo "eco.sh: $level $to is current ($key)"
  return 0
fi
rm -f "$stamp"

# Same make call as flow/stage.sh, on the variant TO
local threads=6
local flow_make=(make --no-print-directory -f "$FLOW_HOME/Makefile"
  DESIGN_CONFIG="$root/flow/$level/config.mk"
  WORK_HOME="$work"
  NUM_CORES="$threads")
if [ -f "flow/$level/make_args" ]; then
  mapfile -t extra < <(grep -v '^#' "flow/$level/make_args" | sed '/^$/d')
  flow_make+=("${extra[@]}")
fi
# Settings of the round itself, one make assignment a line
if [ -f "flow/$level/${to}_args" ]; then
  mapfile -t eco_extra < <(grep -v '^#' "flow/$level/${to}_args" | sed '/^$/d')
  flow_make+=("${eco_extra[@]}")
fi
# The level's own step ahead of the repair
if [ -n "$own_step" ]; then
  flow_make+=(ECO_PRE_REPAIR_TCL="$root/$own_step")
fi
flow_make+=(FLOW_VARIANT=$to)

# ----------------------------------------------------------------------------
# Start database
# ----------------------------------------------------------------------------

for folder in results logs reports objects; do
  rm -rf "$work/$folder/asap7/$level/$to"
  mkdir -p "$work/$folder/asap7/$level/$to"
done
cp "$base/6_final.odb"  "$eco/6_0_base.odb"
cp "$base/6_final.sdc"  "$eco/6_0_base.sdc"
cp "$base/6_final.spef" "$eco/6_0_base.spef"
cp "constraints/${level}_shift.sdc" "$eco/6_0_shift.sdc"

# ----------------------------------------------------------------------------
# Steps
# ----------------------------------------------------------------------------

local times=()
step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "eco.sh: $level: $name"
  "$@" || fail "$name failed"
  times+=("$(printf '%-10s %6d s' "$name" $((SECONDS - start)))")
}

step shift "${flow_make[@]}" run RUN_SCRIPT="$root/flow/scripts/eco_shift_hold.tcl" RUN_LOG_NAME_STEM=6_0_shift
[ -f "$eco/6_0_shift_hold.txt" ] || fail "eco_shift_hold.tcl wrote no 6_0_shift_hold.txt"
[ -f "$eco/6_0_shift_slack.txt" ] || fail "eco_shift_hold.tcl wrote no 6_0_shift_slack.txt"
rm -f "$eco/6_0_eco_route.odb" "$eco/6_0_eco_route_in.odb" "$eco/6_0_eco_state.tcl"
step repair "${flow_make[@]}" run RUN_SCRIPT="$root/flow/scripts/eco.tcl" RUN_LOG_NAME_STEM=6_0_eco
# A detailed route that stopped on a pin without access point goes on in a
# session of its own (flow/scripts/eco_route.tcl), up to three times
for attempt in 1 2 3; do
  [ -f "$eco/6_0_eco_route.odb" ] || break
  mv "$eco/6_0_eco_route.odb" "$eco/6_0_eco_route_in.odb"
  step "route $attempt" "${flow_make[@]}" run RUN_SCRIPT="$root/flow/scripts/eco_route.tcl" \
    RUN_LOG_NAME_STEM=6_0_eco_route$attempt
done
[ ! -f "$eco/6_0_eco_route.odb" ] || fail "the detailed route stopped on pins without access point three times"
for suffix in odb sdc; do
  [ -s "$eco/6_1_fill.$suffix" ] || fail "eco.tcl wrote no 6_1_fill.$suffix"
done

step report "${flow_make[@]}" do-6_report
cp "$eco/6_1_fill.sdc" "$eco/6_final.sdc"

step gds "${flow_make[@]}" do-gds

for suffix in odb gds spef v sdc; do
  [ -s "$eco/6_final.$suffix" ] || fail "6_final.$suffix was not written"
done

echo "$key" > "$stamp"
echo "eco.sh: $level $to done, results in $eco"
printf '%s\n' "${times[@]}"
}

for pair in "${rounds[@]}"; do
  round $pair
done
