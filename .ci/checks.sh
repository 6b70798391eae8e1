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

# Releases 1.0 and 1.1, with their layouts at 8 threads
release_lane() {
  step "function of release 1.1: lock, design, bench, coverage, mutants" \
    signoff run signoff/voqm_eco1.toml --only lock,design,bench,coverage,mutants --out "$out/function" -j 8 &&
  step "counter testbench of the patched design: every counter to all ones, in both simulators" \
    run "BENCH_JOBS=8 make eco1-counter-bench" &&
  step "release 1.0 layout at full size through detailed routing and its timing ECO stage" \
    make eco THREADS=8 &&
  step "routed timing and router markers against the pending list" \
    make check-flow &&
  step "placed layout against the floorplan targets, ECO layout against the scan targets" \
    make check-targets &&
  step "withdrawn macro in kit and netlists" \
    make kit-check &&
  step "scan shift through every chain of the ECO netlist" \
    make scan-shift &&
  step "synthesis of the patched RTL, and its four-state power-up with the RTL's" \
    run "make eco1-synth THREADS=8 && make four-state-eco1" &&
  step "equivalence of the ECO netlist with the RTL" \
    make equiv &&
  step "ECO 1 layout stage on release 1.0's database" \
    make eco1 THREADS=8 &&
  step "own checks on the ECO 1 layout: routed result, targets, scan shift, four-state, equivalence, clocks, SLVT" \
    make checks-eco1 THREADS=8 &&
  step "hand-off views from the ECO 1 layout, with the abstract check" \
    make handoff-eco1 THREADS=8 &&
  step "crossing FIFO reset handshake, bounded formal check" \
    make formal &&
  step "own checks on planted faults" \
    planted_faults &&
  step "constraints and taps on release 1.0's placed layout" \
    signoff run signoff/voqm.toml --early build/voqm/place.def --out "$out/early" -j 8
}

# The equivalence check's own fault test takes 20 to 30 minutes, so it runs outside CI
planted_faults() {
  local test
  for test in tests/test_*.sh; do
    if [ "$test" = tests/test_equiv.sh ]; then
      echo "ci: $test runs outside CI (make test-checks)"
      continue
    fi

    # Plant the abstract's faults into the LEF that CI wrote, the ECO 1 layout's
    if [ "$test" = tests/test_check_lef.sh ]; then
      sh "$test" build/handoff-eco1/voqm.lef build/eco1/eco1.def || return 1
      continue
    fi
    sh "$test" || return 1
  done
}

# Release 2.0, the 1.25 GHz grade, whose layout is pinned at 4 threads, and release 2.1, its
# metal-only ECO
# Release 2.0's RTL is release 1.1's, whose function the other lane checks, so this lane
# checks release 2.1's function at 800 ps; make grade-release reproduces release 2.0's.
grade_lane() {
  step "function of release 2.1 at 800 ps: lock, design, bench, coverage, mutants" \
    signoff run signoff/voqm_eco2.toml --only lock,design,bench,coverage,mutants --out "$out/eco2-function" -j 4 &&
  step "grade layout at full size through detailed routing and its timing ECO stage" \
    make grade-eco &&
  step "own checks on the grade's layout: routed result, targets, scan shift, four-state, equivalence, clocks, SLVT" \
    make grade-checks THREADS=4 &&
  step "ECO 2: synthesis of the patched RTL, and its difference with release 2.0 mapped onto the spare cells" \
    make eco2-map THREADS=4 &&
  step "ECO 2 metal-only layout stage on release 2.0's layout" \
    make eco2-layout &&
  step "own checks on the ECO 2 layout: routed result, wires and masks, clocks, scan shift, four-state, equivalence, SLVT" \
    make checks-eco2 THREADS=4 &&
  step "ECO 2 layout stage on patches that it must refuse" \
    make eco2-test &&
  step "constraints and taps on the grade's placed layout" \
    signoff run signoff/voqm_1g25.toml --early build/grade/place.def --out "$out/grade-early" -j 4
}

started=$SECONDS
echo "ci: sign-off configurations of releases 1.0, 1.1, 2.0 and 2.1"
signoff validate signoff/voqm.toml
signoff validate signoff/voqm_eco1.toml
signoff validate signoff/voqm_1g25.toml
signoff validate signoff/voqm_eco2.toml

echo "ci: kit and the patched copies of the RTL and testbench, which both lanes read"
make kit
make eco1-src
make eco2-src

# Run the two lanes side by side, each with its own log
echo "ci: release lane in $out/release.log, grade lane in $out/grade.log"
release_lane > "$out/release.log" 2>&1 &
release_pid=$!
grade_lane > "$out/grade.log" 2>&1 &
grade_pid=$!
release_status=0
grade_status=0
wait $release_pid || release_status=$?
wait $grade_pid || grade_status=$?

echo
echo "ci: ===== release lane ====="
cat "$out/release.log"
echo
echo "ci: ===== grade lane ====="
cat "$out/grade.log"
echo
echo "ci: release lane $( [ $release_status -eq 0 ] && echo passed || echo FAILED ), grade lane $( [ $grade_status -eq 0 ] && echo passed || echo FAILED ), $((SECONDS - started)) s in all"
if [ $release_status -ne 0 ] || [ $grade_status -ne 0 ]; then
  exit 1
fi
echo "ci: all checks passed"
