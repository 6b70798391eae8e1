#!/bin/sh
# Wire and mask comparison on an excerpt of release 2.0's layout, with one clock segment moved

set -u
cd "$(dirname "$0")/.."
cases=tests/cases/compare_wires
kit=build/kit/asap7/lef
python=${PYTHON_EXE:-python3}
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT
failures=0

lef="$kit/asap7_tech_1x_201209.lef $kit/asap7sc7p5t_28_L_1x_220121a.lef $kit/asap7sc7p5t_28_SL_1x_220121a.lef"
for path in $lef $cases/base.def; do
  if [ ! -f "$path" ]; then
    echo "test_compare_wires: FAILED: $path is missing, run make kit first"
    exit 1
  fi
done

expect() {
  # expect STATUS TEXT ARGUMENTS...: the comparison must exit with STATUS and print TEXT
  status=$1
  text=$2
  shift 2
  $python scripts/compare_wires.py --lef $lef "$@" > "$scratch/out.txt" 2>&1
  got=$?
  if [ "$got" -eq "$status" ] && grep -q -- "$text" "$scratch/out.txt"; then
    echo "test_compare_wires: ok: exit $got, '$text'"
  else
    echo "test_compare_wires: FAILED: expected exit $status and '$text', got exit $got:"
    sed 's/^/    /' "$scratch/out.txt"
    failures=$((failures + 1))
  fi
}

# Compare the excerpt with itself
echo "test_compare_wires: the excerpt against itself"
expect 0 "nets rerouted: 0" --old $cases/base.def --new $cases/base.def --held M1 M8 M9

# Move one segment of a clock net by a track
echo "test_compare_wires: one clock segment moved"
expect 1 "FAIL: 1 clock nets differ" --old $cases/base.def --new $cases/clock_moved.def

# The same without USE CLOCK, so that the net is found from the clock port through the tree
echo "test_compare_wires: one clock segment moved, nets not marked as clocks"
expect 1 "clock nets: 2 (0 marked USE CLOCK, 2 found" --old $cases/base_unmarked.def --new $cases/clock_moved_unmarked.def
expect 1 "FAIL: 1 clock nets differ" --old $cases/base_unmarked.def --new $cases/clock_moved_unmarked.def

# Move one segment of a signal net, which counts as rerouted and may change its layer
echo "test_compare_wires: one signal segment moved"
expect 0 "nets rerouted: 1 (1 with new wiring" --old $cases/base.def --new $cases/signal_moved.def --held M1 M8 M9
expect 0 "layer M3: 1 shapes added, 1 removed" --old $cases/base.def --new $cases/signal_moved.def
expect 1 "FAIL: held layer M3 has changed shapes" --old $cases/base.def --new $cases/signal_moved.def --held M3

# A DEF that cannot be read, and one that is missing
echo "test_compare_wires: unreadable and missing DEFs"
expect 1 "FAIL: cannot compare: .*cannot read point" --old $cases/base.def --new $cases/unreadable.def
expect 1 "FAIL: cannot compare" --old $cases/base.def --new $scratch/missing.def

# Masks: a moved M1 shape changes the mask, an M1 shape inside another does not
echo "test_compare_wires: masks"
printf "<layer-map>layer_map('M1 : 19/0';'M2 : 20/0')</layer-map>\n" > "$scratch/map.lyt"
$python - "$scratch" <<'PYTHON' || { echo "test_compare_wires: FAILED: cannot write the test GDS files"; exit 1; }
import sys
import klayout.db as kdb

def write(name, boxes):
    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("voqm")
    cell = layout.create_cell("INVx1")
    cell.shapes(layout.layer(19, 0)).insert(kdb.Box(0, 0, 54, 270))
    top.insert(kdb.CellInstArray(cell.cell_index(), kdb.Trans(1000, 0)))
    for layer, box in boxes:
        top.shapes(layout.layer(layer, 0)).insert(kdb.Box(*box))
    layout.write(f"{sys.argv[1]}/{name}.gds")

write("base", [(20, (0, 0, 500, 18)), (19, (0, 0, 18, 100))])
write("moved", [(20, (0, 0, 500, 18)), (19, (36, 0, 54, 100))])
write("inside", [(20, (0, 0, 500, 18)), (19, (0, 0, 18, 100)), (19, (1010, 50, 1030, 80))])
PYTHON
expect 0 "masks: 2 layers compared, changed: none" --old $cases/base.def --new $cases/base.def \
  --gds "$scratch/base.gds" "$scratch/base.gds" --lyt "$scratch/map.lyt" --held M1
expect 1 "FAIL: held mask M1 changed" --old $cases/base.def --new $cases/base.def \
  --gds "$scratch/base.gds" "$scratch/moved.gds" --lyt "$scratch/map.lyt" --held M1
expect 0 "masks: 2 layers compared, changed: none" --old $cases/base.def --new $cases/base.def \
  --gds "$scratch/base.gds" "$scratch/inside.gds" --lyt "$scratch/map.lyt" --held M1
expect 1 "FAIL: cannot compare: cannot read" --old $cases/base.def --new $cases/base.def \
  --gds "$scratch/base.gds" "$scratch/missing.gds" --lyt "$scratch/map.lyt"

if [ "$failures" -gt 0 ]; then
  echo "test_compare_wires: $failures failed"
  exit 1
fi
echo "test_compare_wires: all passed"
