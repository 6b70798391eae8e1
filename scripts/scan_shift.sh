#!/usr/bin/env bash
# Scan shift simulation of a netlist

set -uo pipefail
cd "$(dirname "$0")/.."

netlist=${1:-build/voqm/final.v}
out=${SCAN_OUT:-build/scan}
kit=${KIT_PLATFORM:-build/kit/asap7}
python=${PYTHON:-python3}
started=$SECONDS

stop() {
  echo "scan_shift: FAIL: $*"
  exit 1
}

# Find the simulator and the netlist
# Take the simulator command from the tool include unless given
if [ -z "${SIMULATE:-}" ]; then
  SIMULATE=$(make -s --no-print-directory -f tools/tools.mk --eval 'print-%: ; @echo $($*)' print-SIMULATE 2> /dev/null)
fi
[ -n "$SIMULATE" ] || stop "no simulator command (SIMULATE in tools/tools.mk)"
[ -s "$netlist" ] || stop "no netlist $netlist"
mkdir -p "$out"
rm -f "$out"/shift.log "$out"/chains.json
echo "scan_shift: netlist $netlist, work folder $out"

# Write cell models from the Liberty functions
# The kit's Verilog models cover RVT alone, and the netlist has LVT and SLVT cells.
macros=(rtl/models/fakeram_256x64.v rtl/models/fakeregfile_128x64.v)
$python scripts/scan_shift.py models "$netlist" --kit "$kit" --macro-models "${macros[@]}" --out "$out" || exit 1

# Trace the chains in the netlist
$python scripts/scan_shift.py trace "$netlist" --out "$out/chains.json" --plusargs "$out/plusargs.txt" || exit 1

# Shift the pattern through every chain
printf '%s\n' --top-module voqm_scan_tb --timescale 1ns/1ps "$out/cells.v" "$out/extra_cells.v" "${macros[@]}" \
  "$netlist" tests/scan/voqm_scan_tb.sv > "$out/scan.f"
echo "scan_shift: simulating $(cat "$out/plusargs.txt")"
simulated=$SECONDS
$SIMULATE -f "$out/scan.f" $(cat "$out/plusargs.txt") > "$out/shift.log" 2>&1
status=$?
echo "scan_shift: simulation ended with exit $status after $((SECONDS - simulated)) s"
[ "$status" -eq 0 ] || { tail -20 "$out/shift.log"; stop "the simulation failed (see $out/shift.log)"; }

# Compare every scan output with the pattern
$python scripts/scan_shift.py check --chains "$out/chains.json" --log "$out/shift.log"
status=$?
echo "scan_shift: took $((SECONDS - started)) s"
exit "$status"
