#!/usr/bin/env bash
# Four-state power-up check on planted faults

set -u
cd "$(dirname "$0")/.."
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT
failures=0
misses=0

# Take the synthesis command from the tool include unless given
if [ -z "${SYNTHESIZE:-}" ]; then
  SYNTHESIZE=$(make -s --no-print-directory -f tools/tools.mk --eval 'print-%: ; @echo $($*)' print-SYNTHESIZE 2> /dev/null)
fi
if [ -z "$SYNTHESIZE" ]; then
  echo "test_four_state: FAILED: no synthesis command (SYNTHESIZE in tools/tools.mk)"
  exit 1
fi
KIT_PLATFORM=${KIT_PLATFORM:-$PWD/build/kit/asap7}

# Take the synthesis settings from the flow unless given
for setting in SYNTH_SETUP_MARGIN SYNTH_SETUP_UNCERTAINTY; do
  if [ -z "$(printenv $setting)" ]; then
    value=$(make -s --no-print-directory -f flow/flow.mk --eval 'print-%: ; @echo $($*)' print-$setting 2> /dev/null)
    if [ -z "$value" ]; then
      echo "test_four_state: FAILED: no $setting in flow/flow.mk"
      exit 1
    fi
    export $setting="$value"
  fi
done

expect() {
  # expect STATUS TEXT KIND ARGUMENTS..: the check must exit with STATUS and print TEXT, or else
  # the case counts as a failure (KIND fault) or as a listed miss (KIND miss)
  local status=$1 text=$2 kind=$3
  shift 3
  FOUR_STATE_OUT=$scratch/run bash scripts/four_state.sh "$@" > "$scratch/out.txt" 2>&1
  got=$?
  if [ "$got" -eq "$status" ] && grep -q -- "$text" "$scratch/out.txt"; then
    echo "test_four_state: ok: exit $got, '$text'"
  elif [ "$kind" = miss ]; then
    echo "test_four_state: listed miss: expected exit $status and '$text', got exit $got"
    misses=$((misses + 1))
  else
    echo "test_four_state: FAILED: expected exit $status and '$text', got exit $got:"
    tail -n 20 "$scratch/out.txt" | sed 's/^/    /'
    failures=$((failures + 1))
  fi
}

# Copy the RTL and change one line of one file: plant NAME FILE PATTERN REPLACEMENT
plant() {
  rm -rf "$scratch/$1"
  cp -r rtl "$scratch/$1"
  sed -i "s/$3/$4/" "$scratch/$1/$2"
  if cmp -s "rtl/$2" "$scratch/$1/$2"; then
    echo "test_four_state: FAILED: '$3' not found in rtl/$2"
    failures=$((failures + 1))
    return 1
  fi
}

# Synthesize a planted copy as the flow does: synthesize NAME
synthesize() {
  local sources
  sources=$(python3 -c "import json, sys; print(' '.join(sys.argv[1] + '/' + f[4:] for f in json.load(open('design.json'))['files']))" \
    "$scratch/$1")
  echo "test_four_state: synthesizing $1"
  SYNTH_TOP=voqm KIT_PLATFORM=$KIT_PLATFORM SYNTH_SOURCES="$sources" SYNTH_SDC=constraints/voqm_func.sdc \
    SYNTH_NETLIST=$scratch/$1.v SYNTH_REPORTS=$scratch SYNTH_THREADS=${THREADS:-4} $SYNTHESIZE > "$scratch/$1.log" 2>&1
  if [ ! -s "$scratch/$1.v" ]; then
    echo "test_four_state: FAILED: synthesis of $1 wrote no netlist"
    tail -n 10 "$scratch/$1.log" | sed 's/^/    /'
    failures=$((failures + 1))
    return 1
  fi
}

echo "test_four_state: the intact RTL"
expect 0 "rtl: PASS: no unknown control output" fault --no-netlist

# Reset desc_ready to an unknown value
echo "test_four_state: desc_ready reset to X"
plant unknown_ready voqm_intake.sv "desc_ready <= 1'b0;" "desc_ready <= 1'bx;" \
  && expect 1 "FOUR_STATE X desc_ready on edge" fault --rtl "$scratch/unknown_ready" --no-netlist

# Reset fab_req_valid to an unknown value
echo "test_four_state: fab_req_valid reset to X"
plant unknown_request voqm_fabric_link.sv "fab_req_valid <= 1'b0;" "fab_req_valid <= 1'bx;" \
  && expect 1 "FOUR_STATE X fab_req_valid on edge" fault --rtl "$scratch/unknown_request" --no-netlist

# Leave ahb_hresp out of the reset. The RTL run misses it: while the synchronized reset is
# still unknown, the simulator takes the else branch of the reset test and the state machine
# clears ahb_hresp, which the hardware would not do. The netlist run sees it.
echo "test_four_state: ahb_hresp without reset"
if plant unreset_hresp voqm_ahb.sv "^      ahb_hresp <= 1'b0;$" ""; then
  expect 1 "rtl: FOUR_STATE X ahb_hresp on edge" miss --rtl "$scratch/unreset_hresp" --no-netlist
  synthesize unreset_hresp \
    && expect 1 "netlist: FOUR_STATE X ahb_hresp on edge" fault --rtl "$scratch/unreset_hresp" \
         --netlist "$scratch/unreset_hresp.v"
fi

if [ "$failures" -ne 0 ]; then
  echo "test_four_state: $failures case(s) failed, $misses listed miss(es)"
  exit 1
fi
echo "test_four_state: all cases passed, $misses listed miss(es)"
