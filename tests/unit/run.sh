#!/usr/bin/env bash
# Unit benches of the wrappers, crossings and fab_clk units

set -uo pipefail
cd "$(dirname "$0")/../.."

out=build/unit
mkdir -p "$out"

# Take the four-state simulator command from the tool include unless given
if [ -z "${SIMULATE:-}" ]; then
  SIMULATE=$(make -s --no-print-directory -f tools/tools.mk \
    -f <(printf 'print-simulate:\n\t@echo $(SIMULATE)\n') print-simulate 2>/dev/null || true)
fi
if [ -z "${SIMULATE:-}" ]; then
  echo "unit: no four-state simulator command (SIMULATE)" >&2
  exit 1
fi
if ! command -v verilator >/dev/null; then
  echo "unit: verilator not found" >&2
  exit 1
fi

# Pin every build and run to UNIT_CPUS (a CPU list such as 12,13) when set
pin=()
if [ -n "${UNIT_CPUS:-}" ]; then
  pin=(taskset -c "$UNIT_CPUS")
fi

common="tests/unit/icg_cell.sv rtl/voqm_reset_sync.sv rtl/voqm_clock_gate.sv"
real_sync="rtl/voqm_sync.sv"
skew_sync="tests/unit/sync_skew.sv"
fifo="rtl/voqm_async_fifo.sv"

# Bench table: name, top file, units, synchronizer model, runs (plusargs
# separated by semicolons)
benches=(
  "wrappers|tests/unit/tb_wrappers.sv|rtl/voqm_sram_sp_256x64.sv rtl/voqm_sram_1r1w_128x64.sv rtl/models/fakeram_256x64.v rtl/models/fakeregfile_128x64.v|$real_sync|+seed=1"
  "async_fifo|tests/unit/tb_async_fifo.sv|$fifo|$real_sync|+seed=1 +episodes=100;+seed=2 +episodes=100"
  "async_fifo_skew|tests/unit/tb_async_fifo.sv|$fifo|$skew_sync|+seed=3 +episodes=200;+seed=4 +episodes=200;+seed=5 +episodes=200 +sync_window_ns=1.5;+seed=6 +episodes=200 +sync_window_ns=1.5"
  "fabric_link|tests/unit/tb_fabric_link.sv|$fifo rtl/voqm_fabric_link.sv|$real_sync|+seed=1 +episodes=60;+seed=2 +episodes=60"
  "fabric_link_skew|tests/unit/tb_fabric_link.sv|$fifo rtl/voqm_fabric_link.sv|$skew_sync|+seed=3 +episodes=100;+seed=4 +episodes=100;+seed=5 +episodes=100 +sync_window_ns=1.5"
  "ahb_regs|tests/unit/tb_ahb_regs.sv|rtl/voqm_ahb.sv rtl/voqm_regs.sv rtl/voqm_counters.sv|$real_sync|+seed=1"
)

passed=0
failed=0
results=()

# Judge a log: the bench prints UNIT PASS last and no failure
judge() {
  local status=$1
  local log=$2
  if [ "$status" -eq 0 ] && grep -q '^UNIT PASS' "$log" && ! grep -q -E '^(FAIL|UNIT FAIL)' "$log"; then
    return 0
  fi
  return 1
}

record() {
  local verdict=$1
  local what=$2
  results+=("$verdict  $what")
  if [ "$verdict" = PASS ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
  echo "unit: $verdict $what"
}

for entry in "${benches[@]}"; do
  IFS='|' read -r name top units sync runs <<< "$entry"
  list="$out/$name.f"
  printf '%s\n' $top $common $sync $units > "$list"

  echo "unit: building $name in Verilator"
  if ! "${pin[@]}" verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
       -Mdir "$out/$name.verilator" -f "$list" > "$out/$name.build.log" 2>&1; then
    record FAIL "$name: Verilator build (see $out/$name.build.log)"
    continue
  fi
  binary=$(ls "$out/$name.verilator"/V* 2>/dev/null | grep -v -E '\.(h|cpp|mk|o|a|d|dat)$' | head -1)

  IFS=';' read -r -a run_list <<< "$runs"
  index=0
  for plusargs in "${run_list[@]}"; do
    index=$((index + 1))
    log="$out/$name.$index.verilator.log"
    echo "unit: running $name $plusargs in Verilator"
    # shellcheck disable=SC2086
    "${pin[@]}" "$binary" $plusargs > "$log" 2>&1
    if judge $? "$log"; then
      record PASS "$name $plusargs (Verilator)"
    else
      record FAIL "$name $plusargs (Verilator, $log)"
    fi

    log="$out/$name.$index.four_state.log"
    echo "unit: running $name $plusargs in the four-state simulator"
    # shellcheck disable=SC2086
    "${pin[@]}" $SIMULATE -f "$list" $plusargs > "$log" 2>&1
    if judge $? "$log"; then
      record PASS "$name $plusargs (four-state)"
    else
      record FAIL "$name $plusargs (four-state, $log)"
    fi
  done
done

# Bounded formal check of the FIFO reset handshake and its reach witness
for task in bmc reach; do
  echo "unit: running the formal task $task on the FIFO reset handshake"
  "${pin[@]}" bash tests/unit/formal/run.sh --task "$task" --out "$out/formal" > "$out/formal_$task.log" 2>&1
  status=$?
  if [ "$status" -eq 0 ]; then
    record PASS "fifo_reset formal task $task: $(tail -1 "$out/formal_$task.log")"
  else
    record FAIL "fifo_reset formal task $task ($out/formal_$task.log): $(tail -1 "$out/formal_$task.log")"
  fi
done

echo
echo "unit: summary"
printf '  %s\n' "${results[@]}"
echo "unit: $passed passed, $failed failed"
if [ "$failed" -ne 0 ] || [ "$passed" -eq 0 ]; then
  exit 1
fi
