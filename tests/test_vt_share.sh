#!/bin/sh
# SLVT share check on planted netlists

set -u
cd "$(dirname "$0")/.."
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT
failures=0

expect() {
  # expect STATUS TEXT NETLIST: the check must exit with STATUS and print TEXT
  python3 flow/vt_share.py "$3" > "$scratch/out.txt" 2>&1
  got=$?
  if [ "$got" -eq "$1" ] && grep -q -- "$2" "$scratch/out.txt"; then
    echo "test_vt_share: ok: exit $got, '$2'"
  else
    echo "test_vt_share: FAILED: expected exit $1 and '$2', got exit $got:"
    sed 's/^/    /' "$scratch/out.txt"
    failures=$((failures + 1))
  fi
}

# Write a netlist with so many LVT and SLVT cells
netlist() {
  for index in $(seq 1 "$1"); do echo "  INVx1_ASAP7_75t_L u_lvt_$index (.A(a), .Y(y));"; done > "$3"
  for index in $(seq 1 "$2"); do echo "  INVx1_ASAP7_75t_SL u_slvt_$index (.A(a), .Y(y));"; done >> "$3"
}

echo "test_vt_share: writing netlists in $scratch"
netlist 72 28 "$scratch/limit.v"
expect 0 "28 SLVT of 100 cells, 28.0%" "$scratch/limit.v"
netlist 71 29 "$scratch/over.v"
expect 1 "29 SLVT of 100 cells, 29.0%" "$scratch/over.v"
echo "module empty; endmodule" > "$scratch/empty.v"
expect 2 "FAIL: no ASAP7 cells" "$scratch/empty.v"
expect 2 "FAIL" "$scratch/missing.v"

if [ "$failures" -ne 0 ]; then
  echo "test_vt_share: $failures case(s) failed"
  exit 1
fi
echo "test_vt_share: all cases passed"
