Run 34: release 2.1 closed from a clean clone
==============================================

Run 33 left four items of release 2.1 open: the project's own equivalence run
of the ECO netlist ended without an answer, the counter testbench's
``counter_top`` failed, no test caught control mutant 109 at 800 ps, and the
release had not been repeated from a clean clone with CI on it. This run
closes them. Each figure below names the commit and the command that made it.

Equivalence of the ECO netlist
------------------------------

On this machine ``make equiv-eco2 THREADS=4`` at commit abe5f29 ended as in
CI, after 1,127 s, with no answer: the checker found no partner in the netlist for 134 registers
of the RTL and left 5,772 registers of the RTL unknown. The
checker's own lines are in ``tools/README.rst``, section "Equivalence of the
ECO 2 netlist".

The first RTL registers without a partner are the eight ``c_visit_clean``
registers, one in each bank, which the patch places on spare flops named
``spare_state_*_flop_*``. With no register of the RTL paired to them, the
search found no relation that held from one cycle to the next. The points
that it gave as differing are the AHB read data, which the ECC corrected
counter reaches from the visit mark, so the unpaired mark is the likely
cause. That was not shown apart from the fix below. The equivalence job
now takes the ECO's spare table (``build/eco2/spares_used.csv``) and gives each
spare flop that took a register's function that register's name in the
checker's copy of the netlist. The registers stay free in the proof, so a
name only guides the search. At commit 2daf8ae the run proves the netlist::

    equiv: spare flop spare_state_w_flop_5 named g_bank[0].u_bank.c_visit_clean$_DFF_P_
    equiv: PASS: build/eco2/eco2.v is equivalent to the RTL with scan_en held at 0

A table that names a spare flop missing from the netlist stops the job
(``spare flop spare_state_w_flop_99 stands 0 times in the netlist, not once``,
a planted bad table). The proof took 48 s. Naming the reset instead, as the
checker suggested, was started and stopped once the names had given the
proof, so it was not judged.

Mutant 109 and the counter testbench
------------------------------------

Control mutant 109 ties the hold term of the grant FIFO's flush request
(``wr_flush_req``) to 0, so the request is high for one cycle only. With the
single 10- and 12-cycle resets of ``fab_reset`` the flush still completed at
0.8 / 1.25 ns. The new case K of ``fab_reset`` fills the dequeue output, the
grant stages and the grant FIFO behind a held ``deq_ready``, resets
``fab_clk`` alone for 8 to 14 cycles at 14 different edges, reads
``HOLDOFF`` and ``GRANT_LOST`` in the first cycle after the reset, and then
checks that at most 11 dequeue commands follow and that 20 new grants each
issue one, with the fabric's 16 grant-link credits back. On a scratch copy
with the mutant, the four-state simulator gives::

    ERROR fab_reset K: trial 1, 24 dequeue commands from grants taken before the reset, at most 11 had left the grant FIFO
    ERROR fab_reset K: trial 1, 16 dequeue commands from 20 grants after the reset
    ERROR fab_reset K: trial 1, fabric holds 0 grant-link credits when idle, expected 16

The sign-off command's function checks (``--only
lock,design,bench,coverage,mutants``, 14 min 41 s at 4 threads) then caught 27
of 30 mutants and 17 of 20 control mutants, with mutant 109 ``caught,
test=fab_reset``. Before case K the same command gave 16 of 20, with 109
among the survivors.

``counter_top`` failed on release 2.1 because scanner visits now correct and
write back single errors before two reads can flag them in one cycle. It now
turns unbinding on with ``HOLDOFF`` at 1,024, waits for the scanner's
marking pass, damages one word in each of two banks, reads both with a grant
and a descriptor that reach their update in the same cycle, and turns
unbinding off before a second marking pass. The first attempt passes the top
of ECC corrected by an increment of two at each clock pair in both
simulators. That the scanner then waits is taken from the design, not from
the interface, and the case fails if that changes.

Case V, forwarding one cycle behind the visit
---------------------------------------------

Run 33 reported that case V never reached a descriptor or grant one cycle
behind the correcting visit. That count was wrong. At one cycle the stream
operation takes the visit's word at the update stage, not through the read
stage's choice of forwarded word that the display watched. A new count with a
display in a scratch copy found 2 descriptors and 4 grants at one cycle among
the swept trials at 0.8 / 1.25 ns (3 and 5 at 0.87 / 1.25, 2 and 3 at
1.25 / 0.87). Case V now also aims 48 descriptors at the visit, one cycle
later each, and requires every run of aims without a corrected flag to be
exactly five long, which it is only if the one-cycle offset is taken. On
release 2.0's RTL the aimed trials fail as the swept ones do
(``ecc V: descriptor aimed 23 cycles after the release: counted 0 times with
0 flags``).

Testbench runs at commit 033f14c
--------------------------------

``make eco2-bench`` passes all 12 runs and both counter runs in Verilator and
in the four-state simulator at 0.8 / 1.25 ns (Verilator runs 10 s, four-state
runs 7 s).

The same 12 runs and both counter runs also pass at 0.87 / 1.25 ns (Verilator
runs 15 s, four-state runs 19 s) and at 1.25 / 0.87 ns (19 s and 20 s), from
``tb/run.sh`` in ``build/eco2/src`` with ``BENCH_TM_PERIOD_NS`` and
``BENCH_FAB_PERIOD_NS`` set. Cases Q, U and V of ``ecc`` and case K of
``fab_reset`` therefore pass at all three clock pairs in both simulators.
On release 2.0's RTL (a scratch copy without the RTL patch) the ``ecc`` run
with cases Q, U and V fails in both simulators at all three pairs, with 59,
58 and 60 errors at 0.8 / 1.25, 0.87 / 1.25 and 1.25 / 0.87 ns, the same in
each simulator.

Release 1.1 and hand-off views of release 2.1
---------------------------------------------

``make release THREADS=8`` from a clean clone of commit 2daf8ae gave release
1.1's verdict again in 57 min 9 s, with run 26's figures (setup +26.9 /
+192.2 / +257.9 ps at SS / TT / FF, hold +24.6 / +9.5 / +4.9 ps, port skew
15.3 ps, 245.7 mW and 1.656% drop as estimates)::

    SIGNOFF PASS voqm-eco1: 31 passed; not applicable: antenna, levels, faults

``make eco2-handoff-load`` loaded every hand-off view of release 2.1 once
(``load_views: every view loaded``, 9 min 22 s, in ``main``'s build folder at
2daf8ae): the three Liberty views, the timer at SS, TT and FF in ``func`` and
at SS in ``shift``, the abstract (281.88 x 176.04 um, 383 pins), the DEF, the
database and the GDS. The timer on the views' own netlist and parasitics,
which the router extracted, reads setup +5.7 ps at SS and hold +0.8 ps at FF,
below sign-off's +12.3 and +5.1 ps on its own extraction. These views are for
loading, and sign-off's figures stand.

Release 2.1 from a clean clone
------------------------------

``make eco2-release THREADS=8`` in a fresh clone of commit 28702e6, tagged
``v2.1``, with an empty build folder, took 72 min 45 s. It rebuilt release
2.0's layout (``build/grade/eco.def`` matches ``eco/release_2.0.sha256``),
ran synthesis of the patched RTL, the mapping onto the spares and the
metal-only layout stage, wrote the hand-off views, ran the project's own
checks and then the sign-off command under the release bars::

    check_flow: tm_clk worst slack 6.3 ps (met)
    check_flow: 0 gcell edges over capacity at the last global route
    compare_wires: cells: all 172772 the same, in the same places
    compare_wires: clock nets: all 610 have the same connections and routed shapes
    compare_wires: nets rerouted: 232 (147 with new wiring, 82 added, 3 removed; 0 more differ in text only)
    scan_shift: PASS: 16 chains shift the pattern through all 15188 flops
    four_state: PASS
    equiv: PASS: build/eco2/eco2.v is equivalent to the RTL with scan_en held at 0
    count_hold_buffers: 1644 hold buffers of 172772 instances (scan input 192, port input 76, macro input 33, other 1343)
    vt_share: 8651 SLVT of 80450 cells, 10.8% (limit 28%)

    PASS  frozen       10 of 10 items passed
    PASS  equiv        6 of 6 items passed
    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  slack        36 of 36 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  goals        11 of 11 items passed
    PASS  record       20 of 20 items passed
    SIGNOFF PASS voqm_1g25-eco2: 31 passed; not applicable: antenna, levels, faults

.. list-table:: Release 2.1 in runs 33 and 34
   :header-rows: 1

   * - Figure
     - Run 33 (c7cecbf, emptied folder)
     - Run 34 (28702e6, clean clone)
   * - Setup, func, SS / TT / FF
     - +12.3 / +147.2 / +205.1 ps
     - +12.3 / +147.2 / +205.1 ps
   * - Setup, shift, SS
     - +607.5 ps
     - +607.5 ps
   * - Hold, SS / TT / FF
     - +20.3 / +11.5 / +5.1 ps
     - +20.3 / +11.5 / +5.1 ps
   * - Port skew
     - 10.6 ps
     - 10.6 ps
   * - Cells added, removed, moved, resized; nets rerouted
     - 0, 0, 0, 0; 232
     - 0, 0, 0, 0; 232 (goal at most 250)
   * - Power, TT; static drop (estimates)
     - 266.2 mW; 1.800%
     - 266.2 mW; 1.800%
   * - Latencies, throughput
     - 7 / 9 cycles; 1,000 per 1,000 cycles
     - 7 / 9 cycles; 1,000 per 1,000 cycles
   * - Coverage, lines / branches
     - 99.3% / 98.7%
     - 99.3% / 98.7%
   * - Mutants, all / control
     - 27 of 30 / 16 of 20
     - 27 of 30 / 17 of 20
   * - Own equivalence run
     - no answer
     - proved
   * - ``counter_top`` on release 2.1
     - fails
     - passes

The layout and its figures are the same as run 33's, since the changes since
then touch only the testbench and the equivalence job. The frozen check holds
ports, pins, pin order, outline, clock tree, base layers and the masks V7, M8,
V8 and M9. M1 stays out of its layers as the tool item ``eco2-frozen-m1``,
and the mask comparison finds it unchanged.

CI
--

``.ci/run`` with an empty ``HOME`` in a clean clone of commit 28702e6, alone
on the machine, passed in 2,527 s (42 min 10 s with the package step)::

    ci: release lane passed, grade lane passed, 2527 s in all
    ci: all checks passed

The grade's lane sets the time. Its steps took:

.. list-table::
   :header-rows: 1

   * - Step
     - Seconds
   * - Release 2.1's function checks at 800 ps (lock, design, bench, coverage, mutants)
     - 843
   * - Release 2.0's layout through its timing ECO stage
     - 428
   * - Own checks on release 2.0's layout
     - 234
   * - ECO 2 synthesis and mapping onto the spares
     - 137
   * - ECO 2 layout stage
     - 102
   * - Own checks on the ECO 2 layout
     - 396
   * - ECO 2 layout stage on patches that it must refuse
     - 49
   * - Early check on release 2.0's placed layout
     - 332

The releases' lane took 2,520 s, within a few seconds of the grade's, so
moving a step from one lane to the other would not shorten CI. The ECO's own
steps take 684 s of the grade's lane, and CI is 12 minutes over its aim of 30
on this machine. The function checks (843 and 523 s), the counter testbench
(453 s) and the two early checks (332 and 244 s) are the largest steps. No
change was tried in this run. An earlier run at commit 2daf8ae passed in
3,025 s with the release 2.1 testbench building beside it.
