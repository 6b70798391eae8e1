#!/bin/sh
# Routed-flow check on planted reports

set -u
cd "$(dirname "$0")/.."
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT
failures=0

expect() {
  # expect STATUS TEXT: the check must exit with STATUS and print TEXT
  python3 scripts/check_flow.py ${LEVEL:-} "$scratch/timing.rpt" "$scratch/route.log" "$scratch/global_route.txt" "$scratch/pending" \
    > "$scratch/out.txt" 2>&1
  got=$?
  if [ "$got" -eq "$1" ] && grep -q -- "$2" "$scratch/out.txt"; then
    echo "test_check_flow: ok: exit $got, '$2'"
  else
    echo "test_check_flow: FAILED: expected exit $1 and '$2', got exit $got:"
    sed 's/^/    /' "$scratch/out.txt"
    failures=$((failures + 1))
  fi
}

# Write a clean report, route log and pending list
cat > "$scratch/timing.rpt" <<'REPORT'
timing: tm_clk   WNS      3.2 ps  TNS        0.0 ps  0 failing endpoints
timing: fab_clk  WNS    233.5 ps  TNS        0.0 ps  0 failing endpoints
timing: outputs  WNS    181.8 ps  TNS        0.0 ps  0 failing endpoints
timing: hold     WNS      7.4 ps  0 failing endpoints
REPORT
echo "route: 0 router markers left after finish_route" > "$scratch/route.log"
cat > "$scratch/global_route.txt" <<'REPORT'
global route: first pass 3 gcell edges over capacity, 3 tracks of overflow, worst 1
global route: after repair 0 gcell edges over capacity, 0 tracks of overflow, worst 0
REPORT
: > "$scratch/pending"
echo "test_check_flow: clean inputs"
expect 0 "check_flow: PASS"

# Plant a negative setup slack
sed -i 's/WNS      3.2/WNS     -3.2/' "$scratch/timing.rpt"
echo "test_check_flow: unlisted negative slack"
expect 1 "negative tm_clk slack that the pending list does not name"

# List it as pending
echo "voqm:slack:setup/func/SS  3 ps short" > "$scratch/pending"
echo "test_check_flow: listed negative slack"
expect 0 "check_flow: PASS"

# Plant router markers
echo "route: 4 router markers left after finish_route" > "$scratch/route.log"
echo "test_check_flow: unlisted router markers"
expect 1 "router markers that the pending list does not name"

# Drop the hold line
echo "route: 0 router markers left after finish_route" > "$scratch/route.log"
sed -i '/hold/d' "$scratch/timing.rpt"
echo "test_check_flow: missing hold line"
expect 1 "no 'hold' line"

# Plant overflow at the last global route, with clean timing
cat > "$scratch/timing.rpt" <<'REPORT'
timing: tm_clk   WNS      3.2 ps  TNS        0.0 ps  0 failing endpoints
timing: fab_clk  WNS    233.5 ps  TNS        0.0 ps  0 failing endpoints
timing: outputs  WNS    181.8 ps  TNS        0.0 ps  0 failing endpoints
timing: hold     WNS      7.4 ps  0 failing endpoints
REPORT
sed -i 's/after repair 0 gcell/after repair 6 gcell/' "$scratch/global_route.txt"
echo "test_check_flow: unlisted global route overflow"
expect 1 "global route overflow that the pending list does not name"

# List it as pending
echo "overflow  6 gcell edges over capacity" > "$scratch/pending"
echo "test_check_flow: listed global route overflow"
expect 0 "check_flow: PASS"

# Drop the overflow count
: > "$scratch/global_route.txt"
echo "test_check_flow: missing overflow count"
expect 1 "no overflow count"

# A route that wrote no congestion report, with the first pass's table beside it
cat > "$scratch/global_route.txt" <<'REPORT'
global route: first pass 0 gcell edges over capacity, 0 tracks of overflow, worst 0 (no congestion report written)
global route: after repair 0 gcell edges over capacity, 0 tracks of overflow, worst 0 (no congestion report written)
Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
M2              636928        135896           21.34%             0 /  0 /  0
Total          4633007       1290101           27.85%             0 /  0 /  0
REPORT
: > "$scratch/pending"
echo "test_check_flow: no congestion report, table without overflow"
expect 0 "the congestion table shows no overflow"

# The same with overflow in the table
sed -i 's|27.85%             0 /  0 /  0|27.85%             1 /  0 /  2|' "$scratch/global_route.txt"
echo "test_check_flow: no congestion report, table with overflow"
expect 1 "but the congestion table shows 2 of overflow"

# The same without the table
grep '^global route:' "$scratch/global_route.txt" > "$scratch/counts.txt"
mv "$scratch/counts.txt" "$scratch/global_route.txt"
echo "test_check_flow: no congestion report and no table"
expect 1 "no congestion report and no congestion table"

# Negative slack of another level, listed under that level's name only
printf 'global route: first pass 0 gcell edges over capacity, 0 tracks of overflow, worst 0\nglobal route: after repair 0 gcell edges over capacity, 0 tracks of overflow, worst 0\n' \
  > "$scratch/global_route.txt"
sed -i 's/WNS      3.2 ps/WNS     -3.2 ps/' "$scratch/timing.rpt"
echo "voqm:slack  3 ps short" > "$scratch/pending"
echo "test_check_flow: negative slack of the grade, listed only for voqm"
LEVEL="--name voqm_1g25"
expect 1 "negative tm_clk slack that the pending list does not name"
echo "voqm_1g25:slack  3 ps short" > "$scratch/pending"
echo "test_check_flow: negative slack of the grade, listed for it"
expect 0 "check_flow: PASS"
LEVEL=""

# An ECO stage's own global route of its touched nets, with a congestion report
sed -i 's/WNS     -3.2 ps/WNS      3.2 ps/' "$scratch/timing.rpt"
: > "$scratch/pending"
echo "global route: ECO route of the touched nets 2 gcell edges over capacity, 2 tracks of overflow, worst 1" \
  > "$scratch/global_route.txt"
echo "test_check_flow: overflow of an ECO route, unlisted"
LEVEL="--name voqm_1g25-eco2"
expect 1 "global route overflow that the pending list does not name"
echo "global route: ECO route of the touched nets 0 gcell edges over capacity, 0 tracks of overflow, worst 0" \
  > "$scratch/global_route.txt"
echo "test_check_flow: ECO route without overflow"
expect 0 "0 gcell edges over capacity at the last global route"
LEVEL=""

if [ "$failures" -ne 0 ]; then
  echo "test_check_flow: $failures failed"
  exit 1
fi
echo "test_check_flow: all passed"
