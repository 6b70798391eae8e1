Run 27: bench clocks on their own, and two POISON_CLEAR writes that meet
========================================================================

The testbench derived the period of ``fab_clk`` from that of ``tm_clk``
(times 1250/870), so it could run only the release pair. Each clock now has
its own period: ``tm_clk`` from ``+period_ns``, which the sign-off command
adds, and ``fab_clk`` from ``+fab_period_ns``, 1.25 ns by default.
``tb/run.sh`` runs every run at a chosen pair when ``BENCH_TM_PERIOD_NS`` and
``BENCH_FAB_PERIOD_NS`` are set. The ``ecc`` run also gained case P, two
``POISON_CLEAR`` writes that meet in the drain scanner. The RTL, constraints,
flow, sign-off configurations and limits are unchanged. Commits 6566ddb (the
clocks) and 74a51cf (case P). The runs below were made on a branch that held
these two changes on 7e617d5 alone (commits 04385d9 and a5f87a2 there, not on
main), whose testbench, RTL, constraints and sign-off files equal those of
74a51cf.

Runs at other clock pairs
-------------------------

All twelve runs were first run at ``tm_clk`` 0.8 ns with ``fab_clk`` 1.25 ns,
and at ``tm_clk`` 1.25 ns with ``fab_clk`` 0.87 ns. The second pair swaps the
release periods, so ``fab_clk`` leads by the ratio by which ``tm_clk`` leads at
the release clocks, and both periods stay ones at which the design is timed.
Four runs failed::

    0.8 / 1.25 race:      ERROR [26592000] credits of pair 4969 epoch 3: granted 17, released 15, returned 5
    1.25 / 0.87 workload: ERROR [1214000] grant latency 11 cycles, bench bound 10   (up to 19)
    1.25 / 0.87 ahb:      ERROR [800000] ahb: STATUS after a write: register 0x020 reads 0x00000005, expected 0x00000001
    1.25 / 0.87 tm_reset: ERROR [3920000] tm_reset: GRANT_LOST grew by 1513, expected 1471 to 1506

Each was a fault of the bench, not of the design:

* ``race``: queue 0 was bound to pair 4969 and then to pair 4985, both of
  class 1 and epoch 3. A late grant of pair 4969 was still in flight, so the
  bench counted credits owed to the ended binding and matched the new
  binding's dequeue commands to it. Grants sent after the bench saw a binding
  end no longer count as owed, since the design can only return them.
* ``workload``: with ``fab_clk`` faster, the fabric fills the grant FIFO,
  which is read once a ``tm_clk`` cycle, so the grants' latency included the
  wait behind earlier grants. A grant that may wait so is still checked but no
  longer measured. At the release clocks no grant waits.
* ``ahb``: bit 2 of ``STATUS`` (configuration copy in progress) was still set
  from the threshold writes before it, since the copy's handshake takes more
  ``fab_clk`` cycles when ``tm_clk`` is slower. The read now ignores bit 2.
* ``tm_reset``: up to 16 grants wait in the grant FIFO when the reset comes
  and are discarded with it. Grants not yet answered at the assertion now
  count toward the upper bound.

The ``latency`` run printed that its grants fell in 16 of the 80 phase bins
at 0.8 / 1.25 ns. The stretch of ``fab_clk`` meant to move them across the
phases had never acted: the run set it after an edge and the clock generator
cleared it before use, so the phases came only from the drift between the two
periods. The generator now takes the stretch at the rising edge: 74 and 75 of
the 80 bins at that pair in Verilator and the four-state simulator, and 83
and 80 of 87 at the release clocks (82 and 79 before).

Waits for events of the other clock domain were converted between the
clocks, each equal to its old value at the release clocks (``tb/README.rst``
lists them). The clear-to-return delay of cases A and B was measured in a
diagnostic run of ``review`` at the three pairs: 6 or 7 ``tm_clk``
cycles at the release clocks, 6 to 8 at 0.8 / 1.25 ns and 4 at 1.25 / 0.87
ns, which the new rule gives as 7, 7 and 4. Case T's clear reached the
scanner 10, 10 and 8 cycles before the holder's visit.

``tb/run.sh`` then passed at every pair in both simulators (Verilator and the
four-state simulator, 12 runs each, ``BENCH_JOBS=4``):

.. list-table:: Longest latencies over all runs, in tm_clk cycles
   :header-rows: 1

   * - tm_clk / fab_clk
     - Enqueue (bound 8)
     - Grant (bound 11, bench 10)
     - desc / grant per kcycle
     - Runs passed
   * - 0.87 / 1.25 ns (release)
     - 7
     - 9
     - 1000 / 1000 (per fab_clk cycle)
     - 24 of 24
   * - 0.80 / 1.25 ns
     - 7
     - 9
     - 1000 / 1000 (per fab_clk cycle)
     - 24 of 24
   * - 1.25 / 0.87 ns
     - 7
     - 9
     - 1000 / 1000 (per tm_clk cycle)
     - 24 of 24

The same latencies come from each simulator. At 1.25 / 0.87 ns the fabric
was short of grant credits on 1,747 of the 5,747 ``fab_clk`` cycles of the
workload's window, as expected when the design takes at most one grant a
``tm_clk`` cycle.

Case P: two POISON_CLEAR writes that meet
-----------------------------------------

The interface says that the scanner holds one clear at a time, so a clear
that arrives before the previous one has been done replaces it. In the RTL,
``POISON_CLEAR`` and ``ECC_INJECT`` share one handshake crossing, and a second
write waits at AHB until the crossing is free. In ``tm_clk`` each command sets
``poison_pending`` and loads ``poison_queue`` (``voqm_drain.sv``), and the
scanner reads the waiting clear's row only when it starts a row read. With
``CTRL`` 1 and ``HOLDOFF`` 1,000 it waits in idle for 1,000 cycles after each
marking pass. Case P writes both clears 400 cycles into that wait. A
diagnostic ``$display`` in a copy of the RTL, not committed, showed them meet
at each pair, here at the release clocks::

    [30060000] DIAG drain: POISON_CLEAR queue 15 arrives; pending 0 queue 13, poison_mode 0, phase 0
    [30070000] DIAG drain: POISON_CLEAR queue 0 arrives; pending 1 queue 15, poison_mode 0, phase 0
    [30641000] DIAG drain: poison unbind issued for queue 0 (poison_queue 0)
    [30651000] ecc: queue 0 unbound 669 cycles after both clears were written
    [32799000] ecc: queue 15 still bound after the later clear won, 1 drops for uncorrectable state

The scanner's passes over the four bound rows took 39 cycles, 48 for a
marking pass, and the clears arrived about 350 cycles into the wait. The case
checks the return of zero for the later queue, the earlier queue still bound
with its next descriptor dropped for uncorrectable state, and the unbinds
counter against the unbinds that the bench saw. The earlier queue is then
cleared alone and must unbind.

In a scratch copy of the RTL outside the repository, the poison queue
register was loaded only when no clear waited, so that the earlier write
wins::

    -    if (poison_clear_valid) begin
    +    if (poison_clear_valid && !poison_pending) begin
           poison_queue <= poison_clear_queue;

``ecc`` then failed in both simulators with::

    ERROR [32679000] ecc: the later of two POISON_CLEAR writes that met, queue 0, sent no return
    ERROR [34832000] ecc: queue 15 was unbound by the earlier of two POISON_CLEAR writes that met

and passed on the real RTL.

The case keeps both clears away from the scanner's work on the first. A
further diagnostic run at the release clocks, not committed, forced the
second clear into the scanner's input (a pulse that the simulator held for
two cycles) at each cycle around the scanner's take of the first. When it
arrived in the cycle that the scanner captured the first clear's row (queue
15, row 3, slot 3), the scanner issued its poison unbind for queue 12, row 3
with the second clear's slot 0, found that queue not poisoned, and dropped
both clears, so neither queue unbound. When it arrived while the first
queue's unbind was between issue and update, the first queue unbound and the
second clear was dropped. From the cycle of that update on, both queues
unbound in turn. The interface says that a clear arriving before the previous
one has been done replaces it, so in these few cycles the RTL departs from
the interface::

    [30640000] DIAG drain: POISON_CLEAR queue 0 arrives; pending 1 queue 15, poison_mode 1, phase 2
    [30641000] DIAG drain: poison unbind issued for queue 12 (poison_queue 0)
    [30644000] DIAG drain: poison clear of queue 0 done, unbind 0

Two clears written back to back through AHB reached ``tm_clk`` 9 to 13
cycles apart at the three pairs. While passes run back to back the scanner
takes a waiting clear at its next row read, a few cycles after it arrives, and
works on it for about six cycles, so back-to-back writes can fall in that
window. Software that waits for the unbinds counter, as the interface asks,
never meets it. The RTL was not changed, and the window is left to the
design's owner.

Sign-off function checks
------------------------

``signoff run signoff/voqm.toml --only lock,design,bench,coverage,mutants -j 4``
and, after ``make eco1-src``, the same on ``signoff/voqm_eco1.toml``, each with
its own ``--out``, were run on that branch's a5f87a2 and on the unchanged
commit 7e617d5. Release 1.1 printed::

    PASS  bench        16 of 16 items passed, 198 s
    PASS  coverage     3 of 3 items passed, 203 s
    PASS  mutants      2 of 2 items passed, 618 s
    figures: bench_desc_per_kcycle=1000 bench_grant_per_kcycle=1000 bench_enq_latency=7 bench_deq_latency=9 bench_cycles=8471
    SIGNOFF PARTIAL voqm-eco1 (not signed off): 5 passed; not run: gatesim, ...

.. list-table:: Release 1.0 and release 1.1, before (7e617d5) and after (a5f87a2, equal to 74a51cf)
   :header-rows: 1

   * - Figure
     - 1.0 before
     - 1.0 after
     - 1.1 before
     - 1.1 after
   * - desc and grant per kcycle, enqueue and grant latency
     - 1000, 1000, 7, 9
     - 1000, 1000, 7, 9
     - 1000, 1000, 7, 9
     - 1000, 1000, 7, 9
   * - bench cycles of the workload, the shortest and the longest run
     - 8,471 / 4,057 / 59,933
     - 8,471 / 4,057 / 59,933
     - 8,471 / 4,572 / 59,933
     - 8,471 / 4,572 / 59,933
   * - ``ecc`` run cycles
     - 35,934
     - 39,689
     - 35,934
     - 39,689
   * - ``latency`` run cycles
     - 10,717
     - 10,854
     - 10,717
     - 10,854
   * - lines, branches covered
     - 99.48%, 99.16%
     - 99.48%, 99.16%
     - 99.48%, 98.83%
     - 99.48%, 98.83%
   * - mutants caught, all and control
     - 28 of 30, 17 of 20
     - 28 of 30, 17 of 20
     - 28 of 30, 17 of 20
     - 28 of 30, 17 of 20
   * - RTL simulation of the 12 runs
     - 19.4 s
     - 15.3 s
     - 15.1 s
     - 16.0 s

The five figures that ``runs/signoff.csv`` holds for the bench are those of
both rows before and after. The ``ecc`` run grew by case P and the
``latency`` run by its stretched cycles. The simulation times follow the
machine's load. The uncovered lines and branches are the same five, and the
mutant verdicts are the same, with the same five survivors. 19 mutants are
now caught first by another run, because the runs end in another order.

At the release clocks every log of ``tb/run.sh`` is the same as before, in
both simulators, except three: ``ecc`` (case P), ``latency`` (the phase bins
and the cycles that follow) and ``tm_reset``, whose upper bound for
``GRANT_LOST`` now includes 14 credits of grants in flight at the reset::

    < tm_reset: GRANT_LOST grew by 753, grants in the reset window carried 739 to 759 credits
    > tm_reset: GRANT_LOST grew by 753, grants in the reset window carried 739 to 773 credits

The testbench patch of ECO 1 applies to the changed ``tb/`` with line offsets
only, so it was left as it is. ``make eco1-bench`` (``BENCH_JOBS=4``) passed
with the counter testbench, and so did ``make eco1-counter-bench``, the
``signoff validate`` of both configurations and ``make eco1-src``, the function
steps of CI. The function sign-off of release 1.1 above is CI's command at 4
threads instead of 8.

Release 1.1's bench was also run at the two other pairs through ``make
eco1-bench``. At 0.8 / 1.25 ns every run passed, the counter testbench's
included. At 1.25 / 0.87 ns the twelve runs and ``grant_lost_top`` passed in
both simulators, and ``counter_top`` failed in both::

    ERROR [12554000] counter round: pair 3780 still bound

Its round grants the second pair 3 credits, which drains the queue only when
the first injected single error is reported. At this pair a scanner write
removed the first error unseen, so a second try added two packets, and the
queue kept 2 credits of backlog and could not unbind. The fault is in the
counter testbench, which the ECO 1 patch adds. The patch was not changed,
since release 1.1 must keep what it produces. Granting the pair its whole
backlog would remove the dependence.

Not run
-------

Gate-level simulation, the whole sign-off and CI's layout steps were not run
with the first changes, since no RTL or flow file changed, and neither was CI
in one piece. Afterwards, on commit b7929a1, the sign-off command's
``gatesim`` check passed on both releases' synthesized and final netlists
(``--only gatesim``: 24 of 24 items for release 1.0 and for release 1.1), and
CI passed in one piece (run 27's row in the runs table). Pairs
other than the three above were not run. The counter testbench failed at
1.25 / 0.87 ns as said above, and passes at all three pairs since the change
in the next section. Case P does not place a clear while the scanner works on
the previous one, where the diagnostic run found the RTL departing from the
interface.

Counter testbench at tm_clk 1.25 / fab_clk 0.87 ns
--------------------------------------------------

``counter_top`` failed at this pair in both simulators::

    ERROR [12554000] counter round: pair 3780 still bound

Pair 3780 is the second pair of the first counter round. The round granted it
a fixed 3 credits, which is its whole backlog only when the first single error
injected into its queue is reported. The bind and the two descriptors of one
attempt are three 64-byte packets, 3 credits at the credit unit of 64 bytes.
A diagnostic run of a scratch copy in the four-state simulator, with displays that were not
kept, showed the first attempt on queue 1 give no corrected flag, so a second
attempt added two packets. The grant then left 2 credits of backlog, and the
queue could never unbind::

    [1303000] DIAG single error attempt 0 on pair 3780 queue 1, backlog 1
    [1456000] DIAG single error attempt 1 on pair 3780 queue 1, backlog 3
    [2072000] DIAG before grant: pair 3780 backlog 5, pair 2749 backlog 0
    [2163000] DIAG after grant: pair 3780 backlog 2 residual 0

At the other two pairs queue 1 needed one attempt. Queue 0 needed two at all
three pairs, but its grants follow its backlog, so it drained.

The section above put the lost error down to a scanner write, which the
diagnostic run did not bear out. The second descriptor's read of bank 1 found
the damaged word and the decoder corrected it, but the word was forwarded from
a scanner visit of the same queue four cycles ahead. A visit that reads a corrected word leaves it unwritten for the
next stream operation to report, yet the forwarded copy carries no corrected
flag, so the enqueue reported nothing and wrote a clean word::

    [1364000] DIAG inject_done bank 1 s_index 0 s_kind 0
    [1408000] DIAG visit bank 1 index 0 write 0 hold 1
    [1411000] DIAG C enq bank 1 index 0 older 1 read_corrected 1 from_u 0

The ECC corrected flag and counter thus miss a single error that was
corrected whenever a stream operation follows a visit of its queue within the
forwarding window. The interface does not promise that every injected error is
reported, and the testbench notes already say that some give no flag. The RTL
was not changed, and the case is left to the design's owner.

The round now grants the pair the backlog that the reference model holds for
it (``model.pair_backlog``), so it drains whatever number of attempts the
injection needed. Every count that the round checks is still taken from the
bench's own tallies and compared exactly, and the check that all four pairs
unbind is kept. At the release clocks and at 0.8 / 1.25 ns the grant is 3 as
before, and the four-state simulator's ``counter_top`` logs at those pairs
were the same before and after, apart from a warning's line number.
``dequeues_together`` still grants 3 credits on one packet, because its
queues must hold a balance of 2 for the scanner to release against later
packets, and they take no injected error. The testbench patch's notes also
now say that ``ecc`` checks two ``POISON_CLEAR`` writes that meet (case P).

The patch was written again with git diff from ``tb/`` to the edited copy.
The patched copies before and after differ only in those lines, and the patch
now applies without line offsets. The RTL patch is unchanged, so release 1.1's
RTL, netlist and layout are unchanged. The tag ``v1.1`` keeps the former
counter testbench, which still fails at this pair.

.. list-table:: Release 1.1's bench through ``tb/run.sh`` (``BENCH_JOBS=4``), Verilator and the four-state simulator
   :header-rows: 1

   * - tm_clk / fab_clk
     - Twelve runs
     - ``counter_top`` before
     - ``counter_top`` after, cycles
     - ``grant_lost_top``
   * - 0.87 / 1.25 ns (``make eco1-bench``)
     - 24 of 24
     - passed
     - passed, 10,278
     - passed
   * - 0.80 / 1.25 ns
     - 24 of 24
     - passed
     - passed, 10,809
     - passed
   * - 1.25 / 0.87 ns
     - 24 of 24
     - failed in both, 17,719
     - passed, 9,863
     - passed

The latencies were 7 and 9 in every run at every pair. At 1.25 / 0.87 ns the
first round's unbinds counter now reads four unbinds where it read three, and
the run no longer waits 8,000 cycles for the stranded queue. Each call of
``tb/run.sh`` took about 9 minutes, nearly all of it the two Verilator builds.

On release 1.0's RTL (the patched copy with the RTL patch left out, at the
release clocks) the counter testbench failed as it did in run 25, with 106
errors in ``counter_top`` and 8 in ``grant_lost_top`` in each simulator::

    ERROR [1924000] counter descriptors: register 0x00000000 after 0xffffffff plus 1, expected 0xffffffff
    ERROR [578000] counter GRANT_LOST: register 0x00000000 after 0xffffffff plus 1, expected 0xffffffff

``signoff run signoff/voqm_eco1.toml --only lock,design,bench -j 4`` passed
with the figures of the function sign-off above (1000, 1000, 7, 9 and 8,471
cycles). It does
not run the counter testbench, and the sign-off coverage and mutant checks do
not see it, so neither was run again. The run on release 1.0's RTL was made at
the release clocks only, and CI was not run in one piece.
