#!/usr/bin/env bash
# Full sign-off of both levels
#
# Each sign-off run records its figures in runs/signoff.csv, to be committed
# with the run's record; without that, its record check compares them with
# the last recorded run and fails wherever the layout has changed.
set -uo pipefail
cd "$(dirname "$0")/.."

jobs="${SIGNOFF_JOBS:-8}"
# The layouts repeat exactly only at a fixed thread count: the partition of
# run 017 was laid out with 6 threads and the top of run 021 with 8.
part_threads="${PART_THREADS:-6}"
top_threads="${TOP_THREADS:-8}"
grades="g1000 g1067"
passed=0
failed=0
failures=()

# Run one named step and count it
step() {
  local name="$1"
  shift
  local log="build/signoff-all/$name.log"
  mkdir -p build/signoff-all
  echo "signoff-all: $name: $*"
  local start
  start=$(date +%s)
  if "$@" > "$log" 2>&1; then
    echo "signoff-all: $name: passed in $(( $(date +%s) - start )) s"
    passed=$((passed + 1))
  else
    echo "signoff-all: $name: FAILED in $(( $(date +%s) - start )) s, last lines of $log:"
    tail -n 30 "$log" | sed 's/^/    /'
    failed=$((failed + 1))
    failures+=("$name")
  fi
}

# Sign-off runs of one level, one a grade, side by side. They start in the
# background as a named group, each with the given cores, and are counted
# when the group is waited for. Two runs of half the jobs use about the
# memory of one. The runs record their figures; a run with the release
# bars compares its figures with that record and may not write it, so it
# runs after the recorded one, into a folder of its own.
declare -A group_pids
start_grades() {
  local group="$1"
  local config="$2"
  local level="$3"
  local share="$4"
  shift 4
  local options=("$@")
  local out_suffix=""
  local record=(--record)
  if [ "${#options[@]}" -gt 0 ] && [ "${options[0]}" = --release ]; then
    out_suffix="-release"
    record=()
  fi
  local grade
  group_pids[$group]=""
  mkdir -p build/signoff-all
  for grade in $grades; do
    step "$group-$grade" signoff run "$config" -D grade="$grade" -j "$share" \
      "${options[@]}" "${record[@]}" --out "build/signoff/$level-$grade$out_suffix" \
      > "build/signoff-all/$group-$grade.status" 2>&1 &
    group_pids[$group]+=" $!"
  done
}

finish_grades() {
  local group="$1"
  local grade
  # shellcheck disable=SC2086
  wait ${group_pids[$group]}
  for grade in $grades; do
    cat "build/signoff-all/$group-$grade.status"
    if grep -q ": passed in" "build/signoff-all/$group-$grade.status"; then
      passed=$((passed + 1))
    else
      failed=$((failed + 1))
      failures+=("$group-$grade")
    fi
  done
}

# With SIGNOFF_RELEASE=1 each level is also signed off with the release
# bars (--release), after its recorded runs.
release="${SIGNOFF_RELEASE:-0}"
half=$(( jobs / 2 > 0 ? jobs / 2 : 1 ))

# Build the partition to GDS and its views, at the layout's grade
step partition-layout make tmu_part-gds tmu_part-views THREADS="$part_threads"

# Partition checks of the project's own
step partition-scan-shift make tmu_part-scan-shift THREADS="$jobs"
step partition-targets make tmu_part-targets THREADS="$jobs"

# Partition sign-off, one run a grade. The runs go on beside the top's
# layout and own checks, with fewer cores each, so that the two together
# keep to the machine's cores; the top's sign-off waits for them, since
# its levels check reads them.
part_share=$(( jobs * 3 / 8 > 0 ? jobs * 3 / 8 : 1 ))
start_grades partition-signoff signoff/tmu_part.toml tmu_part "$part_share"

# Build the top to GDS
step top-layout make tmu-gds THREADS="$top_threads"

# Top checks of the project's own
step top-scan-shift make tmu-scan-shift THREADS="$jobs"
step top-clock-report make tmu-clock-report THREADS="$jobs"
step top-checks make tmu-checks THREADS="$jobs"
step flat-timing make -k tmu-flat THREADS="$jobs"
step model-check make tmu-model-check THREADS="$jobs"
step fourstate make fourstate THREADS="$jobs"
finish_grades partition-signoff

# Top sign-off, one run a grade, each reading its grade's partition run.
# The partition's release runs go on beside them.
start_grades top-signoff signoff/tmu.toml tmu "$half"
if [ "$release" = 1 ]; then
  start_grades partition-release signoff/tmu_part.toml tmu_part "$part_share" --release
fi
finish_grades top-signoff
if [ "$release" = 1 ]; then
  start_grades top-release signoff/tmu.toml tmu "$half" --release
  finish_grades partition-release
  finish_grades top-release
fi

echo "signoff-all: failed steps: ${failures[*]:-none}"
echo "signoff-all: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
