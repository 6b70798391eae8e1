Run 26: release 1.1
===================

Release 1.1 is commit b6c2afc (tag ``v1.1``). Every run below was made from a
clean clone of the repository with ``build/`` a link to an empty folder, at 8
threads, with CI's run beside it. Five commits were run this way before the
release stood. The section after the figures says why.

Release run
-----------

``make release THREADS=8`` rebuilt release 1.0's layout from synthesis
through its timing ECO stage, applied the RTL and testbench patches, ran the
patched synthesis and the ECO 1 stage on that database, wrote the hand-off
views from the ECO layout, ran the project's own checks on it and then the
sign-off command on ``signoff/voqm_eco1.toml`` with ``--release``. On
ff2b0f4 it took 39 min 8 s, and the command ended as below. The runs on
ee3f16c (38 min 18 s) and b6c2afc (39 min 16 s) wrote the same ECO layout
byte for byte (DEF, netlist, SPEF) and gave the same verdict and figures::

    PASS  frozen       7 of 7 items passed, 411 s
            note: placement: frozen.except allows 8 changes
    PASS  equiv        6 of 6 items passed, 512 s
    PASS  bench        16 of 16 items passed, 907 s
    PASS  ir           2 of 2 items passed, 1601 s
    PASS  rtl          7 of 7 items passed, 1606 s
    PASS  drc          3 of 3 items passed, 1686 s
    PASS  mutants      2 of 2 items passed, 1834 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        9 of 9 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       20 of 20 items passed, 0 s
    figures: ... synth_cells=69449 die_area_um2=49622 ... wire_length_um=7.4832e+05 power_mw=245.71 period_ns=0.87 setup_slack_ns=0.026896 hold_slack_ns=0.004905 ...
    SIGNOFF PASS voqm-eco1: 31 passed; not applicable: antenna, levels, faults

The rebuilt release 1.0 database (``build/voqm/eco.def`` and its netlist) is
byte for byte the one of the earlier release runs, and so is the patched
synthesis. The frozen check found 0 changes of ports, pins, pin
order, outline, clock tree and placement beyond the 8 listed removals, with
cells_added 770, cells_removed 8, cells_resized 0, cells_moved 0 and
nets_rerouted 1,780, the figures of run 25. The ``record`` check compared all
18 recorded figures with ``runs/signoff.csv`` (run 25's) and found each within
its bound.

.. list-table:: Sign-off slack, release 1.0 (run 24) and release 1.1 (this run)
   :header-rows: 1

   * - Check
     - SS
     - TT
     - FF
   * - Setup, func
     - +38.5 / +26.9 ps
     - +193.5 / +192.2 ps
     - +258.3 / +257.9 ps
   * - Setup, shift
     - +678.8 / +678.7 ps
     - +716.4 / +716.4 ps
     - +737.0 / +737.0 ps
   * - Hold, func and shift
     - +24.4 / +24.6 ps
     - +10.4 / +9.5 ps
     - +5.1 / +4.9 ps

The worst setup path at SS is still ``events_q[44]`` into
``u_counters.count[11][31]``, and hold at every corner is still set by
``scan_in[0]`` into ``g_bank[3].u_bank.a_limit[16]``. Port skew is 15.3 ps on
``tm_clk`` and 2.9 ps on ``fab_clk`` at SS, IR drop 1.656% on VDD and 1.249%
on VSS, and power 245.7 mW at the workload (the last three are estimates,
since the macros have a typical view only). Equivalence proved all 15,062
registers against the patched synthesis, and 14,604 against the patched RTL
with the other 458 compare points on random runs (0 differences). Coverage is
99.5% of lines and 98.8% of branches, and the mutants caught 28 of 30 and 17
of 20, with release 1.0's five survivors.

The project's own checks passed on the ECO layout before the command ran:
routed result against the pending list (setup +15.2 ps and hold +25.2 ps by
the flow's timer, 0 router markers, the 2 listed gcell edges from release
1.0's last global route), every floorplan and scan target, scan shift through
all 16 chains and 15,062 flops, four-state power-up of the patched RTL, of the
patched synthesis and of the ECO layout's netlist (20,076 sampled edges each,
no unknown control output), equivalence of the ECO netlist with the patched
RTL (43 s), the macro clock report (lead 23.2 to 66.3 ps at SS, the same five
macros under 45 ps) with 1,212 hold buffers by kind (230 on scan inputs, 65
on ports, 31 on macro inputs, 886 others), and the SLVT share (6,924 of the
ECO netlist's 76,352 cells, 9.1%). The stage itself reported 770 cells added,
8 removed, 1,752 nets routed, setup +15.5 ps and hold +7.2 ps after the patch,
and no repair.

What failed on the way
----------------------

The first release run, on commit 717178f, gave SIGNOFF PASS under
``--release`` in 43 min (31 passed), with the layout of run 25 cell for cell
and every figure equal. Its own four-state check had simulated the patched
synthesis but not the ECO layout's netlist, which is what the layout hands
off. The script passed on that netlist (20,076 sampled edges, no unknown
control output, 7 s), so commit dbbabf5 added it to ``make checks-eco1``.

The second, on commit e3269be, also passed (31 passed, 41 min 31 s), but its
ECO layout was not the first one: 1,783 nets rerouted against 1,780, setup
+26.8 ps against +27.0 ps and hold +5.2 ps against +4.7 ps at FF. The
release 1.0 database and the patched synthesis were equal byte for byte, and
the patch differed in one line, the input of the root buffer of one shared
correction input's tree (``rebuffer4801`` against ``rebuffer4772``, two nets
of equal function). The netlist difference walked the registers through a set
of names, whose order follows Python's string hash, which is drawn anew in
each process, and that walk orders the nets of equal words among which the
patch chooses. Eight hash seeds gave three different patches. Commit ff2b0f4
walks the registers in name order; the eight seeds then give one patch, and
``tests/test_eco_diff.sh`` now compares the patches under hashes 1 and 5,
which fails on the old script with the line above. The patch of ff2b0f4
differs from run 25's in that one line (``rebuffer4814``).

With the stage repeatable, its cost in CI was measured on a clean clone of
ff2b0f4: ``make eco1`` took 53 s after release 1.0's flow, and
``make checks-eco1`` 2.5 min. Against CI's 30 min 20 s that stays within
CI's aim, so commit ee3f16c added the ECO 1 layout stage and its own checks
to CI, with the hand-off views from the ECO 1 layout in place of release
1.0's. CI on ee3f16c stopped after 24 min 12 s at
``tests/test_check_lef.sh``, which still read release 1.0's LEF
(``build/handoff/voqm.lef is missing``). Its release run passed. Commit
b6c2afc hands that test the ECO 1 layout's LEF and DEF. The rest of CI then
passed from that step on the same build (8 min 12 s), and the clean run
follows.

A second clean clone of ff2b0f4 ran ``make eco1 THREADS=8`` beside the
release run, in 6 min 30 s, and wrote the same patch, ECO netlist, DEF and
SPEF as the release run, byte for byte.

Hand-off and CI
---------------

``make handoff-load-eco1`` on the layout of commit ff2b0f4 loaded every view
once, in 4 min 39 s. The timer on the views gives setup +15.7 ps and hold
+25.1 ps at SS, and hold +4.7 ps at FF, with 674 unloaded nets left without
parasitics. Hold is within 0.5 ps of sign-off's, and setup is 11.2 ps below
it, since sign-off extracts its own parasitics. ``make layout-picture-eco1``
then drew ``runs/layout.png`` from the same layout.

``HOME= .ci/run`` passed from clean clones of 717178f in 32 min 36 s, of
e3269be in 31 min 6 s and of ff2b0f4 in 30 min 20 s, all three without the
ECO 1 layout stage. On b6c2afc, with that stage, its checks and its views, it
passed in 34 min 11 s (``ci: all checks passed``).

Still open
----------

The items of ``doc/status.rst`` stay open at this release: the two gcell
edges at the notch's inner corner (listed in ``signoff/pending``; the release
run passed with the row in place), the five macros whose clock lead is under
45 ps, the five mutant survivors, the bounded-only proof of the crossing
FIFO's reset handshake, the estimates that rest on typical-only SRAM views,
and the counter testbench, which runs in ``make eco1-bench`` and CI but which
the sign-off command's coverage and mutant checks do not see. No run checks
two ``POISON_CLEAR`` writes that meet.
