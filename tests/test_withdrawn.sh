#!/bin/sh
# Withdrawn macro check on planted inputs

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
    echo "test_withdrawn: ok: exit $got, '$text'"
  else
    echo "test_withdrawn: FAILED: expected exit $status and '$text', got exit $got:"
    sed 's/^/    /' "$scratch/out.txt"
    failures=$((failures + 1))
  fi
}

# Build a small kit folder with a clean LEF, a compressed Liberty and a clean netlist
echo "test_withdrawn: building a scratch kit in $scratch"
mkdir -p "$scratch/kit/lef" "$scratch/kit/lib"
printf 'MACRO fakeram_256x64\nEND fakeram_256x64\n' > "$scratch/kit/lef/macros.lef"
printf 'library (ram) {\n cell (fakeram_256x64) { }\n}\n' | gzip > "$scratch/kit/lib/ram.lib.gz"
printf 'module top;\n  fakeram_256x64 u_ram ();\nendmodule\n' > "$scratch/clean.v"
expect 0 "PASS" python3 kit/check_withdrawn.py "$scratch/kit" "$scratch/clean.v"

# Plant the name in a netlist
sed 's/fakeram_256x64/fakeram_256x128/' "$scratch/clean.v" > "$scratch/planted.v"
expect 1 "planted.v:2" python3 kit/check_withdrawn.py "$scratch/kit" "$scratch/planted.v"

# Plant it inside a compressed Liberty file of the kit
printf 'library (ram) {\n cell (fakeram_256x128) { }\n}\n' | gzip > "$scratch/kit/lib/ram.lib.gz"
expect 1 "ram.lib.gz:2" python3 kit/check_withdrawn.py "$scratch/kit" "$scratch/clean.v"
printf 'library (ram) {\n cell (fakeram_256x64) { }\n}\n' | gzip > "$scratch/kit/lib/ram.lib.gz"

# Plant a view named after it
touch "$scratch/kit/lef/fakeram_256x128.lef"
expect 1 "file named after the withdrawn macro" python3 kit/check_withdrawn.py "$scratch/kit" "$scratch/clean.v"
rm "$scratch/kit/lef/fakeram_256x128.lef"

# A missing kit or netlist is a failure, never a pass
expect 2 "does not exist" python3 kit/check_withdrawn.py "$scratch/nothing"
expect 2 "does not exist" python3 kit/check_withdrawn.py "$scratch/kit" "$scratch/missing.v"

# The run-time kit itself, when it has been built
if [ -d build/kit/asap7 ]; then
  expect 0 "PASS" python3 kit/check_withdrawn.py build/kit
else
  echo "test_withdrawn: FAILED: build/kit is missing, run make kit first"
  failures=$((failures + 1))
fi

if [ "$failures" -ne 0 ]; then
  echo "test_withdrawn: $failures case(s) failed"
  exit 1
fi
echo "test_withdrawn: all cases passed"
