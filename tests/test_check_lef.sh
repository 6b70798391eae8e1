#!/bin/sh
# Abstract check on planted faults

set -u
cd "$(dirname "$0")/.."
lef=${1:-build/handoff-grade/voqm.lef}
layout=${2:-build/grade/eco.def}
tech=build/kit/asap7/lef/asap7_tech_1x_201209.lef
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT
failures=0

for path in "$lef" "$layout" "$tech"; do
  if [ ! -s "$path" ]; then
    echo "test_check_lef: FAILED: $path is missing, run make grade-handoff first"
    exit 1
  fi
done

expect() {
  # expect STATUS TEXT LEF: the check must exit with STATUS and print TEXT
  python3 scripts/check_lef.py --lef "$3" --def "$layout" --tech "$tech" > "$scratch/out.txt" 2>&1
  got=$?
  if [ "$got" -eq "$1" ] && grep -q -- "$2" "$scratch/out.txt"; then
    echo "test_check_lef: ok: exit $got, '$2'"
  else
    echo "test_check_lef: FAILED: expected exit $1 and '$2', got exit $got:"
    tail -n 20 "$scratch/out.txt" | sed 's/^/    /'
    failures=$((failures + 1))
  fi
}

echo "test_check_lef: the written abstract $lef"
expect 0 "check_lef: pass" "$lef"

# Drop the notch from one cut layer
echo "test_check_lef: opening the notch on V4"
awk '/^    LAYER V4 ;/ { skip = 1; next } skip && /^     RECT/ { next } { skip = 0; print }' "$lef" > "$scratch/open_cut.lef"
expect 1 "the notch is open on cut layer V4" "$scratch/open_cut.lef"

# Shrink the M7 obstruction to the west arm
echo "test_check_lef: cutting the M7 obstruction back to the west arm"
awk '/^    LAYER M7 ;/ { print; getline; print "     RECT  0 0 160 176.04 ;"; next } { print }' "$lef" > "$scratch/short_metal.lef"
expect 1 "the notch is open on routing layer M7" "$scratch/short_metal.lef"

# Move one pin 2 um inside the box
echo "test_check_lef: moving desc_valid off its edge"
awk '/^  PIN desc_valid$/ { moving = 1 } moving && /^        RECT/ { $2 -= 2; $4 -= 2; print "        " $0; moving = 0; next } { print }' \
  "$lef" > "$scratch/moved_pin.lef"
expect 1 "pin desc_valid .* lies on no edge" "$scratch/moved_pin.lef"

# Put the supply straps on M8
echo "test_check_lef: supply straps on M8"
awk '/^  PIN VDD$/ { supply = 1 } supply && /LAYER M9/ { sub(/M9/, "M8"); supply = 0 } { print }' "$lef" > "$scratch/low_supply.lef"
expect 1 "pin VDD has .* on \['M8'\]" "$scratch/low_supply.lef"

# Block Pad over the whole box, as the tool's own abstract does
echo "test_check_lef: Pad blocked over the supply straps"
awk '/^    LAYER Pad ;/ { print; getline; print "     RECT  0 0 281.88 176.04 ;"; next } { print }' "$lef" > "$scratch/pad_blocked.lef"
expect 1 "Pad is blocked over the VDD strap" "$scratch/pad_blocked.lef"

if [ "$failures" -ne 0 ]; then
  echo "test_check_lef: $failures case(s) failed"
  exit 1
fi
echo "test_check_lef: all cases passed"
