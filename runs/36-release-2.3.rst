Run 36: release 2.3, two credit mends laid out anew
===================================================

Release 2.2 still let a grant's credit go astray in two ways. After a
``tm_clk`` reset alone, initialization waits out the fabric's answer window
(16 hold-off periods and 64 cycles) before descriptors are taken, and the
``fab_clk`` side discarded every grant until then, so a legal late grant of a
binding that the reset had ended was counted in ``GRANT_LOST`` instead of
being returned. And the forced unbind of ``POISON_CLEAR`` needed no hold-off,
so sixteen rounds of poison, clear and bind of one pair inside the answer
window brought its epoch round to that of a grant still in flight, which was
then applied to the seventeenth binding.

Both mends change RTL (commit 9f06c0e), so release 2.3 is a layout of its own
from synthesis to GDS, with release 2.0's outline, floorplan, pins,
constraints and spare cells.

Mends
-----

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Case
     - Mend
   * - Grants during the answer wait
     - the grant path has a ready flag of its own, set when the walk of the maps and state ends; the grant FIFO stores grants from the end of its flush, no longer gated by a synchronized ``tm_ready``; as no pair is bound before the wait ends, each such grant is returned in full with its own epoch
   * - Epoch wrap through ``POISON_CLEAR``
     - the scanner's first operation for a clear goes without leave to unbind; on a poisoned (or uncorrectable) word the bank aborts it and the scanner arms a count, and the forced unbind goes out at the first row read after the count reaches ``HOLDOFF``; the bank's forced-unbind arm takes the leave from the scanner's existing may-unbind bit

The interface's epoch sentence for ``tm_clk`` resets that meet an
initialization was corrected beside them (94e1a24): a pair's epoch can grow by
less than one for each such reset, because the walk restarts.

Review of the mends
-------------------

A review that read the RTL and documents, ran the twelve bench runs and a
probe of its own at 0.87 / 1.25 ns found no lost or misapplied credit. The
probe sent 6,874 credits through a ``tm_clk`` reset and a second reset during
the answer wait; 6,649 came back as returns with the right pair, epoch and
credits, 183 were counted in ``GRANT_LOST`` (flushed), and 42 were in the
grant pipeline or the request FIFO at the second reset, which the interface
counts nowhere. Its findings are rows V1 to V4 of the design review table: the
bench and the fabric-link unit bench still followed release 2.2 (V1), the
scanner model described the old clear (V2), five document sentences were
wrong or unfinished (V3), and a status request that waits in the block for
request-link credits leaves later than the hold-off assumes (V4, found by
reading, open).

The scanner model now follows the clear's check, count and unbind (commit
7881a69). ``make model`` passed on all four models (protocol 1,577,690
states in 55 s, pipeline 956,589 in 87 s, scanner 1,071,660 in 129 s, bank
761,574 in 45 s). Its new check failed on scratch copies that arm the count on
any queue's result, that give the first operation leave, that unbind without
leave, or that keep the count across a new clear (``doc/models.rst``).

Testbench
---------

``tm_reset`` W and ``ecc`` C are the issue's inputs. Both fail on release
2.2's RTL (68b6f99) and pass on 9f06c0e, in Verilator and the four-state
simulator, at 0.8 / 1.25 ns and at four banks. On release 2.2 they fail with::

    ERROR [13690000] tm_reset W: GRANT_LOST grew by 32 with a grant that arrived after the flush, expected 0
    ERROR [181189000] ecc C: grant of pair 573 epoch 1 sent 3505 cycles after its status released 32 credits to the binding of round 16

On the mended RTL, W's grant comes back 11 cycles after it arrives, with
``desc_ready`` low, and C had run three rounds (binding epoch 4) when its
grant was sent and returned in full.

The mid-traffic reset of ``tm_reset`` and case X follow the new interface
(grants after the flush are returned), as do the clear waits of ``ecc``.
Case Q of ``ecc`` had lost its purpose: the second clear now always met the
first clear's check, so the earlier queue was unbound in 0 of 48 trials (29 on
release 2.2). Q now sweeps 40 trials around the check and 40 around the
unbind a hold-off later; the earlier queue was unbound in 0 and 28 of them. Around the check,
the later queue's return must come at least ``HOLDOFF`` after its bank is
free for the scanner, which failed in 19 of 40 trials on a scratch copy of the
scanner that arms the count on any queue's result (the model's finding)::

    ERROR [58181000] ecc Q: check trial 12, queue 1 returned 13 cycles after its clear could first be read, HOLDOFF is 64

Case Y tries its first trial again, with a new pair, when a scanner visit
stored the clean word over the grant's double error, which the interface
allows; after Q's change it had failed that way once in the four-state
simulator at 0.87 / 1.25 ns. The twelve Verilator runs take 35.5 s one after
another on one CPU. The fabric-link unit bench connects the new port, and the
28 unit runs pass in both simulators.

The first grant stored after a ``tm_clk`` reset came 12 to 14 ``fab_clk``
cycles after ``tm_rst_n`` rose at 0.8 / 1.25 ns and 18 to 20 at 1.25 / 0.87 ns
(a display in a scratch copy, 13 phases each, four-state simulator), inside
the interface's bound of 10 ``tm_clk`` and 12 ``fab_clk`` cycles.

Layout
------

The first layout of 9f06c0e routed with +6.3 ps on the flow's extraction and
no router marker, and the sign-off command's logic, timing and layout checks
passed on it (+11.4 ps at SS). Its last global route, after the timing
repair, left nine gcell edges one track over capacity, scattered over the die,
which the project's flow check fails::

    global route: first pass 13 gcell edges over capacity, 13 tracks of overflow, worst 1
    global route: after repair 9 gcell edges over capacity, 9 tracks of overflow, worst 1
    M6              795249        268183           33.72%             1 /  0 / 12

Twelve of the first pass's thirteen were on M6, so its reserve went from 15%
to 10%. That left one edge after the repair, at (135.1, 114.0) um below the
enqueue-map row, where the router's guides show three short M2 wires across
the edge, one of them a ``tm_clk`` leaf, so M2's reserve went from 25% to
20%. The global route then had no overflow. That route came out of detailed
routing at -30.2 ps, and the timing ECO stage, whose setup repair times the
nets it touches on global-route estimates, left -0.6 ps at one endpoint; the
repair now aims 5 ps past zero (commit 2492de7) and gives +5.6 ps with 191
cells added or changed. Each layout took about 9.5 minutes at 4 threads.

.. list-table:: Layout of release 2.3 (9f06c0e, flow 2492de7) against release 2.2 (run 35)
   :header-rows: 1

   * - Figure
     - Release 2.2
     - Release 2.3
   * - Cells after synthesis
     - 69,593
     - 70,225
   * - Utilization over the L core
     - 62.61%
     - 62.78%
   * - Setup at SS, flow / sign-off
     - +5.7 / +11.2 ps
     - +5.6 / +11.3 ps
   * - Hold at FF, sign-off
     - +7.4 ps
     - +8.2 ps
   * - Global-route overflow, router markers
     - 0, 0
     - 0, 0
   * - Port skew at SS, tm_clk and fab_clk, sign-off
     - 21.0 and 2.9 ps
     - 13.7 and 3.6 ps
   * - Hold buffers, own count
     - 1,618
     - 2,654 (261 scan inputs, 210 ports, 164 macro inputs)
   * - SLVT share
     - 12.7%
     - 11.9%
   * - Power at TT (estimate), static drop
     - 266.0 mW, 1.80%
     - 267.4 mW, 1.80%

The project's own checks passed on that layout: routed result against the
pending list, floorplan and scan targets (62.78% over the L core), the scan
shift through 16 chains of 15,196 flops, four-state power-up of the RTL and
both netlists, equivalence of the timing ECO netlist with the RTL (proved in
50 s), the clock report (macro clock lead 4.5 to 40.2 ps, macro input hold
slack 16.6 to 53.2 ps at FF), the withdrawn macro and the SLVT share. The hold
buffers grew by about a thousand, 2,019 of them away from scan inputs, ports
and macro inputs, with hold at +22.0 ps on the flow's extraction; no target
bounds their number, and their cause was not studied in this run.

Sign-off
--------

``make release`` from a clean clone of commit 04af5e7, with an empty build
folder, rebuilt the layout byte for byte (the same ``final.def`` and
``eco.def`` as on ``main``, sha256 5dcf610f... and 32b2d931...), ran the
project's own checks, which passed, and gave::

    PASS  mutants      2 of 2 items passed, 2891 s
    PASS  record       20 of 20 items passed, 0 s
    figures: ... synth_cells=70225 ... power_mw=267.44 period_ns=0.8 setup_slack_ns=0.011328 hold_slack_ns=0.0082 ...
    SIGNOFF PASS voqm_1g25: 30 passed; not applicable: frozen, antenna, levels, faults

It took 65 min 26 s at 8 threads, beside CI. Coverage is 99.7% of lines and
98.7% of branches. The mutant check caught 26 of 30 and 17 of 20. The seven
survivors are 2, 11, 15 and 29 of the whole draw and 90, 100 and 101 of the
control draw; survivor 98, seen in an earlier function run of this release,
was caught after case Q's rework. The bench's Verilator runs took 43.2 s
together inside the sign-off command (51.5 s in an earlier run while other
runs shared the machine), over the 40 s that the specification gives; one
after another, pinned to one CPU, they took 35.5 s.

CI
--

``env HOME= sh .ci/run`` on a clean clone of 2492de7 (the release's RTL,
bench and flow, before the records) passed in 46 min 52 s, against the aim of
30 minutes. It ran beside the release run and, for its first five minutes, a
sign-off run at 8 threads, so about 20 threads shared 15 cores, and the
counter testbench's Verilator build was slow.

.. list-table:: Step times of CI on 2492de7, in seconds
   :header-rows: 1

   * - Function lane
     - s
     - Layout lane
     - s
   * - lock, design, bench, coverage, mutants
     - 668
     - layout through the timing ECO stage
     - 534
   * - counter testbench, both simulators
     - 2,027
     - own checks
     - 311
   * - formal check
     - 107
     - hand-off views
     - 140
   * -
     -
     - planted faults
     - 427
   * -
     -
     - early check
     - 427

CI was not timed alone on this machine in this run, so whether it meets its
aim without the other runs is not known.

Not run for release 2.3: the testbench at 0.87 / 1.25 and 1.25 / 0.87 ns
(only ``ecc`` ran there, with a display), the equivalence check's own fault
test (``tests/test_equiv.sh``, outside CI), and the counter testbench at four
banks.
