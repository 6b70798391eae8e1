#!/usr/bin/env python3
# SLVT share of a netlist or DEF

import re
import sys

LIMIT = 0.28

if len(sys.argv) != 2:
    sys.exit("usage: vt_share.py NETLIST_OR_DEF")
try:
    with open(sys.argv[1]) as handle:
        text = handle.read()
except OSError as error:
    print(f"vt_share: FAIL: {error}")
    sys.exit(2)

# Count logic cells only: fill, tap and decap cells carry no logic
masters = re.findall(r"\b(\w+)_ASAP7_75t_(L|SL|R)\b", text)
physical = ("FILLER", "TAPCELL", "DECAP")
cells = [flavour for name, flavour in masters if not name.startswith(physical)]
if not cells:
    print(f"vt_share: FAIL: no ASAP7 cells found in {sys.argv[1]}")
    sys.exit(2)
share = cells.count("SL") / len(cells)
print(f"vt_share: {cells.count('SL')} SLVT of {len(cells)} cells, {100 * share:.1f}% (limit {100 * LIMIT:.0f}%)")
sys.exit(0 if share <= LIMIT else 1)
