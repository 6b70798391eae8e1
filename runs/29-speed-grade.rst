Run 29: the 1.25 GHz grade, first full pass and sign-off
========================================================

Release 2.0 runs ``tm_clk`` at 800 ps with ``fab_clk`` at 1,250 ps, in
release 1.0's outline with its pins, macros and memory map, under the locked
limits of ``signoff/voqm_1g25.limits.toml``. Its RTL is release 1.1's
(``rtl/`` with ``eco/rtl.patch``, copied by ``make eco1-src``). The layout
is new, from synthesis at 800 ps to the timing ECO stage, into
``build/grade``, through the release's flow stages with the grade's own
constraints (``grade/voqm_func.sdc``, ``grade/voqm_shift.sdc``), settings
(``grade/config.mk``, which includes ``flow/config.mk``) and hooks, and with
1,160 spare cells fixed before placement. The grade's folder ``grade/`` takes
the place of the study's ``study/``.

The runs below were made on the working tree of ``main`` between commits
50d1b95 and d69e87a, and the layout that sign-off judged is the one of
3b508e0 (``make grade-route grade-eco``). Later commits up to 2c959f9 leave
that layout byte for byte the same, which ``make grade-eco`` showed after
ec143dd and run 30 shows from a clean checkout. ``make grade-signoff SIGNOFF_FLAGS=--record
THREADS=8`` on ffd1c4c ran the project's own checks and the whole sign-off
command, which gave SIGNOFF PASS and wrote the grade's rows of
``runs/signoff.csv``. It took 24 min 0 s with the layout up to date.

.. image:: layout-1g25.png
   :alt: Routed layout of release 2.0, drawn by make grade-layout-picture: the floorplan of release 1.1, with the enqueue-map row along the north edge, the grant-map row along the south edge, the state row and the reverse map under the notch

Constraints
-----------

``grade/voqm_func.sdc`` is the release's functional file with ``tm_period``
at 800 ps. Every exception was recomputed for 800 ps. No exception lies
inside one clock.

.. list-table::
   :header-rows: 1

   * - Exception
     - Release 1.1
     - Release 2.0
     - Reason
   * - Hold between ``tm_clk`` and ``fab_clk``, both ways
     - false path
     - false path
     - the clocks are asynchronous, and every crossing is a synchronizer, a Gray-pointer FIFO or a held bus
   * - Setup from ``fab_clk`` into ``tm_clk``
     - 870 ps, ``-ignore_clock_latency``
     - 800 ps
     - one destination period bounds the skew of a held bus, a FIFO word or a synchronizer input
   * - Setup from ``tm_clk`` into ``fab_clk``
     - 1,250 ps
     - 1,250 ps
     - the same
   * - Gray pointers into their synchronizers, both modes
     - 800 ps
     - 730 ps
     - the faster clock's period less the release's 70 ps of skew margin, so that neighbouring bits are sampled in one cycle

``grade/voqm_shift.sdc`` sources the release's shift file and sets the
730 ps pointer bound, since shift mode keeps the functional bound. The bounds
serve the crossing schemes that the sign-off command's crossings check finds
in the netlist (9 of 9 items, run 30), and the crossing FIFO's reset
handshake has its bounded formal check (``make formal``, run 21, in CI). Scan
chains, clock gates, on-chip variation and the SRAM derate are the
release's.

Spare cells
-----------

The reserve is sized from the two departures of the RTL from the interface
that stay open in release 2.0. A scratch copy of release 1.1's RTL, not
committed, took a sketched fix of each, and both sketches passed the twelve
testbench runs and the counter runs at 0.87 / 1.25 ns in both simulators,
and five runs at 1.25 / 0.87 and 0.8 / 1.25 ns in Verilator. No run reaches
either faulty window, so the sketches' behaviour there was not simulated.
Synthesis of the whole design moved hundreds of gates around any real
change, so the gates were counted by synthesizing only the added logic on
nets that the release netlist already has, and the flops from the whole
design.

.. list-table:: Cells that each sketched fix adds
   :header-rows: 1

   * - Fix
     - Where
     - Flops
     - INV
     - AND, OR
     - AOI, OAI
     - AO21 to AO332
     - Total
   * - A second ``POISON_CLEAR`` replaces the first in the drain scanner
     - drain scanner
     - 1
     - 2
     - 4
     - 0
     - 2
     - 9
   * -
     - each state bank (the scanner's cancel)
     - 0
     - 0
     - 1
     - 0
     - 0
     - 1
   * - A forwarded scanner visit carries its corrected mark
     - each state bank
     - 4
     - 6
     - 0
     - 1
     - 4
     - 15

``grade/spares.tcl`` runs after the power grid and builds 14 clusters of
fixed cells. The four clusters along the state row hold, between them, twice
the eight banks' fixes (64 flops, 96 inverters, 16 AND and OR gates, 16 AOI
and OAI gates, 32 AO22 and 32 AO32 gates) with some general gates, the drain
scanner's cluster twice its fix with the general reserve, and each other
cluster 80 general cells. Of the 1,160 spares, about 840 form the general
reserve, 1.0% of the 80,450 placed cells. With their 203 tie cells they take
151.4 um\ :sup:`2`, and utilization over the L core rises from 62.5% at the
floorplan to 62.89% (``make grade-checks``).

The placer spreads each bank's pipeline around the state row rather than by
its own macro. In the routed layout the register centroids of banks 1, 2, 4,
6 and 7 lie within 15 um of a cluster along the row or of the drain
scanner's, bank 5's within 19 um, and those of banks 0 and 3, the farthest,
35 and 39 um from ``state_w`` and ``state_23n``. The drain scanner's
registers centre 4 um from ``state_01s`` and 34 um from its own cluster, and
those of the intake, binder, fabric link, registers and request generator
within 15 um of a cluster, the grant handler's and counters' within 24 um.

The first placement put the state-row clusters 8 um off the row at a quarter
and three quarters of its length, and global routing then left 6 gcell edges
over capacity, four of them at the pin channel between banks 1 and 2, where
one cluster stood at the channel's mouth. The clusters were moved in line
with the shared edges of the back-to-back macro pairs, away from the
channels.

Global route overflow
---------------------

These attempts were judged at global route, at 8 threads, before the thread
count was pinned.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Edges over capacity
     - Where
   * - Clusters at a quarter and three quarters of the state row
     - 6
     - 4 on M6 over the east pin edge of state macro 1, 1 west of the row, 2 at the notch's inner corner
   * - Clusters in line with the macro pairs
     - 2
     - M6, x = 197.2 um, over the east pin edge of state macro 1 (capacity 6, usage 7)
   * - Region adjustment of 10% on M6 over the state row, and on M2 and M4 at the notch corner
     - 74
     - M6 over the state row: a region adjustment takes tracks away on top of the layer's 25%, so it cut M6's resource from 693,759 to 683,320
   * - M6 reserve of 15% for the whole layer (``grade/global_route_setup.tcl``)
     - 1
     - M2 at the notch's inner corner, the dequeue port wires (capacity 16, usage 16 plus one)
   * - The same, pinned at 4 threads
     - 0
     - M6 used 34.8%, M2 21.3%

The M6 reserve is justified by the layer's use: over the state macros only M5
to M7 carry signals, the wires from the macros' pin channels cross them on
M6, and M6 as a whole was 38% used. The notch-corner edge is release 1.0's
known one (run 16). It was not mended by a change of its own: the grade's
pinned placement does not meet it, so a change of the placement could bring
it back, and the routed-result check would then fail on it.

The router writes a congestion report only where it leaves congestion. The
first route with none kept the reports of an earlier route, which then read
as 1 edge. ``grade/global_route_setup.tcl`` now removes old reports and lets
the report hook (``flow/global_route_report.tcl``) count a missing report as
no overflow, which it says, and ``scripts/check_flow.py`` accepts that only
where the first pass's own congestion table in ``global_route.txt`` shows no
overflow. Without the setup hook's mark, as in the releases' flow, a missing
report still stops the route. Three
planted cases in ``tests/test_check_flow.sh`` fail as they should. The
congestion map is then drawn without markers.

Stages
------

Slack is the ``tm_clk`` setup WNS at SS from the flow's own timing
(``grade/path_classes.tcl``), by class, with failing endpoints in
parentheses.

.. list-table::
   :header-rows: 1

   * - Class
     - Placed
     - Clock tree
     - Global route
     - Routed, extracted
   * - Map lookup and select
     - -23.6 (19)
     - -9.7 (1)
     - -4.2 (1)
     - +33.6
   * - Map read, enqueue copy
     - +128.7
     - +160.1
     - +174.5
     - +187.5
   * - Map read, grant copy
     - +59.0
     - +33.4
     - +45.5
     - +113.4
   * - Update stage, all
     - -36.9 (74)
     - -9.8 (53)
     - +0.8
     - +6.2
   * - Update stage into itself
     - -36.1 (55)
     - -8.6 (26)
     - +1.5
     - +9.5
   * - Byte count loop
     - -18.5
     - -6.0
     - +6.4
     - +9.5
   * - Other bank registers
     - +38.5
     - +38.5
     - +14.7
     - +36.7
   * - Intake
     - -17.5 (3)
     - +35.0
     - +10.7
     - +17.5
   * - Binder
     - -10.0 (2)
     - -6.7 (3)
     - +12.2
     - +18.3
   * - Grant handler
     - -13.9 (1)
     - +21.9
     - +25.5
     - +42.0
   * - Request generator
     - +1.0
     - +21.9
     - +29.1
     - +50.4
   * - Drain scanner
     - -17.7 (3)
     - +11.5
     - +14.7
     - +20.4
   * - Counters
     - -21.8 (2)
     - +49.4
     - +61.1
     - +81.0
   * - Command queues
     - -38.0 (5)
     - +3.7
     - +16.4
     - +27.6
   * - Macro inputs
     - +0.7
     - -4.1 (1)
     - +9.4
     - +39.9
   * - Other ``tm_clk``
     - -9.4 (5)
     - -0.3 (1)
     - +8.8
     - +17.8
   * - ``fab_clk``
     - +186.9
     - +258.8
     - +260.7
     - +262.4
   * - Outputs
     - +40.3
     - +71.1
     - +110.1
     - +142.7
   * - Hold, SS (FF routed)
     - +8.5
     - +14.9
     - +22.9
     - +21.4 (+5.1)

Synthesis gave 70,984 cells at an estimated 20 ps short of 800 ps with its
60 ps margin, the same netlist as run 28. The tree added 889 hold buffers,
and the routed layout holds 80,450 cells with 1,644 hold buffers (192 on
scan inputs, 76 on ports, 33 on macro inputs) and 10.8% SLVT. The timing ECO
stage found nothing to mend. Every class keeps at least 6.2 ps at SS in the
flow's own timing, where run 28's layout kept 7.7 ps.

Own checks
----------

``make grade-checks`` (3 min 1 s at 4 threads):

.. code-block:: text

   check_flow: no congestion report written, and the congestion table shows no overflow
   check_flow: 0 gcell edges over capacity at the last global route
   check_flow: PASS
   check_targets: PASS: utilization over the L core 62.89% (bound 62% to 66%), 25715 of 40889 um2
   check_targets: PASS: every floorplan and scan target met
   scan_shift: PASS: 16 chains shift the pattern through all 15188 flops
   four_state: PASS   (synthesized netlist, and the routed netlist with its spares)
   equiv: PASS: /work/main/build/grade/eco.v is equivalent to the RTL with scan_en held at 0
   report_clock: tm_clk     301 port registers, insertion 223.7 to 241.5 ps, mean 227.5 ps, skew 17.8 ps
   report_clock: macro clock lead over the feeding registers 16.9 to 65.6 ps at 33 pins of 25 macros
   count_hold_buffers: 1644 hold buffers of 172772 instances (scan input 192, port input 76, macro input 33, other 1343)
   vt_share: 8651 SLVT of 80450 cells, 10.8% (limit 28%)

The chains hold 1,011 or 1,012 flops on ``tm_clk`` and 516 or 517 on
``fab_clk``, with the 126 spare flops in them. Three macros lead their
feeding registers by less than 45 ps at SS: state bank 1 (17.0 ps), the
enqueue-map macro 7 (40.4 ps) and state bank 2 (44.2 ps). Hold at every
macro input passes, by 74.8 ps at SS and 12.8 ps at FF.

Sign-off
--------

.. code-block:: text

   PASS  structure    7 of 7 items passed, 46 s
   PASS  slack        36 of 36 items passed, 259 s
           note: paths that touch fakeram_256x64, fakeregfile_128x64 are estimates: the timing views are typical only
   PASS  bench        16 of 16 items passed, 516 s
   PASS  equiv        6 of 6 items passed, 518 s
   PASS  power        4 of 4 items passed, 722 s
   PASS  ir           2 of 2 items passed, 869 s
   PASS  gatesim      24 of 24 items passed, 885 s
   PASS  rtl          7 of 7 items passed, 1008 s
   PASS  drc          3 of 3 items passed, 1132 s
   PASS  mutants      2 of 2 items passed
   PASS  goals        6 of 6 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS voqm_1g25: 29 passed; not applicable: frozen, antenna, levels, faults, record
   setup/func/SS  0.012215 ns, g_bank[4].u_bank.c_older$_DFF_P_/QN to g_bank[4].u_bank.u_state[19]$_DFF_P_/D
   setup/func/TT  0.14669 ns, deq_ready to u_deq_queue.credits[3]$_SDFF_PP1_/D
   hold/func/FF   0.005056 ns, fab_req_credit to u_fabric_link.req_credit_in$_DFF_P_/D

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0
     - Release 1.1 (run 26)
   * - Setup, func, SS / TT / FF
     - +12.2 / +146.7 / +205.1 ps
     - +26.9 / +192.2 / +257.9 ps
   * - Setup, shift, SS
     - +607.5 ps
     - +678.7 ps
   * - Hold, SS / TT / FF
     - +21.3 / +11.5 / +5.1 ps
     - +24.6 / +9.5 / +4.9 ps
   * - Port skew at SS, ``tm_clk`` and ``fab_clk``
     - 9.6 and 2.2 ps
     - 15.3 and 2.9 ps
   * - Power at TT on the workload (estimate)
     - 266.2 mW, 231.9 mW of it in the macros
     - 245.7 mW
   * - Static drop, ``VDD`` / ``VSS`` (estimate)
     - 1.800% / 1.357%
     - 1.656% / 1.249%
   * - Cells, synthesized (sign-off count) and placed
     - 70,959 and 80,450
     - 69,449 and 76,352
   * - Latencies, enqueue and grant, at 800 / 1,250 ps
     - 7 and 9 cycles
     - 7 and 9 at 870 / 1,250 ps
   * - Throughput per 1,000 cycles
     - 1,000 and 1,000
     - 1,000 and 1,000
   * - Coverage, lines and branches
     - 99.48% and 98.83%
     - 99.48% and 98.83%
   * - Mutants, all and control
     - 28 of 30, 16 of 20
     - 28 of 30, 17 of 20

The worst setup path at SS runs from the update stage's older-operation
register through the forwarding mux and the 20-bit byte add into the byte
count of the same bank (``u_state[19]``), as in run 28. Its margin is a cell
path, so the SRAMs' typical-only views do not bear on it. Every class that
starts or ends at a macro keeps 39.9 ps or more.

The structure, equivalence and RTL checks pass with the spares in. The
equivalence check pairs the 15,084 registers of the final netlist with the
synthesized ones, the spare flops included, and the RTL check proves 14,608
of 15,084 next states and rests the rest on 64 random runs of 20,000 cycles
with no difference, as for release 1.1. No ``[[allow]]`` was needed.

At 800 ps the bench no longer catches control mutant 109
(``u_fabric_link.u_grant_fifo.wr_flush_req`` stuck at 0 where the write side
drops its flush request), which ``fab_reset`` catches at 870 ps, so 16 of the
20 control mutants are caught where release 1.1 has 17. The check passes
(at least 14). The bench is locked for this grade, so the miss is listed in
``doc/status.rst`` and not mended.

Not run here: the release bars, a clean checkout, CI and the hand-off load.
Run 30 made those.
