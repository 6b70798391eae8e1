#!/usr/bin/env bash
# Scan shift check on planted faults

set -u
cd "$(dirname "$0")/.."
netlist=${1:-build/grade/final.v}
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT
failures=0

if [ ! -s "$netlist" ]; then
  echo "test_scan_shift: FAILED: $netlist is missing, run make grade-route first"
  exit 1
fi

expect() {
  # expect STATUS TEXT NETLIST: the check must exit with STATUS and print TEXT
  SCAN_OUT=$scratch/run bash scripts/scan_shift.sh "$3" > "$scratch/out.txt" 2>&1
  got=$?
  if [ "$got" -eq "$1" ] && grep -q -- "$2" "$scratch/out.txt"; then
    echo "test_scan_shift: ok: exit $got, '$2'"
  else
    echo "test_scan_shift: FAILED: expected exit $1 and '$2', got exit $got:"
    grep -v ' ok$' "$scratch/out.txt" | tail -n 20 | sed 's/^/    /'
    failures=$((failures + 1))
  fi
}

# Connect pins of flops anew: edit NETLIST OUT FLOP PIN NET [FLOP PIN NET..]
# A net of @NAME stands for what pin SI of flop NAME had.
edit() {
  python3 - "$@" <<'PYTHON'
import re, sys
netlist, out = sys.argv[1:3]
text = open(netlist).read()
changes = sys.argv[3:]

def cell_of(flop):
    start = text.find(" " + flop + " ")
    if start < 0:
        sys.exit(f"no instance {flop}")
    return start, text.index(";", start)

def pin_net(flop, pin):
    start, end = cell_of(flop)
    match = re.search(r"\." + pin + r"\(([^)]*)\)", text[start:end])
    if not match:
        sys.exit(f"no pin {pin} on {flop}")
    return match.group(1)

nets = [pin_net(net[1:], "SI") if net.startswith("@") else net for net in changes[2::3]]
for flop, pin, net in zip(changes[0::3], changes[1::3], nets):
    start, end = cell_of(flop)
    cell = re.sub(r"\." + pin + r"\([^)]*\)", lambda match: f".{pin}({net})", text[start:end])
    text = text[:start] + cell + text[end:]
open(out, "w").write(text)
PYTHON
}

echo "test_scan_shift: the intact netlist $netlist"
expect 0 "PASS: 16 chains shift" "$netlist"
cp "$scratch/run/chains.json" "$scratch/chains.json"
flop() {
  python3 -c "import json, sys; print(json.load(open(sys.argv[1]))['chains'][int(sys.argv[2])]['flops'][int(sys.argv[3])])" \
    "$scratch/chains.json" "$1" "$2"
}

# Cut chain 3 in the middle: one scan input on a net that nothing drives
victim=$(flop 3 500)
echo "test_scan_shift: cutting chain 3 at $victim"
edit "$netlist" "$scratch/cut.v" "$victim" SI scan_cut && expect 1 "chain  3 not traced" "$scratch/cut.v"

# Hold one flop of chain 14 out of shift, so that it captures its function input
# Which flop that is follows the chain order, and an input that is unknown in the shift run
# leaves the scan output unknown instead of wrong.
victim=$(flop 14 100)
echo "test_scan_shift: tying scan enable low at $victim"
edit "$netlist" "$scratch/held.v" "$victim" SE "1'b0" \
  && expect 1 "14  fab_clk.*FAIL: shift: \(pattern broken\|scan_out never known\)" "$scratch/held.v"

# Cross chains 1 and 2 at the same place, so that both keep their lengths
first=$(flop 1 300)
second=$(flop 2 300)
echo "test_scan_shift: crossing chains 1 and 2 at $first and $second"
edit "$netlist" "$scratch/crossed.v" "$first" SI "@$second" "$second" SI "@$first" \
  && expect 1 "1  tm_clk.*FAIL: trace: .*shift: pattern broken" "$scratch/crossed.v"

# Put a gate on a scan input, as a correction through the scan mux does: with its other input
# on the scan enable it passes the scan bit in shift, and on a function net it cuts the chain
victim=$(flop 5 200)
echo "test_scan_shift: an AND gate with the scan enable on the scan input of $victim"
scan_in=$(python3 - "$netlist" "$victim" <<'PYTHON'
import re, sys
text = open(sys.argv[1]).read()
start = text.find(" " + sys.argv[2] + " ")
print(re.search(r"\.SI\(([^)]*)\)", text[start:text.index(";", start)]).group(1))
PYTHON
)
edit "$netlist" "$scratch/gated.v" "$victim" SI scan_gated \
  && sed -i "s/^endmodule/ AND2x2_ASAP7_75t_L scan_gate (.A($scan_in), .B(scan_en), .Y(scan_gated));\nendmodule/" "$scratch/gated.v" \
  && expect 0 "PASS: 16 chains shift" "$scratch/gated.v"
echo "test_scan_shift: the same gate with a function net in place of the scan enable"
sed "s/ scan_gate (.A(\(.*\)), .B(scan_en)/ scan_gate (.A(\1), .B(desc_valid)/" "$scratch/gated.v" > "$scratch/cut_gate.v"
expect 1 "chain  5 not traced" "$scratch/cut_gate.v"

# Add a flop that no chain reaches
echo "test_scan_shift: adding a flop off the chains"
sed 's/^endmodule/ SDFHx1_ASAP7_75t_L stray_flop (.CLK(tm_clk), .D(1'"'"'b0), .SE(scan_en), .SI(1'"'"'b0), .QN());\nendmodule/' \
  "$netlist" > "$scratch/stray.v"
flops=$(python3 -c "import json, sys; print(json.load(open(sys.argv[1]))['flop_count'])" "$scratch/chains.json")
expect 1 "FAIL: chains hold $flops flops, the netlist $((flops + 1))" "$scratch/stray.v"

if [ "$failures" -ne 0 ]; then
  echo "test_scan_shift: $failures case(s) failed"
  exit 1
fi
echo "test_scan_shift: all cases passed"
