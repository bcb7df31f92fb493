#!/usr/bin/env bash
# Runs every CI step, even after a failure, in three lanes side by side, and ends with the count
# of steps passed and failed.
set -uo pipefail
cd "$(dirname "$0")/.."

# The lanes share CI_THREADS, 14 on the 15-core runner. The flow and the smaller checks run mostly
# on one thread and take two each, and the top's mutants, the longest step, take the rest.
threads=${CI_THREADS:-14}
if ! [[ $threads =~ ^[0-9]+$ ]] || ((threads < 5)); then
  echo "CI_THREADS must be 5 or more, not '$threads'" >&2
  exit 1
fi
flow_threads=2
check_threads=2
bench_threads=$((threads - flow_threads - check_threads))
echo "threads: $bench_threads for the top's bench, $flow_threads for the flow, $check_threads for the checks"

rm -rf build/ci
mkdir -p build/ci
start=$SECONDS

# A step's verdict and time go to its own file, so that lanes in parallel never share a counter.
step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local begin=$SECONDS
  local verdict=passed
  "$@" > "$log" 2>&1 || verdict=failed
  local seconds=$((SECONDS - begin))
  echo "$verdict $seconds" > "build/ci/$name.result"
  local report="== $name: $verdict in $seconds s, at $((SECONDS - start)) s: $*"
  if [[ $verdict == failed ]]; then
    report+=$'\n'"$(tail -n 25 "$log" | sed 's/^/   | /')"
  fi
  local verdicts
  verdicts=$(grep -E '^(PASS|FAIL|ERROR|OPEN|SIGNOFF|LOCK)' "$log" | sed 's/^/   /')
  if [[ -n $verdicts ]]; then
    report+=$'\n'"$verdicts"
  fi
  printf '%s\n' "$report"
}

tile_results=build/mscg_tile/results/asap7/mscg_tile/base
top_results=build/yapok_mscg/results/asap7/yapok_mscg/base

# specification's limits, design description, testbench and coverage of the top, and mutants
bench_lane() {
  step signoff-top-function signoff run signoff/yapok_mscg.toml --only lock,design,bench,coverage,mutants \
    -j "$bench_threads" --out build/signoff/ci_top_function
}

# own checks of the reference model and the FMA, the tile's bench, the reset simulation and the
# reset crossings
check_lane() {
  step model make check-model
  step fma make check-fma
  step signoff-tile-function signoff run signoff/mscg_tile.toml --only lock,design,bench,coverage \
    -j "$check_threads" --out build/signoff/ci_tile_function
  step reset make check-reset
  step reset-cones make check-reset-cones
}

# The tile is placed and the top is taken to its floorplan. The floorplan and layout checks run
# on the top's floorplan, where those that need placement report that they were not run.
flow_lane() {
  step tile-place make tile-place NUM_CORES="$flow_threads"
  step tile-early signoff run signoff/mscg_tile.toml --early $tile_results/3_place.odb -j "$flow_threads"
  step tile-abstract make tile-abstract NUM_CORES="$flow_threads"
  step top-floorplan make top-floorplan NUM_CORES="$flow_threads"
  step top-early signoff run signoff/yapok_mscg.toml --early $top_results/2_floorplan.odb -j "$flow_threads"
  step floorplan make check-floorplan FLOORPLAN_TOP_STAGE=floorplan NUM_CORES="$flow_threads"
  step layout-tile make check-layout-tile LAYOUT_TILE_DB=$tile_results/3_place.odb
  step layout-top env LAYOUT_STAGE=floorplan make check-layout-top LAYOUT_TOP_DB=$top_results/2_floorplan.odb
}

bench_lane &
check_lane &
flow_lane &
wait

# totals in the order of the lanes, where a step with no verdict has failed
passed=0
failed=0
missed=()
echo "== step times"
for name in signoff-top-function model fma signoff-tile-function reset reset-cones tile-place tile-early \
  tile-abstract top-floorplan top-early floorplan layout-tile layout-top; do
  verdict=failed
  seconds=-
  if [[ -f build/ci/$name.result ]]; then
    read -r verdict seconds < "build/ci/$name.result"
  fi
  printf '   %-22s %-7s %5s s\n' "$name" "$verdict" "$seconds"
  if [[ $verdict == passed ]]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    missed+=("$name")
  fi
done
echo "CI took $((SECONDS - start)) s"
echo "CI steps failed: ${missed[*]:-none}"
echo "$passed passed, $failed failed"
test "$failed" -eq 0
