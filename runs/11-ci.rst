Run 11: CI from a clean checkout after the freeze
=================================================

A fresh clone of commit 942ef53 (outline held, the new testbench checks), with
an empty ``build/`` and its own home folder, run through ``.ci/run`` in one
piece, 25 min 39 s of wall time::

    PASS  design       14 of 14 items passed, 11 s
    PASS  bench        16 of 16 items passed, 92 s
    PASS  coverage     3 of 3 items passed, 102 s
    PASS  mutants      2 of 2 items passed, 533 s
    check_flow: tm_clk worst slack 31.8 ps (met)
    check_flow: hold worst slack 16.8 ps (met)
    check_flow: 0 router markers
    check_targets: PASS: every floorplan and scan target met
    scan_shift: PASS: 16 chains shift the pattern through all 15062 flops
    equiv: PASS: .../build/voqm/eco.v is equivalent to the RTL with scan_en held at 0
    PASS  sdc          21 of 21 items passed, 246 s
    ci: all checks passed

The layout is the same as run 10's: the routed timing, the router markers and
the floorplan figures are unchanged.

.. list-table::
   :header-rows: 1

   * - Mutants caught
     - Run 10 (bench of 6e59d5f)
     - Run 11 (bench of 942ef53)
     - Bar
   * - all modules
     - 26 of 30
     - 27 of 30
     - 26
   * - control logic
     - 14 of 20
     - 15 of 20
     - 14

The new checks catch mutant 22 (a state write enabled in every cycle, seen as
a double error that no longer stops updates) in the ``ecc`` run and mutant 106
(the grant copy's write buffer taking the macro from a lookup) in case W of the
``review`` run. The survivors left are listed in ``tb/README.rst``. The
equivalence check's own fault test ran outside CI, as before.
