#!/bin/bash
# Unit testbenches of the state bank and of the binder with the map write buffer
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/unit/core}
seeds=${SEEDS:-"1 2 3 4"}
mkdir -p "$build"
failed=0

# Build one bench with the simulator in two-state mode, assertions on
build_bench() {
  local top=$1
  shift
  echo "core unit: building $top"
  if ! verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style --top-module "$top" \
       -Mdir "$build/$top" -o sim "$@" > "$build/$top.build.log" 2>&1; then
    echo "core unit: $top did not build, see $build/$top.build.log"
    return 1
  fi
}

# Run a bench once per seed; a run passes only on its own BENCH PASS line
run_bench() {
  local top=$1
  local extra=${2:-}
  local tag=${extra//[^a-z0-9]/}
  for seed in $seeds; do
    local log="$build/$top.seed$seed$tag.log"
    timeout 120 "$build/$top/sim" +seed="$seed" $extra > "$log" 2>&1
    if tail -n 5 "$log" | grep -q "^BENCH PASS"; then
      echo "core unit: $top seed $seed${extra:+ $extra} passed"
    else
      echo "core unit: $top seed $seed${extra:+ $extra} FAILED, see $log"
      failed=1
    fi
  done
}

rtl=$root/rtl
if build_bench state_bank_tb "$root/tests/unit/core/state_bank_tb.sv" "$rtl/voqm_state_bank.sv" \
     "$rtl/voqm_secded_encode.sv" "$rtl/voqm_secded_decode.sv" "$rtl/voqm_sram_1r1w_128x64.sv" \
     "$rtl/models/fakeregfile_128x64.v"; then
  run_bench state_bank_tb
  run_bench state_bank_tb +unit=8
  run_bench state_bank_tb +unit=10
else
  failed=1
fi

if build_bench binder_tb "$root/tests/unit/core/binder_tb.sv" "$rtl/voqm_binder.sv" "$rtl/voqm_map_lookup.sv" \
     "$rtl/voqm_map_buffer.sv" "$rtl/voqm_sram_sp_256x64.sv" "$rtl/models/fakeram_256x64.v"; then
  run_bench binder_tb
else
  failed=1
fi

if [ "$failed" -ne 0 ]; then
  echo "core unit: FAIL"
  exit 1
fi
echo "core unit: PASS"
