#!/usr/bin/env bash
# ============================================================================
# run_chunk_sweep.sh
# Four-lane throughput against chunk length
# ============================================================================
#
# Usage: tests/run_chunk_sweep.sh [--reduced | --long-pages] [--widths LIST]
#                                 [--beats LIST] [--csv FILE] [--rtl DIR] [--check]
#
# Runs the top bench's workload test on copies of the sources in which the
# fourlane_runs and fourlane sets give each lane turns of BEATS payload
# beats, of repeated 64-row runs and of bit-packed codes at each width, and
# prints run headers or codes a cycle a lane, over the bench's window and
# as the steady rate between two lengths of each set. Lists are
# comma-separated; the default is widths 1,4,10 at beats 1 to 16. --reduced
# sweeps width 10 at beats 2, 3 and 8, run headers at width 4 and 2 beats,
# and codes at width 1 and 8 beats, the ends of the ingress contract.
# --long-pages runs every turn as one full 4,096-row page, of 256 repeated
# 16-row runs or of one bit-packed run of 512 groups, at each width of
# --widths, far past the contract. Its rates are listed and not judged.
# --check judges the steady rates inside the contract's 8 beats against
# 0.95 run headers and 3.9 codes (tests/check_chunk_rates.py). BUILD_DIR is
# taken from the repository root. Exit status 1 when any point cannot be
# produced or read, or when --check finds a miss.

set -euo pipefail
caller=$PWD
cd "$(dirname "$0")/.."
root=$PWD

build=${BUILD_DIR:-build/chunk_sweep}
CSV_HEADER=kind,width,beats,pages_a_turn,rows_a_page,rounds,cycles,count,rounds_short,cycles_short,count_short,window_rate,steady_rate
threads=${NUM_CORES:-4}
work=$build/work

fail() {
  echo "CHUNK SWEEP FAIL: $1"
  exit 1
}

# ============================================================================
# Options
# ============================================================================

widths=1,4,10
beats=$(seq -s, 1 16)
extra_points=()
reduced=0
long_pages=0
run_rows=64
lists_given=0
beats_given=0
csv=
rtl=$root/rtl
check=0

while [ $# -gt 0 ]; do
  case $1 in
    --reduced) reduced=1 ;;
    --long-pages) long_pages=1 ;;
    --widths)  [ $# -ge 2 ] || fail "--widths needs a list"; widths=$2; lists_given=1; shift ;;
    --beats)   [ $# -ge 2 ] || fail "--beats needs a list"; beats=$2; lists_given=1; beats_given=1; shift ;;
    --csv)     [ $# -ge 2 ] || fail "--csv needs a file"; csv=$(cd "$caller" && realpath -m -- "$2"); shift ;;
    --rtl)     [ $# -ge 2 ] || fail "--rtl needs a folder"; rtl=$(cd "$caller" && cd -- "$2" 2>/dev/null && pwd) || fail "no folder $2"; shift ;;
    --check)   check=1 ;;
    *)         fail "unknown option $1" ;;
  esac
  shift
done

if [ $reduced = 1 ]; then
  [ $lists_given = 0 ] || fail "--reduced takes no --widths or --beats"
  widths=10
  beats=2,3,8
  extra_points=(runs:4:2 codes:1:8)
fi

# Turn lengths come from the full pages, so only the widths can be given
if [ $long_pages = 1 ]; then
  [ $reduced = 0 ] || fail "--long-pages takes no --reduced"
  [ $check = 0 ] || fail "--long-pages takes no --check, its rates are not judged"
  [ $beats_given = 0 ] || fail "--long-pages takes no --beats"
  run_rows=16
fi

[[ $threads =~ ^[1-9][0-9]*$ ]] || fail "NUM_CORES must be a whole number, not $threads"
[[ $widths =~ ^[0-9]+(,[0-9]+)*$ ]] || fail "--widths must be a comma-separated list, not $widths"
[[ $beats =~ ^[0-9]+(,[0-9]+)*$ ]] || fail "--beats must be a comma-separated list, not $beats"
IFS=, read -r -a width_list <<< "$widths"
IFS=, read -r -a beat_list <<< "$beats"
for width in "${width_list[@]}"; do
  (( width >= 1 && width <= 10 )) || fail "width $width is outside 1 to 10"
done
for count in "${beat_list[@]}"; do
  (( count >= 1 )) || fail "a turn takes at least one payload beat, not $count"
done
[ -f "$rtl/cpe_pkg.sv" ] && [ -f "$rtl/cpe_top.sv" ] || fail "$rtl holds no cpe_pkg.sv and cpe_top.sv"

# ============================================================================
# Points
# ============================================================================

# A bench run carries the run-header point and the codes point of one width
# and turn length, each in its own set
points=()
for kind in runs codes; do
  for width in "${width_list[@]}"; do
    if [ $long_pages = 1 ]; then
      count=$(python3 tests/chunk_sweep_sets.py --page-beats --run-rows "$run_rows" "$kind" "$width") \
        || fail "no page length for $kind at width $width"
      [[ $count =~ ^[1-9][0-9]*$ ]] || fail "the page length of $kind at width $width reads '$count'"
      points+=("$kind:$width:$count")
      continue
    fi
    for count in "${beat_list[@]}"; do
      points+=("$kind:$width:$count")
    done
  done
done
points+=("${extra_points[@]}")

jobs=()
declare -A job_points=()
for point in "${points[@]}"; do
  IFS=: read -r kind width count <<< "$point"
  key=w${width}_b$count
  [ -n "${job_points[$key]:-}" ] || jobs+=("$key")
  case " ${job_points[$key]:-} " in
    *" $point "*) fail "point $point is asked for twice" ;;
  esac
  job_points[$key]="${job_points[$key]:-} $point"
done

# ============================================================================
# Bench
# ============================================================================

start=$SECONDS
rm -rf "$work"
mkdir -p "$work"
cp -r "$rtl" "$work/rtl"
cp -r tb model "$work"
work=$(cd "$work" && pwd)
cd "$work"
files=(rtl/cpe_pkg.sv)
for file in rtl/*.sv; do
  [ "$file" = rtl/cpe_pkg.sv ] || files+=("$file")
done
files+=(tb/models/*.v tb/icg_model.v tb/cpe_tb.sv)
verilator --binary --timing -j "$threads" -Wno-fatal --top-module cpe_tb \
  -Mdir obj -o Vcpe_tb "${files[@]}" > build.log 2>&1 || true
[ -x obj/Vcpe_tb ] || fail "the bench did not build, see $work/build.log"
cd "$root"
echo "bench built from $rtl in $(( SECONDS - start )) s"

# ============================================================================
# Sweep
# ============================================================================

set_name() {
  if [ "$1" = runs ]; then echo fourlane_runs; else echo fourlane; fi
}

# read_point DIR KIND WIDTH BEATS: one set's figures after its bench run,
# as "pages rows rounds cycles count"
read_point() {
  local dir=$1 kind=$2 width=$3 count=$4 name line cycles sent ingress field value pages rows rounds
  local where="$kind at width $width, $count beats"
  name=$(set_name "$kind")

  line=$(grep '^point ' "$dir/generate_$kind.log" | tail -1)
  read -r _ _ _ _ pages rows rounds sent ingress <<< "$line"
  [[ ${ingress:-} =~ ^[0-9]+$ ]] || { echo "no point line from the generator for $where, see $dir/generate_$kind.log"; return 1; }

  line=$(grep "^set $name:" "$dir/bench.log" | head -1)
  [[ $line =~ :\ ([0-9]+)\ ingress\ beats,.*from\ cycle\ ([0-9]+)\ to\ ([0-9]+)$ ]] || { echo "no cycle window of $name for $where in $dir/bench.log"; return 1; }
  [ "${BASH_REMATCH[1]}" = "$ingress" ] || { echo "the bench ran $name with ${BASH_REMATCH[1]} ingress beats, not the $ingress written for $where"; return 1; }
  cycles=$(( BASH_REMATCH[3] - BASH_REMATCH[2] + 1 ))
  (( cycles > 0 )) || { echo "an empty cycle window of $name for $where"; return 1; }

  # Run headers are meta field 3, codes field 2
  field=$([ "$kind" = runs ] && echo 4 || echo 3)
  value=$(sed -n "${field}p" "$dir/tb/vectors/$name.meta")
  [[ $value =~ ^[0-9a-f]{8}$ ]] || { echo "no $kind count in $dir/tb/vectors/$name.meta"; return 1; }
  value=$(( 16#$value ))
  [ "$value" = "$sent" ] || { echo "$name.meta gives $value $kind for $where, the generator sent $sent"; return 1; }
  echo "$pages $rows $rounds $cycles $value"
}

# run_job KEY SCALE: writes each point's sets, runs the bench once and reads
# the figures
run_job() {
  local key=$1 scale=$2 dir=$work/points/$1_s$2 point kind width count message last status generated=()
  mkdir -p "$dir/tb"
  cp -r "$work/tb/vectors" "$dir/tb/vectors"

  for point in ${job_points[$key]}; do
    IFS=: read -r kind width count <<< "$point"
    status=0
    timeout 600 python3 "$root/tests/chunk_sweep_sets.py" --sources "$work" --vectors "$dir/tb/vectors" \
      --scale "$scale" --run-rows "$run_rows" "$kind" "$width" "$count" > "$dir/generate_$kind.log" 2>&1 || status=$?
    last=$(tail -1 "$dir/generate_$kind.log")
    if [ $status = 0 ]; then
      generated+=("$point")
    elif [ $status = 3 ]; then
      echo "${last#chunk_sweep_sets: }" > "$dir/$kind.rule"
    else
      echo "the generator failed, ${last#chunk_sweep_sets: } (see $dir/generate_$kind.log)" > "$dir/$kind.fail"
    fi
  done
  [ ${#generated[@]} -gt 0 ] || return 0

  # The bench reads tb/vectors from its working folder
  (cd "$dir" && timeout 600 "$work/obj/Vcpe_tb" +test=workload > bench.log 2>&1) || true
  for point in "${generated[@]}"; do
    IFS=: read -r kind width count <<< "$point"
    if ! grep -q '^BENCH PASS' "$dir/bench.log"; then
      echo "the bench did not pass for $kind at width $width, $count beats, see $dir/bench.log" > "$dir/$kind.fail"
    elif message=$(read_point "$dir" "$kind" "$width" "$count"); then
      echo "$message" > "$dir/$kind.figures"
    else
      echo "$message" > "$dir/$kind.fail"
    fi
  done
}

start=$SECONDS
for key in "${jobs[@]}"; do
  for scale in 1 2; do
    while [ "$(jobs -rp | wc -l)" -ge "$threads" ]; do
      wait -n || true
    done
    run_job "$key" "$scale" &
  done
done
wait || true

# ============================================================================
# Results
# ============================================================================

# Each point runs at two lengths of its set. The window rate is the bench's
# figure on the longer one. The steady rate is taken between the two, which
# removes the ramp at the window's start and the work still queued at its
# end.
table=$work/chunk_rates.csv
failures=()
echo "$CSV_HEADER" > "$table"
printf '%-6s %-6s %-6s %-6s %-6s %-7s %-7s %-8s %-8s %s\n' Kind Width Beats Pages Rows Rounds Cycles Count Window Steady
for point in "${points[@]}"; do
  IFS=: read -r kind width count <<< "$point"
  short=$work/points/w${width}_b${count}_s1
  long=$work/points/w${width}_b${count}_s2
  if [ $long_pages = 1 ] && { [ -f "$short/$kind.rule" ] || [ -f "$long/$kind.rule" ]; }; then
    failures+=("$kind at width $width, $count beats breaks the page rule: $(cat "$short/$kind.rule" "$long/$kind.rule" 2>/dev/null | head -1)")
    printf '%-6s %-6s %-6s %s\n' "$kind" "$width" "$count" "failed"
  elif [ -f "$short/$kind.rule" ] && [ -f "$long/$kind.rule" ]; then
    printf '%-6s %-6s %-6s %s\n' "$kind" "$width" "$count" "beyond the page rule: $(cat "$long/$kind.rule")"
  elif [ -f "$short/$kind.figures" ] && [ -f "$long/$kind.figures" ]; then
    read -r pages rows rounds_short cycles_short count_short < "$short/$kind.figures"
    read -r _ _ rounds cycles value < "$long/$kind.figures"
    if (( rounds <= rounds_short || cycles <= cycles_short )); then
      failures+=("$kind at width $width, $count beats: the longer set has $rounds rounds and $cycles cycles, the shorter $rounds_short and $cycles_short")
      printf '%-6s %-6s %-6s %s\n' "$kind" "$width" "$count" "failed"
      continue
    fi
    window=$(python3 -c "print(f'{$value / $cycles / 4:.4f}')")
    steady=$(python3 -c "print(f'{($value - $count_short) / ($cycles - $cycles_short) / 4:.4f}')")
    echo "$kind,$width,$count,$pages,$rows,$rounds,$cycles,$value,$rounds_short,$cycles_short,$count_short,$window,$steady" >> "$table"
    printf '%-6s %-6s %-6s %-6s %-6s %-7s %-7s %-8s %-8s %s\n' "$kind" "$width" "$count" "$pages" "$rows" "$rounds" "$cycles" "$value" "$window" "$steady"
  else
    for dir in "$short" "$long"; do
      if [ -f "$dir/$kind.fail" ]; then
        failures+=("$(cat "$dir/$kind.fail")")
      elif [ ! -f "$dir/$kind.figures" ]; then
        failures+=("no result for $kind at width $width, $count beats in $dir")
      fi
    done
    printf '%-6s %-6s %-6s %s\n' "$kind" "$width" "$count" "failed"
  fi
done
echo "${#points[@]} points in $(( SECONDS - start )) s, $threads bench runs at a time"
if [ -n "$csv" ]; then
  mkdir -p "$(dirname "$csv")"
  cp "$table" "$csv"
fi

for message in "${failures[@]}"; do
  echo "CHUNK SWEEP FAIL: $message"
done
[ ${#failures[@]} -eq 0 ] || exit 1

# ============================================================================
# Judge
# ============================================================================

if [ $check = 1 ]; then
  judged_beats=$beats
  for point in "${extra_points[@]}"; do
    judged_beats+=,${point##*:}
  done
  python3 tests/check_chunk_rates.py "$table" --runs-min 0.95 --codes-min 3.9 --contract 8 \
    --widths "$widths" --beats "$judged_beats" || fail "the rates miss their limits"
fi
echo "CHUNK SWEEP DONE"
