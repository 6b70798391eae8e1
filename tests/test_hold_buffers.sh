#!/bin/sh
# Hold buffer count on planted DEFs

set -u
cd "$(dirname "$0")/.."
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT
failures=0

expect() {
  # expect STATUS TEXT DEF: the count must exit with STATUS and print TEXT
  python3 scripts/count_hold_buffers.py "$3" > "$scratch/out.txt" 2>&1
  got=$?
  if [ "$got" -eq "$1" ] && grep -q -- "$2" "$scratch/out.txt"; then
    echo "test_hold_buffers: ok: exit $got, '$2'"
  else
    echo "test_hold_buffers: FAILED: expected exit $1 and '$2', got exit $got:"
    sed 's/^/    /' "$scratch/out.txt"
    failures=$((failures + 1))
  fi
}

# Two buffers in a chain before a macro input, one before a scan input, one before a D pin
echo "test_hold_buffers: writing DEFs in $scratch"
cat > "$scratch/padded.def" <<'EOF'
VERSION 5.8 ;
DESIGN top ;
COMPONENTS 7 ;
    - hold1 BUFx2_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - hold2 BUFx2_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - hold3 BUFx2_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - hold4 BUFx2_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - u_ram fakeram_256x64 + FIXED ( 0 0 ) N ;
    - u_flop SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - u_holder BUFx2_ASAP7_75t_L + PLACED ( 0 0 ) N ;
END COMPONENTS
NETS 5 ;
    - a ( hold1 Y ) ( hold2 A ) ;
    - b ( hold2 Y ) ( u_ram addr_in[0] ) ;
    - c ( hold3 Y ) ( u_flop SI ) ;
    - d ( hold4 Y )
      ( u_flop D ) ;
    - e ( u_holder Y ) ( hold1 A ) ;
END NETS
END DESIGN
EOF
expect 0 "4 hold buffers of 7 instances (macro input 2, register D 1, scan SI 1)" "$scratch/padded.def"

# A layout without hold buffers counts none
cat > "$scratch/clean.def" <<'EOF'
VERSION 5.8 ;
DESIGN top ;
COMPONENTS 2 ;
    - u_flop SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - u_holder BUFx2_ASAP7_75t_L + PLACED ( 0 0 ) N ;
END COMPONENTS
NETS 1 ;
    - e ( u_holder Y ) ( u_flop D ) ;
END NETS
END DESIGN
EOF
expect 0 "0 hold buffers of 2 instances (none)" "$scratch/clean.def"

# A DEF without nets, and a missing DEF, are failures, not a count of zero
awk '/^NETS/ {skip = 1} !skip {print} /^END NETS/ {skip = 0}' "$scratch/padded.def" > "$scratch/nonets.def"
expect 2 "FAIL: .* has no components or no nets" "$scratch/nonets.def"
expect 2 "FAIL" "$scratch/missing.def"

if [ "$failures" -ne 0 ]; then
  echo "test_hold_buffers: $failures case(s) failed"
  exit 1
fi
echo "test_hold_buffers: all cases passed"
