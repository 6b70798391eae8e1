#!/usr/bin/env bash
# Four-state power-up run of the RTL and a netlist

set -uo pipefail
cd "$(dirname "$0")/.."

rtl=rtl
netlist=build/voqm/synth.v
while [ $# -gt 0 ]; do
  case $1 in
    --rtl) rtl=$2; shift 2 ;;
    --netlist) netlist=$2; shift 2 ;;
    --no-netlist) netlist=""; shift ;;
    *) echo "four_state: FAIL: unknown argument $1"; exit 1 ;;
  esac
done
out=${FOUR_STATE_OUT:-build/four_state}
kit=${KIT_PLATFORM:-build/kit/asap7}
python=${PYTHON:-python3}
macros=(rtl/models/fakeram_256x64.v rtl/models/fakeregfile_128x64.v)
bench=tests/four_state/voqm_four_state_tb.sv
failures=0

stop() {
  echo "four_state: FAIL: $*"
  exit 1
}

# Take the simulator command from the tool include unless given
if [ -z "${SIMULATE:-}" ]; then
  SIMULATE=$(make -s --no-print-directory -f tools/tools.mk --eval 'print-%: ; @echo $($*)' print-SIMULATE 2> /dev/null)
fi
[ -n "$SIMULATE" ] || stop "no simulator command (SIMULATE in tools/tools.mk)"
mkdir -p "$out"
rm -f "$out"/*.log "$out"/*.f

# Run one design and judge its log
# The bench prints how many edges it checked and how many unknown values it saw.
run() {
  local name=$1
  local list=$2
  local log=$out/$name.log
  local started=$SECONDS
  echo "four_state: simulating the $name"

  # Stop a run that hangs, since a bench left waiting on an unknown handshake never ends
  timeout "${FOUR_STATE_SECONDS:-1200}" $SIMULATE -f "$list" > "$log" 2>&1
  local status=$?
  if [ "$status" -eq 124 ]; then
    echo "four_state: $name: FAIL: no end within ${FOUR_STATE_SECONDS:-1200} s"
    failures=$((failures + 1))
    echo "four_state: $name took $((SECONDS - started)) s"
    return
  fi
  grep '^four_state:' "$log" | sed "s/^four_state:/four_state: $name:/"
  grep '^FOUR_STATE X' "$log" | head -n 10 | sed "s/^/four_state: $name: /"
  local result
  result=$(grep -E '^FOUR_STATE CHECKED [0-9]+ UNKNOWN [0-9]+$' "$log" | tail -n 1)
  if [ "$status" -ne 0 ]; then
    echo "four_state: $name: FAIL: the simulator ended with exit $status (see $log)"
    tail -n 5 "$log" | sed 's/^/    /'
    failures=$((failures + 1))
  elif [ -z "$result" ]; then
    echo "four_state: $name: FAIL: no result line in $log"
    failures=$((failures + 1))
  elif grep -q '^FOUR_STATE NO TRAFFIC' "$log"; then
    echo "four_state: $name: FAIL: the run moved no traffic through some interface"
    failures=$((failures + 1))
  else
    set -- $result
    if [ "$3" -eq 0 ] || [ "$5" -ne 0 ]; then
      echo "four_state: $name: FAIL: $5 unknown control outputs in $3 sampled edges"
      failures=$((failures + 1))
    else
      echo "four_state: $name: PASS: no unknown control output in $3 sampled edges"
    fi
  fi
  echo "four_state: $name took $((SECONDS - started)) s"
}

# RTL with the project's clock gate model
sources=$($python -c "import json; print(' '.join(json.load(open('design.json'))['files']))") \
  || stop "cannot read the source list of design.json"
{
  printf '%s\n' --top-module voqm_four_state_tb --timescale 1ns/1ps tests/unit/icg_cell.sv "${macros[@]}"
  for source in $sources; do
    echo "$rtl/${source#rtl/}"
  done
  echo "$bench"
} > "$out/rtl.f"
run rtl "$out/rtl.f"

# Netlist with cell models written from the Liberty functions
if [ -n "$netlist" ]; then
  [ -s "$netlist" ] || stop "no netlist $netlist"
  $python scripts/scan_shift.py models "$netlist" --kit "$kit" --macro-models "${macros[@]}" --out "$out" \
    | sed 's/^scan_shift:/four_state:/' || stop "no cell models for $netlist"
  [ -s "$out/extra_cells.v" ] || stop "no cell models for $netlist"
  printf '%s\n' --top-module voqm_four_state_tb --timescale 1ns/1ps "$out/cells.v" "$out/extra_cells.v" \
    "${macros[@]}" "$netlist" "$bench" > "$out/netlist.f"
  run netlist "$out/netlist.f"
else
  echo "four_state: netlist run left out (--no-netlist)"
fi

if [ "$failures" -ne 0 ]; then
  echo "four_state: FAIL: $failures run(s) failed"
  exit 1
fi
echo "four_state: PASS"
