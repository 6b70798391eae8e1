#!/bin/sh
# ECO netlist difference on the ECO 1 netlists, with a register list too short

set -u
cd "$(dirname "$0")/.."
old=${1:-build/voqm/eco.v}
new=${2:-build/eco1/synth.v}
layout=${3:-build/voqm/eco.def}
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT
failures=0

for path in "$old" "$new" "$layout"; do
  if [ ! -f "$path" ]; then
    echo "test_eco_diff: FAILED: $path is missing, run make eco1-synth first"
    exit 1
  fi
done
lib=build/kit/asap7/lib/NLDM
set -- $lib/asap7sc7p5t_*_LVT_SS_nldm_2*.lib* $lib/asap7sc7p5t_*_SLVT_SS_nldm_2*.lib* \
  $lib/fakeram_256x64.lib $lib/fakeregfile_128x64.lib

expect() {
  # expect STATUS TEXT REGISTERS...: the difference must exit with STATUS and print TEXT
  status=$1
  text=$2
  shift 2
  PYTHONHASHSEED=$hash_seed python3 flow/eco_diff.py --old "$old" --new "$new" --def "$layout" --inserted "scan_out*" --liberty $libraries $extra \
    --registers "$@" --prefix eco1_ --correct --patch "$scratch/patch.txt" --report "$scratch/patch.rpt" \
    > "$scratch/out.txt" 2>&1
  got=$?
  if [ "$got" -eq "$status" ] && grep -q -- "$text" "$scratch/out.txt"; then
    echo "test_eco_diff: ok: exit $got, '$text'"
  else
    echo "test_eco_diff: FAILED: expected exit $status and '$text', got exit $got:"
    sed 's/^/    /' "$scratch/out.txt"
    failures=$((failures + 1))
  fi
}
libraries="$*"
extra=""
hash_seed=1

# Leave GRANT_LOST's register out of the list that may change
echo "test_eco_diff: the counter registers alone"
expect 1 "32 registers changed beyond" 'u_counters.count*'

# Choose the patch on 64 words only, so that wrong corrections slip through the choice
echo "test_eco_diff: a patch chosen on 64 words"
extra="--patterns 64"
expect 1 "gives another next state than the new netlist" 'u_counters.count*' 'u_fabric_link.grant_lost*'
extra=""

# The whole list passes
echo "test_eco_diff: the counter registers and GRANT_LOST"
expect 0 "512 register pins on 512 registers changed function" 'u_counters.count*' 'u_fabric_link.grant_lost*'

# Choose the same patch under another string hash, which reorders every set of names
echo "test_eco_diff: the same patch under another string hash"
cp "$scratch/patch.txt" "$scratch/first.txt"
hash_seed=5
expect 0 "512 register pins on 512 registers changed function" 'u_counters.count*' 'u_fabric_link.grant_lost*'
if cmp -s "$scratch/first.txt" "$scratch/patch.txt"; then
  echo "test_eco_diff: ok: equal patches under string hashes 1 and 5"
else
  echo "test_eco_diff: FAILED: the patch depends on the string hash:"
  diff "$scratch/first.txt" "$scratch/patch.txt" | head -6 | sed 's/^/    /'
  failures=$((failures + 1))
fi

if [ "$failures" -gt 0 ]; then
  echo "test_eco_diff: FAILED: $failures cases"
  exit 1
fi
echo "test_eco_diff: PASS"
