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
make eco1-counter-bench

step "release 1.0 layout at full size through detailed routing and its timing ECO stage"
make eco THREADS=8

step "release 1.0 routed timing and router markers against the pending list"
make check-flow

step "ECO 1 on the release 1.0 database: synthesis, patch and layout stage"
make eco1 THREADS=8

step "ECO 1 routed timing and router markers against the pending list"
make check-flow-eco1

step "placed layout against the floorplan targets, ECO 1 layout against the scan targets"
make check-targets-eco1

step "withdrawn macro in kit and netlists, SLVT share of the ECO 1 netlist"
make kit-check vt-share-eco1

step "scan shift through every chain of the ECO 1 netlist"
make scan-shift-eco1

step "four-state power-up of the patched RTL and its synthesized netlist"
make four-state-eco1

step "equivalence of the ECO 1 netlist with the patched RTL"
make equiv-eco1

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
