Run 24: release 1.0
===================

Release 1.0 is commit 50c6d6d (tag ``v1.0``). Three runs were made on it,
each from a clean clone of the repository with ``build/`` a link to an empty
folder, side by side at 8 threads.

``make release THREADS=8`` rebuilt the layout from synthesis through the ECO
stage, wrote the hand-off views, ran the project's own checks (routed result
against the pending list, floorplan and scan targets on the ECO layout,
withdrawn macro, scan shift through all 16 chains, four-state power-up,
equivalence of the ECO netlist with the RTL, clock report, SLVT share) and
then the sign-off command with ``--release``. It took 56 min 43 s, and the
command ended::

    PASS  drc          3 of 3 items passed, 2460 s
    PASS  mutants      2 of 2 items passed, 2649 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       20 of 20 items passed, 0 s
    figures: bench_desc_per_kcycle=1000 bench_grant_per_kcycle=1000 bench_enq_latency=7 bench_deq_latency=9 bench_cycles=8471 synth_cells=68635 die_area_um2=49622 core_area_um2=36554 cell_area_um2=11888 wire_length_um=7.4099e+05 power_mw=245.69 period_ns=0.87 setup_slack_ns=0.038486 hold_slack_ns=0.005122 timed_endpoints=64156 exceptions=7 excepted_endpoints=1598 max_delays_ns=12.92
    SIGNOFF PASS voqm: 30 passed; not applicable: frozen, antenna, levels, faults

The layout is the one of runs 16 and 22, figure for figure: setup +38.5,
+193.5 and +258.3 ps at SS, TT and FF, hold +24.4, +10.4 and +5.1 ps, shift
setup +678.8 ps, port skew 14.5 ps, IR drop 1.656% on VDD and 1.249% on VSS
(estimate), 245.7 mW at the workload (estimate), 2 gcell edges over capacity
at the last global route, 0 router markers, 1,212 hold buffers (230 on scan
inputs). Coverage is 99.5% of lines and 99.2% of branches, and the mutants
caught 28 of 30 and 17 of 20.

``HOME= .ci/run`` passed every CI step in 30 min 9 s (``ci: all checks
passed``), the hand-off views and the 100-step formal check of the crossing
FIFO among them. ``make model`` passed both protocol models on the same
commit (50 s and 79 s, 3 min 29 s with their builds), in the working tree.

``make handoff-load`` then loaded every hand-off view of this layout once, in
8 min 28 s; the timer on the views gives setup +33.1 ps and hold +25.5 ps at
SS and hold +4.6 ps at FF, within 1 ps of sign-off's hold and 5.4 ps of its
setup, since sign-off extracts its own parasitics.

Still open at the release, and listed in ``doc/status.rst``: the two gcell
edges at the notch's inner corner (listed in ``signoff/pending`` under the project's
own key; the release run passed with the row in place), the five macros whose clock
lead is under 45 ps, the five mutant survivors, the unbounded proof of the
FIFO reset handshake, and the estimates that rest on typical-only SRAM
views.
