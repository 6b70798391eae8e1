Run 37: release 2.4, hold-offs counted behind the request link
===============================================================

Release 2.3 counted the hold-offs that keep a pair's epoch from coming round
from events inside the block: the scanner's two idle visits and the count of
a ``POISON_CLEAR``. The fabric's answer window runs from a request's
departure at the port, and a status request can wait in the request FIFO for
as long as the fabric holds back request-link credits. With the link held,
the clear's unbind and fifteen unbinds of empty bindings came while the first
binding's status still waited, the seventeenth binding came round to the same
epoch, and the grant that answered the status was applied to it.

The mend changes RTL, so release 2.4 is a layout of its own from synthesis to
GDS, with release 2.0's outline, floorplan, pins, constraints, layout settings
and spare cells.

Mend
----

The request generator has two request-link fences (commit 9c9c467). A fence
waits eight cycles for the statuses of the operations then updating, then for
the statuses queued at that point to leave the status queue, in order, and
then for the request FIFO's read pointer, as the ``tm_clk`` side sees it, to
pass the last of them; a flush of the FIFO ends it too. The scanner starts
one at the end of each marking pass and counts its hold-off only once it has
ended, and a clear's count starts behind the other. A visit that sends a
status (an unsent one, or a resend after a ``fab_clk`` reset) restarts the
queue's idle age at its status stage, so a status queued after a fence
started gets a hold-off of its own. The age restart is carried to an
operation that forwarded from the visit, and an assertion holds that a visit
never forwards from a visit one or two ahead.

Review of the mend
------------------

A review that read the RTL and documents (no simulation) found no way for a
status to leave less than one hold-off before its binding's unbind, and three
faults (design review rows L1 to L3). With the first version, idle time stood
still while the fence ran, so at ``HOLDOFF`` 1,024 or less no pass of any
kind started while the link was held (L1). One status held by the link stops
every idle unbind and every clear's count (L2); an exact fence would need the
place of each queue's last status in the FIFO, so the interface states it.
The documents still described the old counting (L3).

L1 took two more versions (commit 5c35757). Starting passes that only release
and resend whenever the fence had not ended also started one right after
every marking pass, which moved the marking passes off their hold-off spacing,
and ``review`` case E and ``exhaust`` case T failed in Verilator. Waiting
1,024 cycles of fence first left ``credits`` case R's unsent status unsent
while the link was held (four-state simulator). The passes now start once the
fence has run for 256 cycles, which a fence does only while the link is held.

Testbench
---------

``credits`` case S drives the failing input: eight pairs bind, the fabric stops the
request-link credits, a pair binds with 2,000 bytes and its status waits,
its queue is poisoned and cleared, fifteen zero-length descriptors and one of
2,000 bytes follow, and the link then gives one credit at a time until the
held status has left, with a grant of its demand at once. On release 2.3's RTL
(b777a63) it fails in both simulators::

    ERROR [49933000] credits S: grant of pair 5369 epoch 1 answers the status of the first binding (queue 17), held 12476 cycles in the block, but released 32 credits in a dequeue command of queue 17 epoch 1 9 cycles later, with the pair on binding 17 (queue 17, epoch 1)

On release 2.4's RTL the clear does not unbind while the link is held, the
later descriptors are dropped with reason 3, and the grant comes back::

    credits S: grant released 0 credits in 0 dequeue commands, returned 1 times, GRANT_LOST grew by 0

``credits`` case R's third loop expected a drained queue to unbind while the
link was held and its waiting status to be dropped. Under the new interface
the unbind comes after the link resumes: it now checks that the binding
stays bound while the link is held, that the pair's one status of zero
demand goes out, and that the unbind's return follows within three passes
and two hold-offs (317 to 478 cycles after the last status left, bound 918).
``review`` case S's comments and message now say that the unbind comes after
the link resumes; its checks are unchanged.

The state bank's unit bench follows the age restart and fails on release
2.3's bank with seeds 1 and 3. It keeps visits of one queue four cycles apart,
as the scanner does, and its model now poisons on a visit's uncorrectable read
and follows the clear's check, which its random forced unbinds with and without
leave now reach; all 16 core unit runs pass, and the 28 unit runs pass.

All twelve bench runs passed in the four-state simulator on commit 5c35757
at 0.8 / 1.25 ns. The Verilator runs are those of the sign-off below.

Layout
------

Every layout of the mend had one or two gcell edges one track over their
adjusted capacity at the last global route, each with a free track, and no
router marker after detailed routing. The edge moved with each netlist. With
M2's reserve at 20% and 15% the first netlist left two edges, each in dense
logic with a ``tm_clk`` leaf among its nets; at 10% and 5% the next netlist
left one, at the same gcell (51.9, 112.9) um both times. Global routes of one
placement outside the flow gave that edge again with M3 or M4 at 10% and with
the clock on M3 to M7 or M2 to M7, and none without timing loaded. The reserve
stays at release 2.3's 20%, and the edge of the final netlist, on M3 at
(183.5, 86.1) um north of state macro 0, is listed in ``signoff/pending``.

.. list-table:: Layout of release 2.4 (5c35757) against release 2.3 (run 36)
   :header-rows: 1

   * - Figure
     - Release 2.3
     - Release 2.4
   * - Cells after synthesis
     - 70,225
     - 70,306
   * - Flops on scan chains
     - 15,196
     - 15,235
   * - Utilization over the L core
     - 62.78%
     - 62.82%
   * - Setup at SS, flow / sign-off
     - +5.6 / +11.3 ps
     - +7.2 / +13.4 ps
   * - Hold at FF, sign-off
     - +8.2 ps
     - +8.0 ps
   * - Global-route overflow, router markers
     - 0, 0
     - 1 edge of one track (listed), 0
   * - Hold buffers, own count
     - 2,654 (261 scan inputs, 210 ports, 164 macro inputs)
     - 2,399 (273 scan inputs, 128 ports, 48 macro inputs)
   * - Macro clock lead at SS, macro input hold slack at FF
     - 4.5 to 40.2 ps, 16.6 to 53.2 ps
     - 9.4 to 44.7 ps, 13.9 to 65.4 ps
   * - SLVT share
     - 11.9%
     - 12.9%

The project's own checks passed on that layout: routed result against the
pending list (which names the edge), floorplan and scan targets, the scan
shift through 16 chains of 15,235 flops, four-state power-up of the RTL and
both netlists, equivalence of the timing ECO netlist with the RTL (proved in
48 s), the clock report, the withdrawn macro and the SLVT share. Each layout
took about 11 minutes at 4 threads, and the timing ECO stage changed no cell.

Sign-off
--------

``signoff run --only logic,timing,layout --record`` on the layout of 5c35757
in ``main``'s build renewed the record (commit 2d508e9; SIGNOFF PARTIAL, 19
passed). ``make release`` from a clean clone of 9dd7bdc, with an empty build
folder, then rebuilt the layout byte for byte (``final.def`` sha256
4a9b6729..., ``eco.def`` e900f8ba..., as on ``main``), ran the project's own
checks, which passed with the pending list naming the one global-route edge,
and gave::

    PASS  mutants      2 of 2 items passed, 2595 s
    figures: ... synth_cells=70306 ... power_mw=267.01 period_ns=0.8 setup_slack_ns=0.013397 hold_slack_ns=0.008031 ...
    SIGNOFF PASS voqm_1g25: 29 passed; not applicable: lock, frozen, antenna, levels, faults

It took 59 min 14 s at 8 threads, beside CI. The clone stood where the locked
limits are out of reach, so ``lock`` had nothing to compare there; ``signoff
run --only lock`` in ``main`` passed. Coverage is 99.7% of lines and 99.1% of
branches. The mutants caught 26 of 30 and 16 of 20. Three survivors were new,
in the fence's logic: 6 (fence 1's phase), 109 (the scanner's fence count)
and 101 (the flag of a marking pass in the scanner's idle phase, which the
ports cannot show). ``credits`` case J followed (commit ef1545e): with the
link held for about 1,900 cycles it checks that scanner releases keep coming
once the link's wait has lasted 256 cycles and that a ``POISON_CLEAR``'s
return leaves at least ``HOLDOFF`` after the last held status. On hand-made
copies of 6 and 109 it fails in both simulators at three clock pairs::

    ERROR [47192000] credits J: packet sent on cycle 474 of the held link released 280 cycles later, bound 100 since passes run back to back
    ERROR [50572000] credits J: POISON_CLEAR of queue 31 returned 1705 cycles after the last held status left, bound 692

``make release`` from a clean clone of ef1545e, placed where the locked
limits are in reach, rebuilt the same layout byte for byte and gave::

    PASS  mutants      2 of 2 items passed, 2829 s
    SIGNOFF PASS voqm_1g25: 30 passed; not applicable: frozen, antenna, levels, faults

It took 64 min 22 s at 8 threads, beside CI. Coverage is 99.7% of lines and
99.1% of branches, and the mutants caught 27 of 30 and 17 of 20. The
survivors are 12, 15 and 30 of the whole draw and 90, 100 and 101 of the
control draw. The bench's Verilator runs took 46 s together inside the
sign-off command, over the 40 s that the specification gives. The figures are
those of the first run: setup +13.4 / +142.7 / +206.6 ps at SS / TT / FF,
shift +578.6 ps, hold +16.2 / +12.0 / +8.0 ps, port skew 10.0 ps (tm_clk) and
3.6 ps (fab_clk) at SS, 267.0 mW (231.9 mW in the macros) and a static drop of
1.80% / 1.36% (estimates).

CI
--

``env HOME= sh .ci/run`` on a clean clone of 9dd7bdc passed in 45 min 37 s
(2,737 s), against the aim of 30 minutes, beside the release run. Its function
lane's mutant check gave the same survivors as the release run.

The same command on a clean clone of ef1545e, with case J, passed in 50 min
45 s (3,045 s), beside the second release run: function lane 729 s for lock,
design, bench, coverage and mutants, 2,225 s for the counter testbench in both
simulators, 84 s for the formal check; layout lane 604 s for the layout, 261 s
for the own checks, 164 s for the hand-off views, 413 s for the planted faults
and 463 s for the early check. Its mutant check caught 27 of 30 and 17 of 20;
6 and 109 no longer survive.

What was not run
----------------

The bench ran at the release clocks, except ``credits``, which also passed at
0.87 / 1.25 and 1.25 / 0.87 ns in the four-state simulator. No model covers
the fence, and ``make model`` was not run again, since no model changed. At
four banks the bench was not run.
