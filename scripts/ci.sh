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

# A chain of steps that runs in the background, with its own count of
# results in build/ci/NAME.result and its lines in NAME.out.
start_chain() {
  local name=$1
  shift
  rm -f $CI/$name.result
  ( passed=0; failed=0; failures=()
    "$@"
    echo "$passed $failed ${failures[*]:-}" > $CI/$name.result ) > $CI/$name.out 2>&1 &
  chain_jobs+=($!)
  chain_names+=($name)
}

finish_chains() {
  local name
  wait "${chain_jobs[@]}"
  for name in "${chain_names[@]}"; do
    cat $CI/$name.out
    if [ -e $CI/$name.result ]; then
      read chain_passed chain_failed chain_failures < $CI/$name.result
      passed=$((passed + chain_passed))
      failed=$((failed + chain_failed))
      failures+=($chain_failures)
    else
      failed=$((failed + 1))
      failures+=("$name")
      echo "FAIL  $name: no result"
    fi
  done
  chain_jobs=()
  chain_names=()
}

chain_jobs=()
chain_names=()

# The checks of the sources run beside the flow and the layout checks, in
# chains on 4 cores each, one for each configuration.
release_sources() {
  step top_bench signoff_step top_bench signoff/qsic.toml --only lock,design,bench
  step group_bench signoff_step group_bench signoff/qsic_lane_group.toml --only lock,design,bench
  step top_mutants signoff_step top_mutants signoff/qsic.toml --only coverage,mutants
  step group_mutants signoff_step group_mutants signoff/qsic_lane_group.toml --only coverage,mutants
  step unit_lane make unit-lane
  step unit_correlator make unit-correlator
  step unit_control make unit-control
  step unit_infra make unit-infra
  step unit_reset_split make unit-reset-split
}

# The eight-lane derivative: the same sources at four lanes a group, in
# build/qsic8.
qsic8_sources() {
  step qsic8_group_bench signoff_step qsic8_group_bench signoff/qsic8_lane_group.toml --only lock,design,bench
  step qsic8_top_bench signoff_step qsic8_top_bench signoff/qsic8.toml --only lock,design,bench
  step qsic8_group_mutants signoff_step qsic8_group_mutants signoff/qsic8_lane_group.toml --only coverage,mutants
  step qsic8_top_mutants signoff_step qsic8_top_mutants signoff/qsic8.toml --only coverage,mutants
}

# flow at full size, every level of both configurations to GDS, side by
# side on pinned thread counts
SIGNOFF_CORES=4 start_chain release_sources release_sources
SIGNOFF_CORES=4 start_chain qsic8_sources qsic8_sources
side_by_side \
  "flow make THREADS=$THREADS final" \
  "qsic8_flow make CONFIG=qsic8 THREADS=$THREADS final"

# The floorplan and scan check, the constraints and taps on the placed
# databases and the equivalence of both levels.
side_by_side \
  "floorplan_check make THREADS=$THREADS check" \
  "group_early signoff_step group_early signoff/qsic_lane_group.toml --early build/qsic_lane_group/place.def" \
  "top_early signoff_step top_early signoff/qsic.toml --early build/qsic/place.def" \
  "group_equiv make THREADS=$THREADS EQUIV_THREADS=2 qsic_lane_group-equiv" \
  "top_equiv make THREADS=$THREADS EQUIV_THREADS=2 qsic-equiv" \
  "qsic8_floorplan_check make CONFIG=qsic8 THREADS=$THREADS check" \
  "qsic8_group_early signoff_step qsic8_group_early signoff/qsic8_lane_group.toml --early build/qsic8/qsic_lane_group/place.def" \
  "qsic8_top_early signoff_step qsic8_top_early signoff/qsic8.toml --early build/qsic8/qsic/place.def" \
  "qsic8_group_equiv make CONFIG=qsic8 THREADS=$THREADS EQUIV_THREADS=2 qsic_lane_group-equiv" \
  "qsic8_top_equiv make CONFIG=qsic8 THREADS=$THREADS EQUIV_THREADS=2 qsic-equiv"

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

own_checks() {
  step scan_sim own_step scan_sim make scan-sim
  step reset_sim own_step reset_sim make reset-sim
  step iso_sim own_step iso_sim make iso-sim
  step bist_sim own_step bist_sim make bist-sim
  step iso_check own_step iso_check make THREADS=4 iso-check
  step flat_timing own_step flat_timing make THREADS=4 flat-timing
}

# Router DRC and slack of the routed levels, against the open items, beside
# the own checks. The routing check runs mostly on one core.
start_chain own_checks own_checks
SIGNOFF_CORES=4 side_by_side \
  "group_routed signoff_step group_routed signoff/qsic_lane_group.toml --only slack,routing" \
  "top_routed signoff_step top_routed signoff/qsic.toml --only slack,routing" \
  "qsic8_group_routed signoff_step qsic8_group_routed signoff/qsic8_lane_group.toml --only slack,routing" \
  "qsic8_top_routed signoff_step qsic8_top_routed signoff/qsic8.toml --only slack,routing"

finish_chains
echo "failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
