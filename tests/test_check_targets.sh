#!/bin/sh
# Floorplan and scan target check on planted faults

set -u
cd "$(dirname "$0")/.."
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT
failures=0
layout=${1:-build/grade}
floorplan=$layout/floorplan.def
placed=$layout/place.def
lef=build/kit/asap7/lef
lefs="$lef/asap7sc7p5t_28_L_1x_220121a.lef $lef/asap7sc7p5t_28_SL_1x_220121a.lef $lef/fakeram_256x64.lef $lef/fakeregfile_128x64.lef"

for file in $floorplan $placed; do
  if [ ! -f "$file" ]; then
    echo "test_check_targets: FAILED: $file is missing, run make grade-place first"
    exit 1
  fi
done

check() {
  # check STATUS TEXT FLOORPLAN PLACED CONFIG [OPTION...]: the check must exit with STATUS and print TEXT
  status=$1
  text=$2
  floorplan_def=$3
  placed_def=$4
  config=$5
  shift 5
  python3 scripts/check_targets.py --floorplan "$floorplan_def" --placed "$placed_def" --config "$config" \
    --lef $lefs "$@" > "$scratch/out.txt" 2>&1
  got=$?
  if [ "$got" -eq "$status" ] && grep -q -- "$text" "$scratch/out.txt"; then
    echo "test_check_targets: ok: exit $got, '$text'"
  else
    echo "test_check_targets: FAILED: expected exit $status and '$text', got exit $got:"
    sed 's/^/    /' "$scratch/out.txt" | tail -20
    failures=$((failures + 1))
  fi
}

# Turn one macro by 180 degrees
echo "test_check_targets: planting faults in copies of $placed"
awk '/^COMPONENTS/ {inside = 1} inside && /fakeram_256x64/ && !done {sub(/ FN ;/, " S ;"); sub(/ N ;/, " S ;"); done = 1} {print}' \
  $placed > "$scratch/turned.def"
check 1 "FAIL: macro orientations R0 or MY only" $floorplan "$scratch/turned.def" flow/config.mk

# Put one plain flop back
awk '/SDFHx1_ASAP7_75t_L/ && !done {sub(/SDFHx1_ASAP7_75t_L/, "DFFHQNx1_ASAP7_75t_L"); done = 1} {print}' \
  $placed > "$scratch/plain.def"
check 1 "FAIL: every flop a scan flop (1 plain" $floorplan "$scratch/plain.def" flow/config.mk

# Open the notch on M5
grep -v "LAYER M5 RECT" $placed > "$scratch/open.def"
check 1 "open: \['M5'\]" $floorplan "$scratch/open.def" flow/config.mk

# Move desc_valid to the south edge
awk '/- desc_valid / {pin = 1} pin && /FIXED|PLACED/ {sub(/\( [0-9]+ [0-9]+ \)/, "( 200000 100 )"); pin = 0} {print}' \
  $placed > "$scratch/pin.def"
check 1 "desc_valid at (200.00, 0.10) not on the notch west edge" $floorplan "$scratch/pin.def" flow/config.mk

# Cut one chain at the first scan input in the nets
awk '/^NETS/ {nets = 1} nets && / SI \)/ && !done {sub(/ SI \)/, " SE )"); done = 1} {print}' $placed > "$scratch/chain.def"
check 1 "FAIL: every scan flop on exactly one chain" $floorplan "$scratch/chain.def" flow/config.mk

# Cut one chain in a separate chain layout, with the placed layout intact
python3 scripts/check_targets.py --floorplan $floorplan --placed $placed --chains "$scratch/chain.def" \
  --config flow/config.mk --lef $lefs > "$scratch/out.txt" 2>&1
got=$?
if [ "$got" -eq 1 ] && grep -q "FAIL: every scan flop on exactly one chain" "$scratch/out.txt"; then
  echo "test_check_targets: ok: exit $got, chains read from the --chains layout"
else
  echo "test_check_targets: FAILED: a cut chain in the --chains layout was not found, exit $got"
  failures=$((failures + 1))
fi

# Route signals on M8
sed 's/^export MAX_ROUTING_LAYER = .*/export MAX_ROUTING_LAYER = M8/' flow/config.mk > "$scratch/config.mk"
check 1 "FAIL: signal routing layers M2..M8" $floorplan $placed "$scratch/config.mk"

# Leave out the core margin
grep -v '^export L_CORE_MARGIN' flow/config.mk > "$scratch/no_margin.mk"
check 1 "FAIL: utilization over the L core not measured: L_CORE_MARGIN not set" $floorplan $placed "$scratch/no_margin.mk"

# Bound the utilization above and below the measured figure, then around it
check 1 "FAIL: utilization over the L core [0-9.]*% (bound 67% to 70%)" $floorplan $placed flow/config.mk \
  --utilization 0.67 0.70
check 1 "FAIL: utilization over the L core [0-9.]*% (bound 58% to 60%)" $floorplan $placed flow/config.mk \
  --utilization 0.58 0.60
check 0 "PASS: utilization over the L core [0-9.]*% (bound 62% to 66%)" $floorplan $placed flow/config.mk \
  --utilization 0.62 0.66
check 2 "is not a bound" $floorplan $placed flow/config.mk --utilization 0.63 0.61

# A missing DEF is a failure, not a pass
check 2 "cannot read the inputs" "$scratch/missing.def" $placed flow/config.mk

# Settings that include others, in a folder of their own
echo "test_check_targets: planting faults in settings files that include others"
mkdir -p "$scratch/settings"
here='$(dir $(lastword $(MAKEFILE_LIST)))'

# Include a copy of the release settings that routes on M8, as a study would
sed 's/^export MAX_ROUTING_LAYER = .*/export MAX_ROUTING_LAYER = M8/' flow/config.mk > "$scratch/settings/release_m8.mk"
printf 'include %srelease_m8.mk\nexport SDC_FILE = study.sdc\n' "$here" > "$scratch/settings/study_m8.mk"
check 1 "FAIL: signal routing layers M2..M8" $floorplan $placed "$scratch/settings/study_m8.mk"

# Include the release settings by their path from the project root
printf 'include flow/config.mk\nexport SDC_FILE = study.sdc\n' > "$scratch/settings/study.mk"
check 0 "PASS: signal routing layers M2..M7" $floorplan $placed "$scratch/settings/study.mk"

# Raise the top layer in an included file after the release's own lines
{ cat flow/config.mk; printf 'include %sraise.mk\n' "$here"; } > "$scratch/settings/raised.mk"
echo 'MAX_ROUTING_LAYER := M8' > "$scratch/settings/raise.mk"
check 1 "FAIL: signal routing layers M2..M8" $floorplan $placed "$scratch/settings/raised.mk"

# A default after the include leaves the included value
{ printf -- '-include %srelease_m8.mk\n' "$here"; echo 'export MAX_ROUTING_LAYER ?= M7'; } > "$scratch/settings/default.mk"
check 1 "FAIL: signal routing layers M2..M8" $floorplan $placed "$scratch/settings/default.mk"

# A missing include is a failure, not a skip, even where make would skip it
for form in include -include; do
  { cat flow/config.mk; printf -- '%s %sabsent.mk\n' "$form" "$here"; } > "$scratch/settings/with_absent.mk"
  check 2 "cannot read the inputs: .*absent.mk does not exist" $floorplan $placed "$scratch/settings/with_absent.mk"
done

# An append is not read, so it fails
{ cat flow/config.mk; echo 'export MAX_ROUTING_LAYER += M8'; } > "$scratch/settings/append.mk"
check 2 "cannot read the inputs: .*append.mk:[0-9]*: line not read" $floorplan $placed "$scratch/settings/append.mk"

if [ "$failures" -ne 0 ]; then
  echo "test_check_targets: $failures case(s) failed"
  exit 1
fi
echo "test_check_targets: all cases passed"
