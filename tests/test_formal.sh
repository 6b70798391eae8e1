#!/bin/sh
# Crossing FIFO formal check on planted faults

set -u
cd "$(dirname "$0")/.."
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT
failures=0

expect() {
  # expect STATUS TEXT COMMAND...: the command must exit with STATUS and print TEXT
  status=$1
  text=$2
  shift 2
  "$@" > "$scratch/out.txt" 2>&1
  got=$?
  if [ "$got" -eq "$status" ] && grep -q -- "$text" "$scratch/out.txt"; then
    echo "test_formal: ok: exit $got, '$text'"
  else
    echo "test_formal: FAILED: expected exit $status and '$text', got exit $got:"
    sed 's/^/    /' "$scratch/out.txt"
    failures=$((failures + 1))
  fi
}

# Run the bounded check on a FIFO whose write side acts on an acknowledge without the overlap hold-off
echo "test_formal: bounded check on a FIFO without the overlap hold-off"
expect 1 "FAIL: assertion at fifo_reset.sv:" \
  bash tests/unit/formal/run.sh --task bmc --fifo tests/cases/voqm_async_fifo_no_hold_off.sv --out "$scratch/no_hold_off"

# A missing tool, a missing input and a time-out are failures, never a pass
echo "test_formal: checks that cannot run"
expect 1 "FAIL: sby not found" env PATH=/usr/bin:/bin bash tests/unit/formal/run.sh --out "$scratch/no_tool"
expect 1 "does not exist" bash tests/unit/formal/run.sh --fifo "$scratch/missing.sv" --out "$scratch/no_input"
expect 1 "FAIL: task bmc ran past the time limit" bash tests/unit/formal/run.sh --limit 5 --out "$scratch/slow"

if [ "$failures" -ne 0 ]; then
  echo "test_formal: $failures case(s) failed"
  exit 1
fi
echo "test_formal: all cases passed"
