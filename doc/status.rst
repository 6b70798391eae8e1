Project status
==============

This page keeps the longer status of the block: what the RTL freeze fixed,
what is closed and what is open, each with the run that shows it. The runs
are in ``runs/README.rst``.

Release 2.4
-----------

Release 2.4 is the 1.25 GHz grade laid out anew from RTL that mends a way,
found in release 2.3, in which a pair's epoch could come round while a
grant of an earlier binding was still due (run 37). A status request could
wait in the request FIFO for as long as the fabric held back request-link
credits, while the hold-offs that space a pair's binds were counted inside the
block, so sixteen binds could pass before the status left and its grant was
then applied to the seventeenth binding. The scanner's hold-off and a clear's
count now run behind a request-link fence, which ends once every status that
the block held at its start has left at the port, and a visit that sends a
status starts the queue's idle age again (``doc/design_review.rst``, rows V4
and L1 to L3). The outline, pins, floorplan, constraints, layout settings and
spare cells are release 2.0's.

Closed in release 2.4: row V4, with a testbench case that fails on release
2.3's RTL (``credits`` S), the review's findings L1 and L3, and the bench
cases that followed the interface's new rule (``credits`` R, ``review`` S).

Open in release 2.4:

* One gcell edge stays one track over its adjusted capacity at the last
  global route, with a free track on it and no router marker; it is listed in
  ``signoff/pending`` (run 37).
* While the fabric holds back request-link credits with a status waiting in
  the block, no queue is unbound, also a queue with nothing outstanding, so
  with the link held for long the pool can run out (row L2). The interface
  states it.
* No model checks the request-link fence or the age restart; the argument for
  them is the specification's, with the testbench's cases.
* Survivors 12, 15, 30, 90 and 100 of the sign-off command's draw on release
  2.4's RTL are caught by no test, and survivor 101, in the scanner's idle
  phase, cannot be seen at the ports (``tb/README.rst``, Mutant survivors).
  Survivors 6 and 109 of the fence's logic are caught by ``credits`` case J,
  in both simulators at three clock pairs, and the release run's draw no
  longer leaves them (run 37).
* The twelve Verilator runs took 46 s inside the release run's sign-off
  command, over the specification's 40 s (run 37).
* The testbench of release 2.4 ran at the release clocks, except the
  ``credits`` run, which also passed at 0.87 / 1.25 and 1.25 / 0.87 ns in the
  four-state simulator (run 37).
* CI took 50 min 45 s in run 37 on ef1545e, against an aim of 30 minutes,
  beside the release run; the counter testbench took 2,225 s of it. CI was
  not timed alone.
* The items of release 2.3 below stay open, except row V4 and the testbench
  item of release 2.3's clocks.

Release 2.3
-----------

Release 2.3 is the 1.25 GHz grade laid out anew from RTL that mends two ways
in which a grant's credit still went astray in release 2.2 (run 36). After a
``tm_clk`` reset alone, grants that arrived during the wait for the answer
window were discarded and counted in ``GRANT_LOST``, and are now returned.
A ``POISON_CLEAR`` unbound its queue with no hold-off, so rounds of poison,
clear and bind could bring a pair's epoch round inside the answer window; its
unbind now waits a hold-off after the scanner first finds the queue poisoned
(``doc/design_review.rst``, rows G1, G2 and V1 to V4). The outline, pins,
floorplan, constraints, layout settings and spare cells are release 2.0's.

Closed in release 2.3: both departures, each with a testbench case that fails
on release 2.2's RTL (``tm_reset`` W, ``ecc`` C), the review's findings V1 to
V3, the scanner model of the new clear sequence (``make model``), the layout
with no global-route overflow and no router marker, and the project's own
checks (run 36).

Open in release 2.3:

* A status request that waits in the block while the fabric holds back
  request-link credits leaves later than the hold-off, counted inside the
  block, assumes (row V4). Found by reading, not shown in simulation.
* A double error in the epoch bits of a poisoned word gives the poison mark of
  a scanner visit, and with it the clear's credit return and the pair's next
  binding, another epoch (row M3). The interface states it.
* Seven mutant survivors of run 36 (four in one draw, three in the other) are
  caught by no test,
  one of them (a syndrome bit of one bank's correction compare) out of reach of
  ``ECC_INJECT``, which flips stored bits 0 and 1 only.
* At four banks the ``review`` run fails in case E, which assumes eight state
  macros.
* After a ``fab_clk`` reset, the wait after a later ``tm_clk`` reset can count
  from the ``tm_clk`` copy of ``HOLDOFF`` of before that reset for a cycle or
  two, until the new copy lands (found by reading the RTL, not simulated);
  the wait is then longer, never shorter.
* The counter testbench reaches inside the design, so the sign-off command's
  coverage and mutant checks do not see its cases I and J.
* The testbench of release 2.3 ran at the release clocks only, not at
  0.87 / 1.25 or 1.25 / 0.87 ns.
* CI took 46 min 52 s in run 36, against an aim of 30 minutes, while the
  release run shared the machine; the counter testbench took 2,027 s of it.
  CI was not timed alone.
* The twelve Verilator runs took 43.2 s inside the release run's sign-off
  command, over the specification's 40 s; pinned to one CPU one after another
  they took 35.5 s (run 36).
* The macros' clock lead over the registers that feed them is 4.5 to 40.2 ps
  at SS, short of the plan's 60 ps (17.6 to 76.9 ps in release 2.2), with
  macro input hold slack 16.6 to 53.2 ps at FF; the cause was not studied in
  run 36.
* The items of earlier releases below that release 2.3 does not mend stay
  open: the five mutant survivors that the ports cannot show, the bounded
  proof of the crossing FIFO's reset handshake, and the estimates that rest
  on the SRAMs' typical-only views.

Release 2.2
-----------

Release 2.2 is the 1.25 GHz grade laid out anew from RTL that mends six
departures of release 2.1 (run 35). The RTL in ``rtl/`` is release 2.1's
(release 1.0's frozen RTL with the patches of ECO 1 and ECO 2 folded in) with
those mends and the two fixes that the review of the mends asked for
(``doc/design_review.rst``, rows P1 to P6 and M1 to M5). The outline, pins,
floorplan, constraints, layout settings and spare cells are release 2.0's.

Closed in release 2.2: the six departures of release 2.1, each with a
testbench case that fails on release 2.1's RTL (``doc/design_review.rst``,
rows P1 to P6), the two faults that the review of the mends found (M1, M2),
the layout with no global-route overflow and no router marker, the project's
own checks, and the interface's two false statements and eight gaps on
early grants, echoed epochs, waiting injections, scanner rates, the answer
bound, empty queues and the poison clear (run 35).

Open in release 2.2:

* A double error in the epoch bits of a drained queue's word gives the poison
  mark of a scanner visit, and with it the clear's credit return and the
  pair's next binding, another epoch (row M3). The interface states it.
* Eight mutant survivors of run 35 (four in each draw) are caught by no
  test, one of them (a syndrome bit of one bank's correction compare) out of
  reach of ``ECC_INJECT``, which flips stored bits 0 and 1 only.
* At four banks the ``review`` run fails in case E, which assumes eight state
  macros.
* After a ``fab_clk`` reset, the wait after a later ``tm_clk`` reset can count
  from the ``tm_clk`` copy of ``HOLDOFF`` of before that reset for a cycle or
  two, until the new copy lands (found by reading the RTL, not simulated);
  the wait is then longer, never shorter.
* The protocol models were not rerun for release 2.2 (``make model``, outside
  CI); the mends change no message of the models and no stage of the
  pipeline model, but the wait after a ``tm_clk`` reset is not in them.
* The counter testbench reaches inside the design, so the sign-off command's
  coverage and mutant checks do not see its cases I and J.
* The items of earlier releases below that release 2.2 does not mend stay
  open: the five mutant survivors that the ports cannot show, the bounded
  proof of the crossing FIFO's reset handshake, and the estimates that rest
  on the SRAMs' typical-only views.

RTL freeze
----------

The RTL is frozen. Its files in ``rtl/`` last changed in commit 1dc53f8, and
the freeze is declared at commit 0f17ffe, which holds the outline that 62%
starting utilization over the L core gave:

.. list-table::
   :header-rows: 1

   * - Outline
     - Value
   * - Bounding box
     - 281.88 x 176.04 um, 49,622 um\ :sup:`2`
   * - Notch, north-east corner
     - 112.75 x 70.47 um
   * - L core
     - 40,889 um\ :sup:`2`, 62.0% utilized at placement by 25,363 um\ :sup:`2` of cells and macros

The flow takes the box from ``FROZEN_OUTLINE`` in ``flow/config.mk`` and
prints beside it the box that the netlist would give. The locked limits hold
the die area between 49,621 and 49,623 um\ :sup:`2`. A later RTL change needs
a reason from a report, a review or a failing test.

Release 2.0 RTL freeze
----------------------

Release 2.0, the 1.25 GHz grade, is frozen on release 1.1's RTL (``rtl/``
with ``eco/rtl.patch``), with no change for margin. Its first full pass, from
synthesis at 800 ps to the timing ECO stage, met setup and hold with no
overflow at commit 3b508e0, and the whole sign-off command passed on that
layout (run 29). None of the margin changes that the study listed was taken,
because the grade's own paths do not call for one. The grade keeps the
released outline. Utilization over the L core is 62.5% at the floorplan and
62.9% with the spare cells, and the grade's floorplan check bounds it
between 62% and 66% (``GRADE_UTILIZATION`` in ``grade/grade.mk``), because
release 1.0's RTL freeze fixed the outline and the grade's cells fill it a
little more.

Closed
------

* Specification, interface and review table (``doc/``), and the four
  Murphi models, which pass (``make model``, outside CI).
* Full-size RTL with all 25 macros and ``NUM_BANKS`` = 8 (run 01), and the
  testbench, whose 12 runs pass in Verilator, in the four-state simulator and
  on both gate-level netlists.
* The layout flow from RTL to GDS on the L floorplan, with scan chains
  ordered by clock leaf after the tree (run 17), both corners, routing on M2
  to M7, the ECO stage and the hand-off views (run 15).
* The floorplan change of run 16: the reverse map in the south-east corner,
  the state row opening to the west, and the map rows' centres thinned in
  global placement. Global-route overflow fell from 278 gcell edges to 2.
* Constraints by mode, one file for ``func`` and one for ``shift`` over shared
  files arranged by clock and interface (run 19).
* The whole sign-off command, SIGNOFF PASS in both modes at SS, TT and FF on
  the new layout (run 22), with the sign-off figures renewed for the
  testbench of run 20 (run 23).
* The project's own checks: floorplan and scan targets (chains read from the
  ECO layout), withdrawn macro, SLVT share, scan shift, four-state power-up,
  equivalence, clock skew and insertion at the port registers, macro clock
  lead and input hold, hold buffers by kind, the abstract check of the
  hand-off LEF, and the routed-result check against the pending list, which
  now counts the overflow of the last global route. Each has a test that
  plants a fault.

* ECO 1 for release 1.1: the event counters and ``GRANT_LOST`` stop at all
  ones. The frozen RTL and scripts still rebuild release 1.0's database, and
  the change is a pair of patches in ``eco/`` with a layout stage on that
  database (``make eco1``) and a sign-off configuration of its own with a
  ``[frozen]`` table and goals on the patch's size (run 25). Release 1.1 is
  commit b6c2afc, tagged ``v1.1``, whose clean-checkout ``make release``
  gives SIGNOFF PASS under the release bars (run 26).
* The testbench runs each clock at its own period, so every run can be made
  at any clock pair (``BENCH_TM_PERIOD_NS`` and ``BENCH_FAB_PERIOD_NS`` for
  ``tb/run.sh``). All twelve runs pass in both simulators at the release
  clocks, at 0.8 / 1.25 ns and at 1.25 / 0.87 ns, with enqueue and grant
  latencies of 7 and 9 cycles at each. Case P of the ``ecc`` run makes two
  ``POISON_CLEAR`` writes meet in the drain scanner while it waits between
  passes, and fails on a copy of the RTL in which the earlier write wins.
  Both releases' function checks give the figures of ``runs/signoff.csv``
  again (run 27).
* The 800 ps study: release 1.1's RTL, synthesized and laid out at
  ``tm_clk`` 800 ps in the same outline, passes the sign-off command's slack,
  electrical, clock, power and drop checks, with +16.6 ps of setup at SS in
  the update stage, 267.0 mW and 1.80% drop (estimates). 1.25 GHz is within
  reach with no RTL change, and the record lists the changes that would widen
  the margin (run 28). The study signs nothing off.
* Release 2.0, the 1.25 GHz grade: release 1.1's RTL laid out anew at
  ``tm_clk`` 800 ps in the released outline, with its own constraints,
  settings and build folder (``grade/``, ``build/grade``), 1,160 spare cells
  in 14 clusters fixed before placement, no global-route overflow and no
  router marker. The whole sign-off command on ``signoff/voqm_1g25.toml``
  gives SIGNOFF PASS with +12.2 ps of setup at SS, and the project's own
  checks pass on its layout (run 29). Release 2.0 is commit 2c959f9, tagged
  ``v2.0``, whose clean-checkout ``make grade-release`` gives SIGNOFF PASS
  under the release bars, and its hand-off views each load in a fresh
  session (run 30). Release 1.1's ``make release`` still gives SIGNOFF PASS,
  with both releases' databases byte for byte as before (run 30).
* The floorplan and scan target check reads the settings files that a
  settings file includes, and takes a utilization bound of its own for the
  grade. Its test shows that the old check passed a settings file whose
  included file set the routing layers wrong.

Open
----

* Two gcell edges, one track each, stay over capacity at the last global
  route, both at the notch's inner corner (run 16). They stand in
  ``signoff/pending`` under ``overflow``. Detailed routing leaves no marker.
* Five macros lead the registers that feed them by less than 45 ps at SS:
  state banks 0, 2 and 3 (23.2 to 39.1 ps) and grant-map macros 6 and 7 (35.4
  and 36.6 ps). The other 20 lead by 46.2 to 66.1 ps. Three attempts at the
  tap choice did not help (run 18). The ECO 1 layout keeps the clock tree,
  and the same five lead by 23.2 to 39.1 ps (run 26). Hold at every macro
  input passes, with 31 hold buffers on macro inputs.
* Figures on paths through the SRAMs, power and IR drop are estimates, since
  the macros have a typical timing view only. Sign-off adds the
  specification's 4 mW and 5 mW for each macro to the macros' own Liberty
  power, so the drop is judged at about twice the macro power that the
  specification gives (213.5 mW against 108 mW).
* Two of the 30 mutants and three of the 20 in control logic survive the
  bench (run 20); ``tb/README.rst`` gives the reason that the ports do not
  show each.
* The crossing FIFO's reset handshake has a bounded formal check of 100
  steps from power-up (``make formal``, in CI), which reaches the first
  transfers but no reset during traffic. The old 60-step check ended before
  the first read. No unbounded method gave a verdict (run 21,
  ``tests/unit/formal/README.rst``).
* The sign-off command's DRC deck samples part of the die's windows, and its
  RTL check rests 480 of the 15,062 registers' next states on random runs
  (0 differences in 64 runs of 20,000 cycles).
* The design is flat, so flat timing across a hierarchy does not apply.
* The hand-off LEF blocks the notch on every layer, so a chip that puts the
  packet buffer controller into the notch must allow that overlap, and the
  timing models leave out the cross-clock bounds (run 15).
* The counter testbench of release 1.1, which deposits start values into the
  counter registers, runs outside the sign-off command (``make eco1-bench``,
  and ``make eco1-counter-bench`` in CI), because the command's bench may not
  reach inside the design and its mutant check cannot build such a bench. The
  command's coverage and mutant checks therefore judge the stop at all ones
  only through the main bench, which never reaches the top of a counter. Two
  mutants of the draw fell on counter logic, the counters' reset and bit 4 of
  ``GRANT_LOST``'s next value, and the main bench caught both through normal
  counting; none changed only the stop at all ones (run 26).
* The RTL departs from the interface when a second ``POISON_CLEAR`` reaches
  the drain scanner in the few cycles in which the scanner works on the first.
  A diagnostic run that forced the second clear into the scanner, not
  committed, found two windows at the release clocks. In the cycle in which
  the scanner captured the first clear's row, it issued the poison unbind for
  a queue with the first clear's row and the second clear's slot (queue 12,
  not poisoned), so both clears were dropped; had that queue been poisoned,
  it would have been unbound. While the first queue's unbind was in flight,
  the second clear was dropped. The interface says that the later clear
  replaces the earlier. Two clears written back to back through AHB reach the
  scanner 9 to 13 cycles apart and can fall in these windows, while software
  that waits for the unbinds counter before the next clear, as the interface
  asks, never does. Case P covers clears that meet while the scanner waits,
  where the RTL gives the interface's outcome. The RTL is left as released,
  since releases 1.0 and 1.1 must not change (run 27).
* A single error that the ECC corrects goes unreported (no corrected flag
  and no count) when a descriptor or grant takes its queue's word forwarded
  from a scanner visit a few cycles ahead. The visit leaves a corrected word
  unwritten for the next stream operation to report, but its forwarded copy
  carries no corrected flag. A diagnostic run found it behind the counter
  testbench's failure at 1.25 / 0.87 ns. The interface does not promise that
  every injected error is reported, and the RTL is left as released (run 27).
* A ``POISON_CLEAR`` of a queue that is not bound (``voqm_drain.sv``, line
  360) is one of the five branches that no run reaches, by the sign-off
  command's coverage check (run 27).
* The ECO patch is chosen on simulated words and proved afterwards by the
  sign-off command's equivalence checks and by ``make equiv-eco1``. The words
  are biased towards rare cases, but a wrong choice is caught only by those
  proofs, two of which failed on the way (run 25).
* The ECO's incremental global route writes no congestion report, so the
  overflow item of the routed-result check reads release 1.0's last global
  route for the ECO layout.

Open in release 2.0
-------------------

* Both departures of the RTL from the interface above stay in release 2.0,
  which keeps release 1.1's function. Its spare cells are sized to take
  sketched fixes of both as a metal-only ECO, which has not been made (run
  29, ``doc/integration.rst``).
* The testbench is locked for the grade as it stood for release 1.1, so its
  weaknesses stand:

  * The ``ahb`` run reads ``STATUS`` without bit 2 after a write to it at
    every clock pair, although only a pair in which ``tm_clk`` is the slower
    clock needs that, because the copy of the threshold then takes longer in
    ``fab_clk`` cycles. At the release pairs this check is weaker than it
    was before run 27.
  * At 800 ps the bench no longer catches control mutant 109
    (``u_fabric_link.u_grant_fifo.wr_flush_req`` stuck at 0 where the write
    side drops its flush request), which ``fab_reset`` catches at 870 ps. The
    grade's mutant check passes with 16 of 20 control mutants caught, where
    release 1.1 has 17 (run 29). Release 2.1's testbench catches it with
    ``fab_reset`` case K (run 34).

* The update stage keeps +12.2 ps of setup at SS, on a cell path from the
  older-operation register through the forwarding mux and the byte add. No
  RTL change was taken for margin, since the grade closes without one, and
  every class that starts or ends at a macro, whose figures rest on the
  typical-only views, keeps 39.9 ps or more (run 29).
* The grade's global route met the notch-corner edge of release 1.0 (one
  track on M2) at 8 threads and not at its pinned 4 threads. No change of its
  own mends that edge, so a new placement could bring it back, and the
  routed-result check would then fail (run 29).
* Three macros lead their feeding registers by less than 45 ps at SS: state
  bank 1 (17.0 ps), the enqueue-map macro 7 (40.4 ps) and state bank 2
  (44.2 ps). Hold at every macro input passes (run 29).
* The sign-off figures of power and drop are estimates, as for the releases,
  with the macros at 4.35 mW and 5.44 mW each.

Release 2.1
-----------

Release 2.1 mends D1, D2 and D3 as a metal-only ECO on release 2.0's
layout (run 32). It gave SIGNOFF PASS under the release bars at commit
c7cecbf (run 33) and again from a clean clone of commit 28702e6, tagged
``v2.1``, with the project's own checks passing first (run 34). Run 34 also
made the own equivalence run prove the ECO netlist, by naming the spare flops
that took the visit marks after their registers, added ``fab_reset`` case K,
which catches control mutant 109, and mended ``counter_top``. Open in
release 2.1:

* The frozen check cannot hold M1 (a tool item). The mask comparison finds
  M1, V7, M8, V8 and M9 unchanged.
* ``counter_top`` relies on the scanner waiting until its next marking pass,
  which the design does and the interface does not promise. If that changes,
  the case fails rather than passes.
* Case V aims only descriptors at the offset of one cycle behind the visit.
  Grants reach it only in the sweep (3 to 5 a clock pair).
* The counter testbench of release 2.1 runs in ``make eco2-bench`` and not in
  CI, where only release 1.1's counter testbench runs.
* CI took 42 min 7 s on ``v2.1``, against an aim of about 30 minutes. Its two
  lanes take about as long as each other, so only shorter steps would help
  (run 34).
* The corrected counter is checked exactly only in the testbench's directed
  cases. Over a whole run it is held between the flags seen and the errors
  posted.
