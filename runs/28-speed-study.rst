Run 28: tm_clk at 800 ps on release 1.1's RTL
==============================================

This study asks what a faster grade, ``tm_clk`` at 1.25 GHz (800 ps) with
``fab_clk`` still at 800 MHz, demands of the design, in the same outline and
with the same pin order, macros and four-to-eight bank count. Release 1.1's
RTL (``rtl/`` with ``eco/rtl.patch``, copied by ``make eco1-src``) went
unchanged through the release's synthesis and layout flow, with the study's
own constraints (``study/voqm_func.sdc``), into ``build/study``. The
release's constraint and flow files were not changed. The figures below come
from a clean checkout of commit 74a51cf, where ``make study-route
study-classes-release study-picture study-signoff THREADS=8`` took 24 min
12 s. An earlier run of the same scripts on the working tree gave the same
routed DEF byte for byte and the same figure in every class.

Settings: ``tm_clk`` 800 ps and ``fab_clk`` 1,250 ps at SS (0.63 V, 100 C)
with 5% OCV and the SRAMs derated by 10%, setup uncertainty 26 ps and 38 ps,
hold uncertainty 8 ps, port budgets in absolute time as in the release (packet
buffer ports 350 ps, fabric credit link 480 ps, AHB-Lite 625 ps), the
gray-pointer bound at 730 ps (800 ps less the release's 70 ps of skew margin),
scan shift at 10 ns from the release's shift constraints, scan flops and
clock gates in, and synthesis aiming 60 ps short of each period as in the
release.

Placed timing was 33 ps short, and the flow's repair after the clock tree
left one endpoint 8 ps short, so the study went on through global routing.
Global routing left one gcell edge over capacity and no negative slack, and
the whole layout flow takes about five minutes on this machine, so the study
also routed the design in detail. The sign-off command then judged slack,
electrical limits, clocks, power and static drop on the routed layout with its
own extraction,
through a configuration that ``make build/study/voqm_study.toml`` writes from
the release's, with ``tm_clk`` at 800 ps and the macros' power scaled to that
rate. That configuration serves the study only, and signs nothing off.

.. image:: 28-speed-study.png
   :alt: Routed layout of the 800 ps study, drawn by make study-picture: the floorplan of release 1.1 with the enqueue-map row along the north edge, the grant-map row along the south edge and the state row under the notch

Stages
------

Slack is the ``tm_clk`` setup WNS at SS from the flow's own timing, by
``make study-*`` (``study/path_classes.tcl``), unless the row names the
sign-off command.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - Failing endpoints
     - Hold (ps)
     - Other figures
   * - Synthesis, 60 ps margin included
     - -135.0
     -
     -
     - 70,959 cells (release 1.1: 69,449), 17.0% SLVT
   * - Placement, ideal clocks
     - -33.2
     - 108 (TNS -0.91 ns)
     - +7.1 (SS)
     - 62.5% utilization over the L core at the floorplan
   * - Clock tree and repair
     - -8.1
     - 1
     - +23.5 (SS)
     - 818 hold buffers
   * - Global route, flow's repair
     - +8.4 (flow's own report +9.4)
     - 0
     - +25.5 (SS)
     - 1 gcell edge over capacity (M2, west arm), was -7.3 ps on 20
       endpoints before the repair, which resized 4,165 cells (1,980 by Vt)
   * - Detailed route, extracted
     - +7.7
     - 0
     - +8.8 (FF)
     - 0 router markers, 80,444 cells, 14.1% SLVT, 1,363 hold buffers
   * - Sign-off command, func, SS / TT / FF
     - +16.6 / +147.3 / +202.6
     - 0
     - +25.2 / +14.1 / +8.4
     - shift setup +681.6 ps at SS; port skew 14.3 ps (``tm_clk``, at most
       40) and 3.4 ps; electrical and clock checks passed

The sign-off command's lines (``make study-signoff``)::

    PASS  electrical   13 of 13 items passed, 268 s
    PASS  slack        36 of 36 items passed, 269 s
            note: paths that touch fakeram_256x64, fakeregfile_128x64 are estimates: the timing views are typical only
    PASS  power        4 of 4 items passed, 419 s
    PASS  ir           2 of 2 items passed, 579 s
    PASS  clocks       16 of 16 items passed, 813 s
    figures: power_mw=266.96 period_ns=0.8 setup_slack_ns=0.016573 hold_slack_ns=0.008426
    SIGNOFF PARTIAL voqm-study (not signed off): 5 passed; not run: lock, design, bench, ...
    setup/func/SS  0.016573 ns, g_bank[5].u_bank.c_read_state[32]$_DFF_P_/QN to g_bank[5].u_bank.u_state[19]$_DFF_P_/D

Release 1.1's own routed layout, timed unchanged at 800 ps
(``make study-classes-release``), is 54.8 ps short on 30 counter endpoints,
38.8 ps on 168 endpoints of the update stage and 37.5 ps on the intake. The
same report at 870 ps reads +15.2 ps where the sign-off command read +26.9 ps
(run 26), so these own reports read about 12 ps low at the worst endpoint.

Slack by path class
-------------------

Each class holds the endpoints of its unit, by instance name, with ports and
``fab_clk`` apart. The update loop is every register of the banks' update
stage. Its own loop counts only paths that start in the update stage, the byte
loop only those from the byte count back into it, and the map reads run from
the map macros into the select registers. Figures are ps at SS (failing
endpoints in parentheses).

.. list-table::
   :header-rows: 1

   * - Class
     - Placed
     - Clock tree
     - Global route
     - Routed
     - Release 1.1 layout at 800 ps
   * - Map lookup and select
     - -27.0 (11)
     - +7.9
     - +24.7
     - +39.6
     - -9.0 (6)
   * - Map read, enqueue copy
     - +117.1
     - +174.8
     - +228.2
     - +240.9
     - +173.2
   * - Map read, grant copy
     - +66.1
     - +57.9
     - +104.3
     - +110.4
     - +47.7
   * - Update stage, all
     - -33.2 (61)
     - +2.6
     - +8.4
     - +7.7
     - -38.8 (168)
   * - Update stage into itself
     - -33.2 (33)
     - +3.1
     - +10.5
     - +14.4
     - -38.8 (134)
   * - Byte count into itself (forward mux, add, compare)
     - -26.4
     - +4.5
     - +14.6
     - +17.9
     - -23.3
   * - Other bank stages
     - +12.6
     - +12.0
     - +40.1
     - +64.5
     - +7.0
   * - Intake and enqueue resolve
     - -17.7 (3)
     - +7.5
     - +16.3
     - +33.0
     - -37.5 (16)
   * - Binder and free map
     - +5.5
     - +6.7
     - +33.5
     - +38.7
     - -15.0 (5)
   * - Grant handler
     - -3.5 (1)
     - +11.4
     - +38.7
     - +60.8
     - +16.7
   * - Request generator
     - -12.4 (1)
     - +27.9
     - +50.9
     - +59.6
     - +6.7
   * - Drain scanner
     - -16.7 (29)
     - +5.8
     - +22.9
     - +35.2
     - -2.5 (1)
   * - Counters
     - +34.0
     - +73.9
     - +73.6
     - +79.2
     - -54.8 (30)
   * - Command queues
     - -8.6 (2)
     - -8.1 (1)
     - +19.4
     - +30.0
     - -3.4 (2)
   * - Macro inputs
     - +9.1
     - +4.0
     - +24.5
     - +47.2
     - +1.6
   * - Outputs
     - +26.9
     - +35.6
     - +73.2
     - +69.5
     - +143.5
   * - ``fab_clk``
     - +259.5
     - +243.8
     - +249.3
     - +251.7
     - +114.1

Worst paths, read stage by stage
--------------------------------

*Update stage.* The worst endpoint at SS, in the sign-off command and in the
flow alike, is a bit of the byte count, ``g_bank[5].u_bank.u_state[19]``,
reached from the corrected read word. The launch clock reaches the register
at 256 ps, which gives its output at 339 ps, the forwarding mux (AO22, AO222, AO221)
takes 182 ps to 521 ps, the grant's remainder subtract, bytes less balance
plus credits in bytes (full adders, then AO carry logic), takes 470 ps to
992 ps, and the capture clock leaves +7.7 ps after 26 ps of uncertainty and
17 ps of setup. The byte count's own loop from ``u_state`` back into it has
+17.9 ps, and the enqueue add with its threshold compare is not the worst
path of the stage::

    Startpoint: g_bank[5].u_bank.c_read_state[32]$_DFF_P_
    Endpoint: g_bank[5].u_bank.u_state[19]$_DFF_P_
         2    3.6   56.7   82.9  338.9 ^ g_bank[5].u_bank.c_read_state[32]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
         8    6.5   32.7   38.8  425.9 v _095577_/Y (AO22x2_ASAP7_75t_SL)
         1    1.8   26.0   43.5  521.1 v _111678_/Y (AO221x1_ASAP7_75t_L)
         3    1.6   61.2   32.5  605.4 v _115988_/SN (FAx1_ASAP7_75t_L)
         1    0.5   11.2   26.6  746.3 v _116015_/Y (AO21x1_ASAP7_75t_L)
         1    1.0   65.4   37.9  888.8 ^ _121124_/CON (FAx1_ASAP7_75t_L)
         1    0.6   14.5   27.7  991.6 v _128252_/Y (AO221x1_ASAP7_75t_SL)
                                  7.7   slack (MET)

*Map lookup.* The macro read with the wire from the farthest bank is not the
class's limit. The grant copy's macro 7 is clocked at 176 ps, 74 ps ahead of
the select register, gives read data 240 ps later (the typical view with its
10% derate), and the entry select beside the macro (AO332, 99 ps with its
wire), the OR4 and OR5 of the bank select across the row (137 ps), and two
more levels reach the select register at 867 ps, 110.4 ps early. The class's
worst path at placement ran instead from the enqueue copy's write buffer
(``u_buffer.entry_row``) through the compare of the buffered rows with the
lookup into ``select_raw``, 27 ps short before repair and +39.6 ps routed.

*Counters.* In release 1.1's layout at 800 ps, ``events_q[44]`` to
``u_counters.count[11][31]`` runs through three full adders of the low part
and then fourteen OR2 and OR3 gates of the carry chain that release 1.0's
synthesis built for 870 ps, ending in the ECO's AO21 at 1,038 ps, 54.8 ps
late. Synthesized for 800 ps, the same RTL gives the counters +79.2 ps
routed, so they need no RTL change.

*Intake.* ``u_intake.select_limit``, the threshold less the length, is a
ripple of full adders from the configuration register, 17.7 ps short at
placement and +33.0 ps routed.

*Drain scanner, request generator, command queues.* At placement the worst
paths of all three start at the reverse map's write buffer
(``u_drain.u_buffer.entry_mask``), whose compare feeds the drain phase, the
credit return and the dequeue queue's credits, 16.7, 12.4 and 8.6 ps short.
After the clock tree only ``deq_ready`` into ``u_deq_queue.credits[3]`` was
short (8.1 ps: 350 ps of input budget, then a buffer, an inverter, OR3, AO32,
a full adder and six more levels). It is the worst setup path at TT and FF in the
sign-off command (+147.3 and +202.6 ps).

*Ports and* ``fab_clk``. Outputs keep +69.5 ps and inputs +264 ps routed, and
``fab_clk``, whose period does not change, keeps +251.7 ps.

What would close each class, and its cost
-----------------------------------------

Every class meets 800 ps after synthesis and layout at that period, with no
RTL change, so no change below is needed to reach the grade. The margin is
thin in the update stage (+16.6 ps in the sign-off command) and the flow's
repair spends Vt and size to get there, so these are the changes that a
speed-grade job would weigh to buy margin, cheapest first. The costs are
estimates from the width of the logic; none of these changes was written or
synthesized.

.. list-table::
   :header-rows: 1

   * - Class
     - Change
     - Cost
   * - Command queues (``deq_ready``)
     - compute both credit counts ahead and let ``deq_ready`` pick one, so the
       port reaches a single mux
     - about 20 cells in each queue, no cycle
   * - Drain, request, command queues (reverse-map buffer compare)
     - compare the buffered words with the scanner's row a cycle early and
       register the hit, with a bypass for a word that enters the buffer in
       that cycle
     - a few dozen flops and the bypass, no cycle; the forwarding changes, so
       the pipeline model must be run again
   * - Intake (threshold less length)
     - a parallel-prefix subtract in place of the ripple, or the subtract
       taken a cycle earlier from the registered descriptor, within the 7 of
       8 enqueue cycles
     - about 100 cells; or one register stage in the intake, which the
       enqueue bound allows once
   * - Map lookup (write-buffer compare)
     - compare the buffered rows with the lookup's row in the map-read cycle
       and register the hit, with a bypass for a word that enters the buffer
       in that cycle, so the select cycle keeps only the mux
     - about 40 flops and the bypass in each copy, no cycle; the pipeline
       model must be run again
   * - Update stage (forwarding mux and byte count)
     - take the grant's remainder subtract from both forwarding sources and
       select after the adder, as the compare already runs beside the add;
       the requirements keep the loop to one cycle, so no stage can be added
       here
     - a second 20-bit subtract in each bank, about 800 cells in all
   * - Counters
     - none: synthesis at 800 ps builds a faster increment (+79.2 ps)
     - none
   * - Map reads, macro order, state row
     - none: the map reads keep 110 ps (grant copy) and 241 ps (enqueue copy)
     - none

The SLVT share of the routed study is 14.1% (11,347 of 80,444 cells) against
the specification's 28%, so the repair had half of its Vt room left. The
latency bounds leave one cycle on each stream (enqueue 7 of 8, grant 9 of 11,
10 in silicon), and a split of stages 2 to 6 would cost both streams that
cycle.

The same-queue update loop closes in one cycle at 800 ps: the byte count's
own loop through the forwarding mux, the 20-bit add and the threshold compare
has +17.9 ps in the flow's routed timing, the whole update stage +16.6 ps in
the sign-off command, and both are estimates where the corrected word comes
from the state macros.

Hold, power and drop at 1.25 GHz
--------------------------------

The routed study has 1,363 hold buffers (218 on scan inputs, 128 on port
inputs, 44 on macro inputs, 973 elsewhere, by ``scripts/count_hold_buffers.py``)
against release 1.1's 1,212, and the hold slack of the sign-off command is
+25.2, +14.1 and +8.4 ps at SS, TT and FF.

The sign-off command's power and drop checks ran on the study's routed layout
with the workload at 800 ps and 1,250 ps (``power.workload`` in the written
configuration). A first run without that setting ran the workload at the
design description's 870 ps, and the check refused it. The setting needs the
testbench of run 27, in which ``fab_clk`` has a period of its own: with the
earlier bench, ``fab_clk`` would have followed ``tm_clk`` to 1,149 ps, faster
than its constraint (that run was not made). The macros are given the
specification's power scaled to 800 ps, 4.35 mW for each single-port macro
and 5.44 mW for each 1R1W macro, on top of the macros' own Liberty power. The
same two checks ran on release 1.1's layout for comparison and gave run 26's
figures again. All of these are estimates, since the macros have typical
views only and the activity has no glitches.

.. list-table::
   :header-rows: 1

   * - Figure, TT
     - Release 1.1, 870 ps
     - Study, 800 ps
   * - Power at the workload
     - 245.7 mW
     - 267.0 mW
   * - of which macros
     - 213.5 mW
     - 231.9 mW
   * - of which logic (clock 9.6 and 10.4 mW)
     - 32.2 mW
     - 35.1 mW
   * - Leakage
     - 3.43 mW
     - 3.49 mW
   * - Static drop, VDD / VSS (at most 3%)
     - 1.656% / 1.249%
     - 1.799% / 1.357%

The worst drop sits at the same state macros in both, ``g_bank[3]`` on VDD
(12.6 mV) and ``g_bank[4]`` on VSS (9.5 mV), so the grid needs no change for
the grade.

Beside the released design
--------------------------

The study runs the release's flow files unchanged. ``study/study.mk`` calls
the flow with its build folder, layout settings, constraints and RTL on the
make command line, so ``make``, ``make eco1`` and ``make release`` still
rebuild releases 1.0 and 1.1, and the study's stamps are its own. A speed
grade would take the same form. Its constraints, layout settings and sign-off
configuration stay in a folder of its own, with a limits file of its own once
the 800 ps limits are fixed, and its database and hand-off views in a build
folder of its own. With no RTL change, as this study finds, its RTL is
release 1.1's copy. Any RTL change that a job takes for margin goes in as a
patch applied to a copy of release 1.1's patched RTL, as ``eco/`` does for
release 1.1, so ``rtl/`` stays release 1.0's. Its make targets must pass every
override. A hand call of ``make picture-final`` with the build folder
but without the RTL list rebuilt ``build/study`` from release 1.0's RTL, which
was caught because the next report differed, so the study's targets are the
only entry. Synthesis read constraint files only from the constraint file's
own folder, so the study's file at first synthesized without clocks; the
synthesis script now also reads the project's constraint folder and stops when
a clock is missing (commit e633db1, seen to fail on a missing folder).

Verdict
-------

1.25 GHz is within reach in the same outline with no RTL change: release
1.1's RTL, synthesized and laid out at 800 ps, passes the sign-off command's
slack, electrical and clock checks at SS, TT and FF in both modes, with
+16.6 ps of setup at SS in the update stage, and its power and drop checks
with 267.0 mW and 1.80% (estimates). The margin is that of the update
stage and rests on the SRAMs' typical views, so a speed-grade job should take
the cheaper changes in the table above before it freezes the grade.

What was not run
----------------

Only the sign-off command's slack, electrical, clock, power and drop checks
ran on the study. Its DRC, LVS, equivalence, gate-level bench,
crossing, structure and grid checks did not run, nor the project's scan-shift,
four-state and equivalence scripts. The floorplan and scan targets were
checked by ``scripts/check_targets.py`` on the study's layout, by hand, with
the release's settings file (all passed, 62.5% utilization). Given
``study/config.mk``, the script failed the routing-layer target, because it
does not follow the file's include of the release's settings. The study's netlist was not proved equal to the RTL. The
800 ps layout was not timed at 870 ps. The build configuration checks in
``make build/study/voqm_study.toml`` were seen to fail on a limits file whose
period did not match and on a settings file whose functional constraint line
did not match.
