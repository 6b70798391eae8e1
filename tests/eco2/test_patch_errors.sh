#!/bin/sh
# Metal-only ECO stage on patches that it must refuse, and on a spare flop's output in its chain

set -u
cd "$(dirname "$0")/../.."
start=${1:-build/grade/eco.def}
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT
failures=0

if [ -z "${LAYOUT_RUN:-}" ]; then
  echo "test_patch_errors: FAILED: LAYOUT_RUN is not set, run make eco2-test"
  exit 1
fi
if [ ! -f "$start" ]; then
  echo "test_patch_errors: FAILED: $start is missing, run make grade-eco first"
  exit 1
fi

expect() {
  # expect STATUS TEXT: the stage must exit with STATUS on the patch in $scratch/patch.txt and print TEXT
  status=$1
  text=$2
  KIT_PLATFORM=$PWD/build/kit/asap7 THREADS=4 ECO_FROM=$start ECO_PATCH=$scratch/patch.txt ECO_WORK=$scratch \
    $LAYOUT_RUN flow/eco_metal.tcl > "$scratch/out.txt" 2>&1
  got=$?
  [ "$got" -ne 0 ] && got=1
  if [ "$got" -eq "$status" ] && grep -q -- "$text" "$scratch/out.txt"; then
    echo "test_patch_errors: ok: exit $got, '$text'"
  else
    echo "test_patch_errors: FAILED: expected exit $status and '$text', got exit $got:"
    grep -E 'eco_metal|rror' "$scratch/out.txt" | tail -5 | sed 's/^/    /'
    failures=$((failures + 1))
  fi
}

patch() {
  printf '%s\n' "$@" > "$scratch/patch.txt"
}

echo "test_patch_errors: lines that cannot be read"
patch 'use {spare_intake_inv_0} {{A'
expect 1 "cannot read line 1"
patch 'swap {spare_intake_inv_0} A B'
expect 1 "unknown change 'swap'"

echo "test_patch_errors: names that the layout lacks"
patch 'use {spare_intake_inv_99} {{A p:desc_valid}}'
expect 1 "no instance spare_intake_inv_99"
patch 'use {spare_intake_inv_0} {{A p:no_such_port}}'
expect 1 "no port no_such_port"

echo "test_patch_errors: changes that a metal-only ECO may not make"
patch 'use {_128574_} {{A p:desc_valid}}'
expect 1 "_128574_ is not a spare cell"
patch 'connect {spare_intake_flop_0} CLK {p:desc_valid}'
expect 1 "spare_intake_flop_0/CLK keeps its connection"
patch 'use {spare_intake_inv_0} {{A t:clkbuf_0_tm_clk/Y}}'
expect 1 "changes the clock net clknet_0_tm_clk"
patch 'use {spare_intake_inv_0} {{A d:u_intake.select_data\[40\]$_DFFE_PP_/QN}}'
expect 1 "is not an input pin"
patch 'use {spare_intake_inv_0} {{A p:desc_valid} {Y t:u_intake.pipe_data\[213\]$_DFF_P_/QN}}'
expect 1 "has 2 drivers"
patch 'disconnect {_128574_} Y'
expect 1 "net _072736_ keeps 1 readers and no driver"
patch 'use {spare_intake_inv_0} {{A p:desc_valid}}' 'connect {spare_intake_inv_0} A {p:desc_valid}'
expect 1 "spare_intake_inv_0/A is changed twice"

echo "test_patch_errors: a spare flop's output keeps its scan chain net"
patch 'use {spare_intake_flop_1} {{D t:u_intake.pipe_data\[213\]$_DFF_P_/QN} {QN n:chain_q}}' \
  'use {spare_intake_inv_1} {{A n:chain_q} {Y n:chain_inverted}}'
expect 0 "n:chain_q is the net spare_intake_flop_1_q that spare_intake_flop_1/QN already drives"

if [ "$failures" -gt 0 ]; then
  echo "test_patch_errors: $failures failed"
  exit 1
fi
echo "test_patch_errors: all passed"
