Run 21: formal check of the crossing FIFO reset handshake
=========================================================

The reset handshake of ``voqm_async_fifo`` had a bounded check of 60 steps
(``abc bmc3``, free clocks, resets of at least 3 cycles after power-up). It
passed in 32 s on one core. A cover run of the same harness (``smtbmc``,
yices, 5.5 minutes) then showed that no entry can be read before step 93: it
searched steps 0 to 92 and found the first read at step 93. The 60-step check
therefore ended inside the power-up handshake, and its order and credit
assertions never acted on a transfer.

The check was rebuilt in commit db435a6. The writer marks two entries among
unmarked ones, which catches any reorder, replay or invented entry because the
FIFO never looks at its data, and the harness now also checks credits and
discards for each marked entry. The design is flattened before the proof, since
without it a failure found by ``abc bmc3`` did not replay
(``Yosys witness signal mismatch for dut.rd_pop[0]``) and the run ended in
ERROR instead of FAIL. A second task claims that the second marked entry is
never read and must be refuted within the bound. Commit 03f35ab adds the
planted fault: a copy of the FIFO without the 31-cycle hold-off after
overlapping resets.

.. list-table::
   :header-rows: 1

   * - Figure
     - 60-step check
     - Commit db435a6
   * - Bound
     - 60 steps
     - 100 steps
   * - First read inside the bound
     - none
     - step 93; second marked entry read at step 95 (``reach`` task)
   * - Time on one core
     - 32 s
     - 79 s (``bmc``), 32 s (``reach``)
   * - Planted fault
     - none
     - no hold-off: credit check fails at step 23

``make formal`` gave::

    formal: PASS: no assertion fails within 100 steps
    formal: PASS: the second marked entry is read at fifo_reset.sv:139.5-139.75 step 95

The bound covers the power-up handshake and the first transfers, but no reset
during traffic, because the first entries are read at step 93 and a handshake
after a later reset takes longer than the steps that remain.
Three broken copies of the FIFO showed no failure within the bound, so the
check cannot tell them from the RTL: a read-side acknowledge that leaves the
read pointer as it is (passed 100 steps), a read side that takes the write
request from the second synchronizer flop instead of the third (no failure up
to step 100), and a write side that takes the acknowledge from the second flop
(no failure up to step 104). Whether the last two are faults at all is not
known.

A bounded check that starts from an idle FIFO with both sides running, all
synchronizers settled and the hold-off over, a state that power-up reaches,
would reach resets during traffic. It was tried and reached only 24 steps in
82 s, too few for one handshake, so it was not kept.

Unbounded proof
---------------

No unbounded proof was completed, and the handshake stays open in the README.
These attempts were run on one core each and stopped without a verdict:

.. list-table::
   :header-rows: 1

   * - Method
     - Model
     - Outcome
   * - ``abc pdr``
     - harness with marked entries, all checks
     - no verdict after 12 minutes (frame 37)
   * - ``abc pdr``
     - credit check alone
     - no verdict after 24 minutes
   * - ABC ``int``, ``reach``, ``&reachy``, ``dprove``, ``&gla`` then ``pdr``
     - harness with marked entries
     - ``int`` stopped at its 700 s limit, ``reach`` exceeded its 50,000-node BDD limit, ``&reachy`` gave nothing in 700 s, ``dprove`` left it undecided after 83 s, ``&gla`` then ``pdr`` gave nothing before it was stopped
   * - ``abc pdr``, ABC ``int``
     - control only, pointers and storage cut free, checking that a side withdraws its request only while the other side has not moved since its last clear
     - no verdict (``pdr`` 16 minutes, ``int`` 5 minutes)
   * - k-induction, ``smtbmc`` with yices, depth 30 to 66
     - about 40 invariants written into a copy of the harness, induction started from any state that satisfies them
     - stopped on counterexamples to induction, described below

The invariants that the induction used cover the Gray encoding of each
pointer, the credit count against the release pointer, the rules between each
side's request, acknowledge, need and run flags, whether each pointer has
moved since its last clear, whether the read pointer belongs to the write
pointer's current epoch, the order of marked entries between the two
pointers, and the order of the synchronized pointer copies. The remaining
counterexamples start from states in which overlapping resets have left extra
edges of a request or acknowledge in the synchronizer stages, so that a side
may act on an acknowledge that the other side raised for an earlier request.
The design relies on the 31-cycle hold-off and on the requesting side's need
flag to make such an edge harmless. Candidate invariants were also tried in a 66-step
run from power-up and in simulation, which refuted some of them, among them
one that counted the edges around each request and acknowledge loop. Closing
the proof needs a generation count carried with each flag edge through the
synchronizer stages.

Exploratory simulations with benches that are not kept in the repository found
no case in which a side withdrew its request while the other side had moved
since its last clear. They were 600 runs of the unit bench with six resets of
each side per episode, 3 to 12 cycles long at random gaps, and 600 runs in
which the read side resets again each time it withdraws its request, all with
random synchronizer resolution. In 70 of these runs that counted the edges
in flight, no request or acknowledge loop held more than one edge once both
sides' hold-offs had passed. They are not a proof and are not run by the
project.

Note that ``read_verilog`` turns a hierarchical reference such as
``dut.wr_flush_req`` into a free 1-bit wire with only a warning. The induction
harness therefore connected the FIFO's internal nets with ``connect -set``
after flattening.
