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

# Two buffers in a chain before a macro input, one before a scan input behind a repair
# buffer, one before a D pin and one behind an input port
# The scan net carries routed points, which must not be read as pins.
echo "test_hold_buffers: writing DEFs in $scratch"
cat > "$scratch/padded.def" <<'EOF'
VERSION 5.8 ;
DESIGN top ;
COMPONENTS 10 ;
    - hold1 BUFx2_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - hold2 BUFx2_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - hold3 BUFx2_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - hold4 BUFx2_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - hold5 BUFx4_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - u_ram fakeram_256x64 + FIXED ( 0 0 ) N ;
    - u_flop SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - u_holder BUFx2_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - u_repeater BUFx2_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - input1 BUFx3_ASAP7_75t_L + PLACED ( 0 0 ) N ;
END COMPONENTS
PINS 2 ;
    - data_in + NET data_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + FIXED ( 1000 100 ) N ;
    - data_out + NET g + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 9 ;
    - a ( hold1 Y ) ( hold2 A ) ;
    - b ( hold2 Y ) ( u_ram addr_in[0] ) ;
    - c ( hold3 Y ) ( u_repeater A ) + USE SIGNAL
      + ROUTED M2 ( 1296 2160 ) ( * 4320 )
      NEW M3 ( 1296 4320 ) ( 5000 * ) ;
    - c2 ( u_repeater Y ) ( u_flop SI ) ;
    - d ( hold4 Y )
      ( u_flop D ) ;
    - e ( u_holder Y ) ( hold1 A ) ;
    - data_in ( PIN data_in ) ( input1 A ) ;
    - f ( input1 Y ) ( hold5 A ) ;
    - g ( hold5 Y ) ( u_flop SE ) ( PIN data_out ) ;
END NETS
END DESIGN
EOF
expect 0 "5 hold buffers of 10 instances (scan input 1, port input 1, macro input 2, other 1)" "$scratch/padded.def"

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
expect 0 "0 hold buffers of 2 instances (scan input 0, port input 0, macro input 0, other 0)" "$scratch/clean.def"

# A DEF without nets, and a missing DEF, are failures, not a count of zero
awk '/^NETS/ {skip = 1} !skip {print} /^END NETS/ {skip = 0}' "$scratch/padded.def" > "$scratch/nonets.def"
expect 2 "FAIL: .*no END NETS" "$scratch/nonets.def"
expect 2 "FAIL" "$scratch/missing.def"

# A DEF cut short in its nets, or one whose count of components is off, is not counted
sed "/^END NETS/,\$d" "$scratch/padded.def" > "$scratch/cut.def"
expect 2 "FAIL: .*no END NETS" "$scratch/cut.def"
sed 's/^COMPONENTS 10 ;/COMPONENTS 11 ;/' "$scratch/padded.def" > "$scratch/miscounted.def"
expect 2 "FAIL: .*COMPONENTS declares 11 entries and holds 10" "$scratch/miscounted.def"

if [ "$failures" -ne 0 ]; then
  echo "test_hold_buffers: $failures case(s) failed"
  exit 1
fi
echo "test_hold_buffers: all cases passed"
