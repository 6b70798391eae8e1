#!/bin/sh
# Clock report on missing inputs and on the clock tree database

set -u
cd "$(dirname "$0")/.."
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT
failures=0
kit=$PWD/build/kit/asap7
tree=${1:-build/grade}/orfs/results/asap7/voqm/base/4_cts.odb
run=$(printf 'include tools/tools.mk\nprint:\n\t@echo $(LAYOUT_RUN)\n' | make -s -f - print)

expect() {
  # expect STATUS TEXT DB SDC CORNER: the report must exit with STATUS and print TEXT
  KIT_PLATFORM=$kit CLOCK_DB=$3 VOQM_SDC=$4 CLOCK_CORNER=$5 $run scripts/report_clock.tcl > "$scratch/out.txt" 2>&1
  got=$?
  if [ "$got" -eq "$1" ] && grep -q -- "$2" "$scratch/out.txt"; then
    echo "test_report_clock: ok: exit $got, '$2'"
  else
    echo "test_report_clock: FAILED: expected exit $1 and '$2', got exit $got:"
    grep -v '^read' "$scratch/out.txt" | tail -10 | sed 's/^/    /'
    failures=$((failures + 1))
  fi
}

# Missing inputs and an unknown corner are failures, not an empty report
echo "test_report_clock: missing inputs"
expect 2 "FAIL: $scratch/missing.odb does not exist" "$scratch/missing.odb" constraints/voqm_func.sdc SS
if [ -f "$tree" ]; then
  expect 2 "FAIL: $scratch/missing.sdc does not exist" "$tree" "$scratch/missing.sdc" SS
  expect 2 "FAIL: 0 XX libraries found" "$tree" constraints/voqm_func.sdc XX

  # The tree's database gives both clocks and their port registers
  echo "test_report_clock: reading $tree"
  expect 0 "report_clock: fab_clk .* port registers, insertion" "$tree" constraints/voqm_func.sdc SS
  expect 0 "report_clock: macro clock lead over the feeding registers" "$tree" constraints/voqm_func.sdc SS

  # Constraints without tm_clk leave the macros with no feeding register
  echo "test_report_clock: constraints without tm_clk"
  printf 'create_clock -name fab_clk -period 1250 [get_ports fab_clk]\n' > "$scratch/fab_only.sdc"
  expect 1 "has no clock pin or no feeding register" "$tree" "$scratch/fab_only.sdc" SS
else
  echo "test_report_clock: FAILED: $tree is missing, run make grade-cts first"
  failures=$((failures + 1))
fi

if [ "$failures" -ne 0 ]; then
  echo "test_report_clock: $failures case(s) failed"
  exit 1
fi
echo "test_report_clock: all cases passed"
