Run 14: make signoff from a clean checkout
==========================================

A fresh clone of commit d52bfa5, with an empty ``build/`` and its own home
folder, through ``make signoff THREADS=8``: the layout from synthesis to the
ECO stage, the project's own checks, then the whole sign-off command. 60 min
39 s of wall time::

    check_withdrawn: PASS: 198 files (3 netlists) free of fakeram_256x128
    check_flow: tm_clk worst slack 31.8 ps (met)
    check_flow: hold worst slack 16.8 ps (met)
    check_flow: 0 router markers
    check_targets: PASS: every floorplan and scan target met
    scan_shift: PASS: 16 chains shift the pattern through all 15062 flops
    four_state: PASS
    equiv: PASS: .../build/voqm/eco.v is equivalent to the RTL with scan_en held at 0
    report_clock: tm_clk     302 port registers, insertion 204.1 to 238.2 ps, mean 214.7 ps, skew 34.1 ps
    report_clock: macro clock lead over the feeding registers 38.8 to 90.9 ps at 33 pins of 25 macros
    vt_share: 6496 SLVT of 80516 cells, 8.1% (limit 28%)
    PASS  slack        36 of 36 items passed, 661 s
    PASS  gatesim      24 of 24 items passed, 2185 s
    PASS  drc          3 of 3 items passed, 2774 s
    PASS  mutants      2 of 2 items passed, 2963 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS voqm: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The layout and every figure equal those of runs 10 to 13. The lock check
had nothing to compare in a clone outside the project's usual place; in
run 13, in the project's own checkout, it passed.
