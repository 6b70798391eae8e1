Runs
====

One row for each run that decided something, failed ones too. Timing is the
tm_clk setup WNS and TNS at the slow corner unless a row says otherwise, from
the flow's own report at the last stage reached. Hold is the worst hold slack
over both corners. Overflow counts gcell edges over capacity at the last
global route, and DRC the router markers left. Area is the cell area with
macros after synthesis, or the die area once placed.

.. list-table::
   :header-rows: 1
   :widths: 6 12 14 10 10 8 10 6 14

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - 01
     - b44658e
     - synthesis
     - -203.4
     - -53.8
     -
     -
     -
     - 23,077 (8 banks), 21,280 (4 banks)
   * - 02
     - RTL not committed, flow 2c803a6
     - placement
     - -530.0
     - -862.7
     -
     -
     -
     - 46,626 die
   * - 03a
     - RTL not committed, flow a5ea9cd
     - GDS, sign-off timing
     - -290.5 (sign-off)
     - -229.8
     - passed
     -
     -
     -
   * - 03b
     - b44658e, flow a5ea9cd
     - GDS, sign-off timing
     - +10.5 (sign-off)
     - 0
     - +7.4 (sign-off, FF)
     - 238
     - 0
     - 25,519 cells
   * - 04
     - 177441c
     - placement
     - -13.7
     - -0.093
     -
     -
     -
     -
   * - 05 A
     - RTL not committed, grid a5ea9cd
     - GDS, sign-off layout
     -
     -
     -
     - 140
     - 0
     - IR 17.39% (failed)
   * - 05 C
     - RTL not committed, grid 1b2fc84
     - GDS, sign-off layout and decks
     -
     -
     -
     - 229
     - 0
     - IR 1.479%, DRC and LVS passed
   * - 06
     - 1b2fc84, clean checkout
     - GDS, CI checks
     - +23.5 (placement -50.9)
     - 0
     - +9.3
     - 267
     - 0
     - 49,451 die
   * - 07
     - 27fc2ae, ECO as 0f58133, clean checkout
     - GDS and ECO, CI layout checks
     - +31.8 (placement +6.1)
     - 0
     - +16.8
     - at the last global route, all with free tracks
     - 0
     - 49,622 die
   * - 08
     - 1881f53
     - sign-off function checks
     -
     -
     -
     -
     -
     - mutants 26 of 30 and 14 of 20
   * - 09
     - ca7abfc, clean checkout
     - CI in one piece, through the ECO
     - passed
     -
     - passed
     -
     - 0
     - every CI check passed, 24 min 22 s
   * - 10
     - 6e59d5f
     - GDS and ECO, whole sign-off
     - +39.1 (sign-off)
     - 0
     - +5.9 (sign-off, FF)
     -
     - 0
     - 49,622 die; 28 checks passed, record missing
   * - 11
     - 942ef53, clean checkout
     - CI in one piece, through the ECO
     - +31.8 (flow)
     - 0
     - +16.8 (flow)
     -
     - 0
     - every CI check passed, 25 min 39 s; mutants 27 of 30 and 15 of 20
   * - 12
     - 942ef53, layout of run 10
     - sign-off figures recorded
     - +39.1 (sign-off)
     - 0
     - +5.9 (sign-off, FF)
     -
     - 0
     - 18 figures written to ``signoff.csv``
   * - 13
     - 207e107, layout of run 10
     - whole sign-off
     - +39.1 (sign-off)
     - 0
     - +5.9 (sign-off, FF)
     -
     - 0
     - SIGNOFF PASS, 29 checks passed
   * - 14
     - d52bfa5, clean checkout
     - ``make signoff``: layout, own checks, whole sign-off
     - +39.1 (sign-off)
     - 0
     - +5.9 (sign-off, FF)
     -
     - 0
     - own checks passed; SIGNOFF PASS, 60 min 39 s
   * - 15
     - f85b82f, clean clone, layout of run 14
     - hand-off views from the ECO layout, loaded once each
     - +31.9 (timer on the views)
     - 0
     - +7.3 (timer on the views, FF)
     -
     - 0
     - 15 views, every one loaded; tables equal the committed ones
   * - 16
     - d31b32f
     - GDS and ECO at 8 threads; floorplan for global routing
     - +31.2 (flow)
     - 0
     - +25.7 (flow)
     - 2 (was 278)
     - 0
     - 49,622 die; 1,212 hold buffers
   * - 17
     - fcc24f2, own worktree, 4 threads, old floorplan
     - GDS and ECO; chains ordered by clock leaf
     - +16.6 (flow)
     - 0
     - +17.9 (flow)
     - 44
     - 0
     - scan-input hold buffers 4,111 to 244
   * - 18
     - trial floorplans, 4 threads
     - clock tree; three tap choices
     -
     -
     -
     -
     -
     - macros 12.9 to 69.0 ps late at best; none kept
   * - 19
     - b4fcc22, own worktree
     - synthesis to ECO, constraints by mode
     - +31.8 (timer)
     - 0
     - +6.5 (timer, FF)
     -
     - 0
     - netlist and DEFs identical
   * - 20
     - 4df10a2
     - sign-off function checks
     -
     -
     -
     -
     -
     - mutants 28 of 30 and 17 of 20
   * - 21
     - db435a6, own worktree
     - crossing FIFO formal check
     -
     -
     -
     -
     -
     - see the record
   * - 22
     - 70f55a0
     - whole sign-off, ``--record``
     - +38.5 (sign-off)
     - 0
     - +5.1 (sign-off, FF)
     - 2
     - 0
     - SIGNOFF PASS, 29 checks passed
   * - 23
     - f4ecd65, layout of run 22
     - bench, coverage, mutants, gate simulation, ``--record``
     -
     -
     -
     -
     -
     - see the record
   * - 24
     - 50c6d6d (release 1.0), clean checkouts
     - ``make release``, CI and ``make model``
     - +38.5 (sign-off)
     - 0
     - +5.1 (sign-off, FF)
     - 2
     - 0
     - SIGNOFF PASS under the release bars, 30 checks passed; CI passed in 30 min 9 s
   * - 25
     - 871e015 (ECO 1 on release 1.0's database)
     - ECO 1 layout stage and whole sign-off of its configuration, ``--record``
     - +27.0 (sign-off)
     - 0
     - +4.7 (sign-off, FF)
     - 2 (release 1.0's route)
     - 0
     - SIGNOFF PASS, frozen check clean; 770 cells added, 8 removed, 0 moved, 1,780 nets rerouted; 49,622 die
   * - 26
     - b6c2afc (release 1.1), clean checkouts
     - ``make release``, CI, ``make handoff-load-eco1``
     - +26.9 (sign-off)
     - 0
     - +4.9 (sign-off, FF)
     - 2 (release 1.0's route)
     - 0
     - SIGNOFF PASS under the release bars, 31 checks passed; the ECO stage now gives one patch in every clean run; CI passed in 34 min 11 s; 49,622 die
   * - 27
     - 74a51cf (bench), d3b4065 (counter testbench)
     - bench at three clock pairs, function sign-off of both releases
     -
     -
     -
     -
     -
     - every run passes at 0.87 / 1.25, 0.8 / 1.25 and 1.25 / 0.87 ns; both releases' function figures unchanged; on b7929a1 the gate-level bench passed for both releases (24 of 24 each) and CI passed in 22 min 31 s
   * - 28
     - 74a51cf (800 ps study), clean checkout
     - study: release 1.1's RTL routed at ``tm_clk`` 800 ps; sign-off slack, electrical, clocks, power and drop
     - +16.6 (sign-off, 800 ps)
     - 0
     - +8.4 (sign-off, FF)
     - 1
     - 0
     - PASS in the five checks run, not a sign-off; 80,444 cells, 14.1% SLVT, 267.0 mW, drop 1.80%; 49,622 die
   * - 29
     - 3b508e0 (layout), ffd1c4c (sign-off), working tree of ``main``
     - release 2.0 (1.25 GHz grade) from synthesis at 800 ps to the timing ECO stage, own checks, whole sign-off, ``--record``
     - +6.2 (own, routed); +12.2 (sign-off)
     - 0
     - +5.1 (sign-off, FF)
     - 0 (6, 2, 74 and 1 in the attempts at 8 threads)
     - 0
     - SIGNOFF PASS, 29 checks passed; 80,450 cells with 1,160 spares, 62.9% over the L core, 10.8% SLVT, 266.2 mW, drop 1.80%; 49,622 die
   * - 30
     - 2c959f9 (release 2.0, tag ``v2.0``), bdc18b6 and 2c959f9 (release 1.1), clean checkouts
     - ``make grade-release``, ``make grade-handoff-load``, ``make release`` (release 1.1), CI
     - +12.2 (sign-off)
     - 0
     - +5.1 (sign-off, FF)
     - 0
     - 0
     - SIGNOFF PASS under the release bars, 30 checks passed, layout byte for byte run 29's; release 1.1 SIGNOFF PASS again with its databases unchanged; CI passed in 25 min 40 s on ``v2.0`` (26 min 42 s on ff53908); 49,622 die
   * - 32
     - d5ceff0 to 6402971, working tree of ``main``
     - ECO 2: RTL patch, mapping onto spares, patch timing, metal-only layout stage, sign-off without the bench
     - +12.3 (sign-off)
     - 0
     - +5.1 (sign-off, FF)
     - 0 (ECO's own route)
     - 0
     - 90 spares used, 0 cells added, removed, moved or resized, 232 nets rerouted, M1, V7, M8, V8, M9 unchanged; 49,622 die
   * - 33
     - c7cecbf, ``main``'s build folder, emptied on a new machine
     - ``make grade-release`` (release 2.0 again), whole sign-off of release 2.1 with ``--record``, then ``--release``
     - +12.3 (sign-off)
     - 0
     - +5.1 (sign-off, FF)
     - 0
     - 0
     - release 2.0 SIGNOFF PASS again, 30 passed, layout byte for byte; release 2.1 SIGNOFF PASS under the release bars, 31 passed; ``counter_top`` fails, mutant 109 survives, own equivalence run inconclusive; no clean clone, no CI; 49,622 die
   * - 34
     - 2daf8ae (release 1.1), 28702e6 (release 2.1, tag ``v2.1``), clean clones
     - own equivalence run of the ECO netlist, testbench patch with ``fab_reset`` K, ``counter_top`` and case V, ``make release``, ``make eco2-release``, ``make eco2-handoff-load``, CI
     - +12.3 (sign-off)
     - 0
     - +5.1 (sign-off, FF)
     - 0
     - 0
     - release 2.1 SIGNOFF PASS under the release bars from a clean clone, 31 passed, layout as run 33's; own equivalence proved in 48 s; mutants 27 of 30 and 17 of 20; release 1.1 SIGNOFF PASS again, 31 passed; CI passed on 28702e6 in 42 min 7 s; 49,622 die
   * - 35
     - 867191e to 0db4f17; layout of edb5b78's sources, clean clone of 0db4f17
     - release 2.2: six mends, new layout from synthesis at 800 ps to the timing ECO stage, own checks, whole sign-off with ``--record``, then ``make release`` from a clean clone, CI
     - +5.7 (own, routed); +11.2 (sign-off)
     - 0
     - +7.4 (sign-off, FF)
     - 0 (1 in the first layout of 867191e)
     - 0
     - SIGNOFF PASS under the release bars from a clean clone, 30 passed; mutants 26 of 30 and 16 of 20; CI passed in 23 min 47 s; 80,959 cells with 1,160 spares, 62.61% over the L core, 12.7% SLVT, 266.0 mW, drop 1.80%; 49,622 die
   * - 36
     - 9f06c0e to 04af5e7; layout of 9f06c0e's RTL and flow 2492de7, clean clone of 04af5e7
     - release 2.3: two credit mends, new layout from synthesis to the timing ECO stage in four runs (the first, M6's reserve, M2's reserve, the ECO stage's margin), own checks, sign-off layout checks with ``--record``, then ``make release`` from a clean clone, CI
     - +5.6 (own, routed); +11.3 (sign-off)
     - 0
     - +8.2 (sign-off, FF)
     - 0 (9, then 1, in the first two layouts)
     - 0
     - SIGNOFF PASS under the release bars from a clean clone of 04af5e7, 30 passed, layout byte for byte as on ``main``; mutants 26 of 30 and 17 of 20; coverage 99.7% and 98.7%; CI passed in 46 min 52 s beside the release run; 82,992 cells with 1,160 spares, 62.78% over the L core, 11.9% SLVT, 267.4 mW, drop 1.80%; 49,622 die
   * - 37
     - 9c9c467 to ef1545e; layout of 5c35757's RTL and flow, clean clones of 9dd7bdc and ef1545e
     - release 2.4: the request-link fence, new layout from synthesis to the timing ECO stage in five runs (three versions of the RTL, and M2 reserves of 15%, 10% and 5% tried and left), own checks, sign-off layout checks with ``--record``, then ``make release`` from a clean clone, CI
     - +7.2 (own, routed); +13.4 (sign-off)
     - 0
     - +8.0 (sign-off, FF)
     - 1 (listed; one or two in every layout of the mend)
     - 0
     - SIGNOFF PASS under the release bars from a clean clone of ef1545e, 30 passed, layout byte for byte as on ``main``; mutants 27 of 30 and 17 of 20 (26 and 16 at 9dd7bdc, before case J); coverage 99.7% and 99.1%; CI passed in 50 min 45 s beside the release run; 82,464 cells with 1,160 spares, 62.82% over the L core, 12.9% SLVT, 267.0 mW, drop 1.80%; 49,622 die

``signoff.csv`` holds the main figures that the sign-off command compares in
its record check. The command itself writes it (``signoff run
signoff/voqm.toml --record``): run 22 wrote it for the new layout, and run 23
renewed the testbench's figures. Run 25 added release 1.1's rows under the
name ``voqm-eco1`` (``signoff/voqm_eco1.toml``), and run 29 the grade's rows
under ``voqm_1g25`` (``signoff/voqm_1g25.toml``), which runs 35 and 36 renewed
for their layouts.

Records: ``01-first-synthesis.rst``, ``02-first-placement.rst``,
``03-first-gds.rst``, ``04-placement-timing.rst``, ``05-power-grid.rst``,
``06-ci-clean-checkout.rst``, ``07-synthesis-margin-and-eco.rst``,
``08-function-checks.rst``, ``09-ci.rst``, ``10-whole-signoff.rst``,
``11-ci.rst``, ``12-signoff-pass.rst`` (runs 12 and 13), ``14-make-signoff.rst``,
``15-handoff.rst``, ``16-global-route.rst`` (with the congestion maps
``16-congestion-before.png`` and ``16-congestion-after.png``),
``17-scan-order.rst``, ``18-macro-clock-taps.rst``,
``19-constraints-by-mode.rst``, ``20-mutant-survivors.rst``,
``21-crossing-fifo-formal.rst``, ``22-whole-signoff.rst`` (runs 22 and 23),
``24-release.rst``, ``25-eco1.rst``, ``26-release.rst``,
``27-bench-clocks.rst``, ``28-speed-study.rst`` (with its layout picture
``28-speed-study.png``), ``29-speed-grade.rst`` (with the grade's layout
picture ``layout-1g25.png``), ``30-release-2.0.rst``, ``32-eco2.rst`` (with ``layout-2.1.png``),
``33-eco2-release.rst``, ``34-eco2-closure.rst``, ``35-release-2.2.rst`` (with the layout picture ``layout-2.2.png``), ``36-release-2.3.rst`` (with ``layout-2.3.png``), ``37-release-2.4.rst`` (with ``layout-2.4.png``). Run 31, the testbench of release 2.1, has no record of its own; its results are in run 33.
The layout picture ``layout.png`` is drawn from the ECO 1 layout of run 26 by
``flow/picture.tcl`` (``make layout-picture-eco1``), with the macros, cells,
notch and pins and without wires.
