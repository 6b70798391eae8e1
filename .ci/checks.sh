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

step "function: lock, design, bench, coverage, mutants"
signoff run signoff/voqm.toml --only lock,design,bench,coverage,mutants --out "$out/function" -j 8

step "layout at full size through detailed routing and the ECO stage"
make eco THREADS=8

step "routed timing and router markers against the pending list"
make check-flow

step "placed layout against the floorplan targets, ECO layout against the scan targets"
make check-targets

step "withdrawn macro in kit and netlists"
make kit-check

step "scan shift through every chain of the ECO netlist"
make scan-shift

step "four-state power-up of the RTL and the synthesized netlist"
make four-state

step "equivalence of the ECO netlist with the RTL"
make equiv

step "hand-off views from the ECO layout, with the abstract check"
make handoff THREADS=8

step "crossing FIFO reset handshake, bounded formal check"
make formal

# The equivalence check's own fault test takes 20 to 30 minutes, so it runs outside CI
step "own checks on planted faults"
for test in tests/test_*.sh; do
  if [ "$test" = tests/test_equiv.sh ]; then
    echo "ci: $test runs outside CI (make test-checks)"
    continue
  fi
  sh "$test"
done

step "constraints and taps on the placed layout"
signoff run signoff/voqm.toml --early build/voqm/place.def --out "$out/early" -j 8

echo
echo "ci: all checks passed"
