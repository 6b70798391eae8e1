#!/usr/bin/env bash
# Crossing FIFO formal check

set -uo pipefail
root=$(cd "$(dirname "$0")/../../.." && pwd)
here="$root/tests/unit/formal"

task=bmc
fifo="$root/rtl/voqm_async_fifo.sv"
out="$root/build/formal"
limit=900

while [ $# -gt 0 ]; do
  case "$1" in
    --task) task=$2; shift 2 ;;
    --fifo) fifo=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    --limit) limit=$2; shift 2 ;;
    *) echo "formal: FAIL: unknown option $1"; exit 2 ;;
  esac
done

# Fail when a tool or an input is missing
for tool in sby yosys yosys-abc timeout; do
  if ! command -v "$tool" >/dev/null; then
    echo "formal: FAIL: $tool not found"
    exit 1
  fi
done
if [ ! -f "$fifo" ]; then
  echo "formal: FAIL: $fifo does not exist"
  exit 1
fi
if [ -z "$out" ]; then
  echo "formal: FAIL: empty output folder"
  exit 2
fi
case "$task" in
  bmc|reach) ;;
  *) echo "formal: FAIL: unknown task $task"; exit 2 ;;
esac

# Lay out the sources in the task's own folder, with the FIFO under test
work="$out/$task"
rm -rf "$work"
mkdir -p "$work/src"
cp "$here/fifo_reset.sby" "$here/fifo_reset.sv" "$here/sync_model.sv" "$root/rtl/voqm_clock_gate.sv" "$work/src/"
cp "$fifo" "$work/src/voqm_async_fifo.sv"

echo "formal: running task $task on $fifo, limit $limit s"
start=$(date +%s)
(cd "$work/src" && timeout "$limit" sby -f fifo_reset.sby -d "$work/run" "$task") > "$work/sby.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
done_line=$(grep -o 'DONE ([A-Z]*, rc=[0-9]*)' "$work/sby.log" | tail -1)
failed=$(grep -o 'failed assertion.*step [0-9]*' "$work/sby.log" | tail -1 | sed 's/.* at //')
echo "formal: sby ended with exit $status after $seconds s: ${done_line:-no verdict}"

# Time-outs and errors fail whatever the task
if [ "$status" -eq 124 ]; then
  echo "formal: FAIL: task $task ran past the time limit of $limit s ($work/sby.log)"
  exit 1
fi
case "$task:$done_line" in
  "bmc:DONE (PASS, rc=0)")
    depth=$(sed -n 's/^bmc: *depth *//p' "$here/fifo_reset.sby")
    echo "formal: PASS: no assertion fails within $depth steps"
    exit 0
    ;;
  "bmc:DONE (FAIL, rc=2)")
    echo "formal: FAIL: assertion at $failed ($work/run)"
    exit 1
    ;;
  "reach:DONE (FAIL, rc=2)")
    if grep -q 'failed assertion .*reach_second_mark' "$work/sby.log"; then
      echo "formal: PASS: the second marked entry is read at $failed"
      exit 0
    fi
    echo "formal: FAIL: assertion at $failed ($work/run)"
    exit 1
    ;;
  "reach:DONE (PASS, rc=0)")
    echo "formal: FAIL: no marked entry is read within the bound, so the bounded check is vacuous"
    exit 1
    ;;
esac
echo "formal: FAIL: task $task gave no verdict ($work/sby.log)"
exit 1
