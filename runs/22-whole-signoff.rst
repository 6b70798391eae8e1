Run 22: whole sign-off of the new layout
========================================

The layout of runs 16 and 17 (floorplan for global routing, chains ordered by
clock leaf, constraints by mode) was built at 8 threads on commit d31b32f,
through the ECO stage in 6 min 53 s, and ``make handoff`` wrote the pin
order and the memory map again from it (commit 70f55a0). On that commit the
whole sign-off command ran with ``--record`` at ``-j 8`` and gave, in 56
minutes::

    PASS  rebuilt      2 of 2 items passed, 0 s
    PASS  slack        36 of 36 items passed, 1612 s
    PASS  ir           2 of 2 items passed, 2420 s
    PASS  gatesim      24 of 24 items passed, 2498 s
    PASS  drc          3 of 3 items passed, 3069 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS voqm: 29 passed; not applicable: frozen, antenna, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 13 (old layout)
     - Run 22
   * - Setup, func, SS / TT / FF
     - +39.1 / +209.1 / +266.6 ps
     - +38.5 / +193.5 / +258.3 ps
   * - Setup, shift, SS
     - +670.8 ps
     - +678.8 ps
   * - Hold, SS / TT / FF
     - +20.0 / +9.6 / +5.9 ps
     - +24.4 / +10.4 / +5.1 ps
   * - Port skew at SS, tm_clk / fab_clk
     - 23.4 / 3.7 ps
     - 14.5 / 2.9 ps
   * - Static IR drop, VDD / VSS (estimate)
     - 1.328 / 1.288%
     - 1.656 / 1.249%
   * - Power at the workload (estimate)
     - 245.8 mW
     - 245.7 mW
   * - Cell area, wire length
     - 12,248 um2, 783,397 um
     - 11,888 um2, 740,989 um
   * - Placed cells, fill and taps aside
     - 80,516
     - 75,590

The worst setup path at SS runs inside the intake (``read_data`` to
``select_limit``), and the worst hold at every corner is ``scan_in[0]`` into
the first flop of its chain. The map select cycle and the reverse map's
address and write paths, which the review of the floorplan change asked
about (rows T1 and T2), are not among the worst. The highest IR drop moved to
state bank 3's macro.

The testbench in this run was the one before run 20. Its cases grew in run
20, so run 23 renewed the bench, coverage, mutant and gate-simulation
figures with ``--record --only``.

Not run here: ``make signoff`` as a whole and a clean checkout, which the
release run does. On this layout the clock report, the routed-result check and
the floorplan and scan targets ran in run 16; the scan shift, four-state and
equivalence checks run in the release.
