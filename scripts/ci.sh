#!/bin/bash
# Checks of every landing. Each step's log is in build/ci/; a step that
# cannot run counts as failed.
set -uo pipefail
cd "$(dirname "$0")/.."

CI=build/ci
mkdir -p $CI
THREADS=${THREADS:-8}
export THREADS

passed=0
failed=0
failures=()

# A step's log is in build/ci/NAME.log, its verdict line in NAME.line.
run_step() {
  local name=$1
  shift
  local start=$(date +%s)
  if "$@" > $CI/$name.log 2>&1; then
    echo "PASS  $name ($(( $(date +%s) - start )) s)" > $CI/$name.line
  else
    { echo "FAIL  $name ($(( $(date +%s) - start )) s), last lines of $CI/$name.log:"
      tail -15 $CI/$name.log | sed 's/^/      /'; } > $CI/$name.line
  fi
}

count_step() {
  local name=$1
  if [ -s $CI/$name.line ]; then
    cat $CI/$name.line
  else
    echo "FAIL  $name: no result"
  fi
  if grep -q '^PASS ' $CI/$name.line 2>/dev/null; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failures+=("$name")
  fi
}

step() {
  rm -f $CI/$1.line
  run_step "$@"
  count_step $1
}

# Steps that need each other's results not, run side by side: each
# argument is a step's name and command in one string.
side_by_side() {
  local pids=()
  local names=()
  local entry
  for entry in "$@"; do
    set -- $entry
    rm -f $CI/$1.line
    names+=("$1")
    run_step "$@" &
    pids+=($!)
  done
  wait "${pids[@]}"
  for name in "${names[@]}"; do
    count_step $name
  done
}

# sign-off verdict of a run: OPEN and PARTIAL pass, FAIL and ERROR do not
signoff_step() {
  local out=$1
  shift
  signoff run "$@" --out $CI/$out -j ${SIGNOFF_CORES:-$THREADS}
}

# The checks of the sources run on 4 cores beside the flow and the layout
# checks on 8, each side with its own count of results. The ECO's bench and
# mutants run on its patched copy of the sources.
sources() {
  step top_bench signoff_step top_bench signoff/qsic.toml --only lock,design,bench
  step group_bench signoff_step group_bench signoff/qsic_lane_group.toml --only lock,design,bench
  step eco_source make THREADS=$THREADS qsic_eco-src
  step eco_bench signoff_step eco_bench signoff/qsic_eco.toml --only lock,design,bench
  step top_mutants signoff_step top_mutants signoff/qsic.toml --only coverage,mutants
  step group_mutants signoff_step group_mutants signoff/qsic_lane_group.toml --only coverage,mutants
  step eco_mutants signoff_step eco_mutants signoff/qsic_eco.toml --only coverage,mutants
  step unit_lane make unit-lane
  step unit_correlator make unit-correlator
  step unit_control make unit-control
  step unit_infra make unit-infra
  echo "$passed $failed ${failures[*]:-}" > $CI/sources.result
}

# flow at full size, both levels to GDS, and the floorplan and scan check
rm -f $CI/sources.result
SIGNOFF_CORES=4 sources > $CI/sources.out 2>&1 &
sources_job=$!
step flow make THREADS=$THREADS final
step floorplan_check make THREADS=$THREADS check

# Constraints and taps on the placed databases, beside the ECO on the routed
# top. The ECO is no level of its own and has no placed stage: its
# constraints are the top's, and its layout is checked routed below.
side_by_side \
  "group_early signoff_step group_early signoff/qsic_lane_group.toml --early build/qsic_lane_group/place.def" \
  "top_early signoff_step top_early signoff/qsic.toml --early build/qsic/place.def" \
  "eco_flow make THREADS=$THREADS qsic_eco-final"

# Router DRC and slack of the routed levels and of the ECO, against the open
# items, side by side: the routing check runs mostly on one core.
SIGNOFF_CORES=4 side_by_side \
  "group_routed signoff_step group_routed signoff/qsic_lane_group.toml --only slack,routing" \
  "top_routed signoff_step top_routed signoff/qsic.toml --only slack,routing" \
  "eco_routed signoff_step eco_routed signoff/qsic_eco.toml --only slack,routing,frozen"

# The project's own checks of the routed netlists and databases. A check
# that fails counts as open, not failed, while signoff/pending lists it
# under its own name.
own_step() {
  local name=$1
  shift
  if "$@"; then
    return 0
  fi
  if grep -q "^$name " signoff/pending; then
    echo "open: $name is listed in signoff/pending"
    return 0
  fi
  return 1
}

step scan_sim own_step scan_sim make scan-sim
step reset_sim own_step reset_sim make reset-sim
step iso_sim own_step iso_sim make iso-sim
step bist_sim own_step bist_sim make bist-sim
step iso_check own_step iso_check make THREADS=$THREADS iso-check

# flat timing beside the synthesized and routed netlists of both levels and
# of the ECO against their RTL
side_by_side \
  "flat_timing own_step flat_timing make THREADS=$THREADS flat-timing" \
  "group_equiv make THREADS=$THREADS EQUIV_THREADS=2 qsic_lane_group-equiv" \
  "top_equiv make THREADS=$THREADS EQUIV_THREADS=2 qsic-equiv" \
  "eco_equiv make THREADS=$THREADS EQUIV_THREADS=2 qsic_eco-equiv"

wait $sources_job
cat $CI/sources.out
if [ -e $CI/sources.result ]; then
  read sources_passed sources_failed sources_failures < $CI/sources.result
  passed=$((passed + sources_passed))
  failed=$((failed + sources_failed))
  failures+=($sources_failures)
else
  failed=$((failed + 1))
  failures+=("sources")
  echo "FAIL  sources: no result"
fi

echo "failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
