#!/bin/bash
# Checks run on every landing

set -euo pipefail
cd "$(dirname "$0")/.."
out=build/ci
mkdir -p "$out"

step() {
  echo
  echo "ci: $*"
}

step "sign-off configurations of release 1.0 and release 1.1"
signoff validate signoff/voqm.toml
signoff validate signoff/voqm_eco1.toml

step "patched copy of the RTL and testbench"
make eco1-src

step "function of release 1.1: lock, design, bench, coverage, mutants"
signoff run signoff/voqm_eco1.toml --only lock,design,bench,coverage,mutants --out "$out/function" -j 8

step "counter testbench of the patched design: every counter to all ones, in both simulators"
BENCH_JOBS=8 make eco1-counter-bench

step "release 1.0 layout at full size through detailed routing and its timing ECO stage"
make eco THREADS=8

step "routed timing and router markers against the pending list"
make check-flow

step "placed layout against the floorplan targets, ECO layout against the scan targets"
make check-targets

step "withdrawn macro in kit and netlists"
make kit-check

step "scan shift through every chain of the ECO netlist"
make scan-shift

step "synthesis of the patched RTL, and its four-state power-up with the RTL's"
make eco1-synth THREADS=8
make four-state-eco1

step "equivalence of the ECO netlist with the RTL"
make equiv

step "ECO 1 layout stage on release 1.0's database"
make eco1 THREADS=8

step "own checks on the ECO 1 layout: routed result, targets, scan shift, four-state, equivalence, clocks, SLVT"
make checks-eco1 THREADS=8

# Release 1.1 hands off the ECO 1 layout's views, so these replace release 1.0's here
step "hand-off views from the ECO 1 layout, with the abstract check"
make handoff-eco1 THREADS=8

step "crossing FIFO reset handshake, bounded formal check"
make formal

# The equivalence check's own fault test takes 20 to 30 minutes, so it runs outside CI
step "own checks on planted faults"
for test in tests/test_*.sh; do
  if [ "$test" = tests/test_equiv.sh ]; then
    echo "ci: $test runs outside CI (make test-checks)"
    continue
  fi

  # Plant the abstract's faults into the LEF that CI wrote, the ECO 1 layout's
  if [ "$test" = tests/test_check_lef.sh ]; then
    sh "$test" build/handoff-eco1/voqm.lef build/eco1/eco1.def
    continue
  fi
  sh "$test"
done

step "constraints and taps on the placed layout"
signoff run signoff/voqm.toml --early build/voqm/place.def --out "$out/early" -j 8

echo
echo "ci: all checks passed"
