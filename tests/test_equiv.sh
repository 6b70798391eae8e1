#!/usr/bin/env bash
# Equivalence check on planted faults

set -u
cd "$(dirname "$0")/.."
netlist=${1:-build/voqm/final.v}
scratch=$(mktemp -d -p "$PWD/build" equiv_test.XXXXXX)
trap 'rm -rf "$scratch"' EXIT
failures=0

if [ ! -s "$netlist" ]; then
  echo "test_equiv: FAILED: $netlist is missing, run make final first"
  exit 1
fi
equiv=${EQUIV:-python3 tools/equiv.py}

# Reuse the synthesis stages of make equiv where they are up to date
mkdir -p "$scratch/work/in"
if [ -d build/equiv/in/st ] && [ -f build/equiv/in/stages.stamp ]; then
  cp -r build/equiv/in/st build/equiv/in/stages.stamp "$scratch/work/in/"
fi

expect() {
  # expect STATUS PATTERN NETLIST: the check must exit with STATUS and print a line that matches PATTERN
  $equiv --netlist "$3" --work "$scratch/work" > "$scratch/out.txt" 2>&1
  got=$?
  if [ "$got" -eq "$1" ] && grep -E -q -- "$2" "$scratch/out.txt"; then
    echo "test_equiv: ok: exit $got, '$2'"
    grep -E -m 1 -- "$2" "$scratch/out.txt" | sed 's/^/    /'
  else
    echo "test_equiv: FAILED: expected exit $1 and '$2', got exit $got:"
    tail -n 20 "$scratch/out.txt" | sed 's/^/    /'
    failures=$((failures + 1))
  fi
}

# Replace the master of the INDEX-th matching cell in a copy: swap NETLIST PATTERN INDEX MASTER OUT
swap() {
  python3 - "$@" <<'PYTHON'
import re, sys
netlist, pattern, index, master, out = sys.argv[1:]
text = open(netlist).read()
matches = list(re.finditer(pattern, text, re.S))
if len(matches) <= int(index):
    sys.exit(f"fewer than {int(index) + 1} cells match {pattern}")
match = matches[int(index)]
print(f"test_equiv: {match.group(1)} {match.group(2)} becomes {master}")
open(out, "w").write(text[:match.start(1)] + master + text[match.end(1):])
PYTHON
}

# Invert the enq_valid output
echo "test_equiv: planting faults in copies of $netlist"
swap "$netlist" '\n (BUF\w+) (\S+) \(\.A\([^)]*\),\s*\.Y\(enq_valid\)\);' 0 INVx2_ASAP7_75t_L "$scratch/inverted.v" \
  && expect 1 "FAIL: NOT EQUIVALENT" "$scratch/inverted.v"

# Turn the 1000th two-input AND gate into an OR gate
# The prover finds the register that differs, but may end without a decision (no answer),
# which fails the check as well. Either verdict takes up to half an hour here.
swap "$netlist" '\n (AND2x2_ASAP7_75t_L) (\S+) \(' 999 OR2x2_ASAP7_75t_L "$scratch/gate.v" \
  && expect 1 "FAIL: (NOT EQUIVALENT|NO ANSWER)" "$scratch/gate.v"

if [ "$failures" -ne 0 ]; then
  echo "test_equiv: $failures case(s) failed"
  exit 1
fi
echo "test_equiv: all cases passed"
