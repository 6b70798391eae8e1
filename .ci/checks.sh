#!/bin/bash
# Checks run on every landing

set -euo pipefail
cd "$(dirname "$0")/.."
out=build/ci
mkdir -p "$out"

# Time each step of a lane and stop the lane at its first failure
step() {
  local started=$SECONDS
  echo
  echo "ci: $1"
  shift
  if ! "$@"; then
    echo "ci: FAILED after $((SECONDS - started)) s: $*"
    return 1
  fi
  echo "ci: $((SECONDS - started)) s"
}

# Run a command through bash, for steps that are several commands
run() {
  bash -c "$1"
}

# Function: the sign-off command's testbench, coverage and mutants, the counter testbench
# and the bounded formal check
function_lane() {
  step "function: lock, design, bench, coverage, mutants" \
    signoff run signoff/voqm_1g25.toml --only lock,design,bench,coverage,mutants --out "$out/function" -j 8 &&
  step "counter testbench: every counter to all ones, in both simulators" \
    run "BENCH_JOBS=2 make counter-bench" &&
  step "crossing FIFO reset handshake, bounded formal check" \
    make formal
}

# The equivalence check's own fault test takes 20 to 30 minutes, so it runs outside CI, and
# the tests of the earlier ECOs' scripts run at the commits that build those ECOs
planted_faults() {
  local test
  for test in tests/test_*.sh; do
    case "$test" in
      tests/test_equiv.sh)
        echo "ci: $test runs outside CI (make test-checks)"
        continue ;;
      tests/test_eco_diff.sh | tests/test_compare_wires.sh)
        echo "ci: $test tests an earlier ECO's script, outside the build"
        continue ;;
    esac
    sh "$test" || return 1
  done
}

# Layout at full size, pinned at 4 threads, with the project's own checks and the early check
layout_lane() {
  step "layout at full size through detailed routing and its timing ECO stage" \
    make grade-eco &&
  step "own checks on the layout: routed result, targets, scan shift, four-state, equivalence, clocks, SLVT" \
    make grade-checks THREADS=4 &&
  step "hand-off views, with the abstract check" \
    make grade-handoff &&
  step "own checks on planted faults" \
    planted_faults &&
  step "constraints and taps on the placed layout" \
    signoff run signoff/voqm_1g25.toml --early build/grade/place.def --out "$out/early" -j 4
}

started=$SECONDS
echo "ci: sign-off configuration"
signoff validate signoff/voqm_1g25.toml

echo "ci: kit, which both lanes read"
make kit

# Run the two lanes side by side, each with its own log
echo "ci: function lane in $out/function.log, layout lane in $out/layout.log"
function_lane > "$out/function.log" 2>&1 &
function_pid=$!
layout_lane > "$out/layout.log" 2>&1 &
layout_pid=$!
function_status=0
layout_status=0
wait $function_pid || function_status=$?
wait $layout_pid || layout_status=$?

echo
echo "ci: ===== function lane ====="
cat "$out/function.log"
echo
echo "ci: ===== layout lane ====="
cat "$out/layout.log"
echo
echo "ci: function lane $( [ $function_status -eq 0 ] && echo passed || echo FAILED ), layout lane $( [ $layout_status -eq 0 ] && echo passed || echo FAILED ), $((SECONDS - started)) s in all"
if [ $function_status -ne 0 ] || [ $layout_status -ne 0 ]; then
  exit 1
fi
echo "ci: all checks passed"
