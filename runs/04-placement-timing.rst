Run 04: placement timing on the state bank
==========================================

Synthesis and placement of the RTL before and after the timing work of
commit 177441c, with the same flow (commit a5ea9cd) and the same commands
(``make synth``, then ``make place timing-place`` at 8 threads). Timing is at
SS in func mode, with scan flops, clock gates, 5% OCV and uncertainty, ideal
clocks and placement wire estimates.

.. list-table::
   :header-rows: 1

   * - Stage
     - tm_clk WNS
     - tm_clk TNS
     - Failing endpoints
     - fab_clk WNS
   * - synthesis, before
     - -203.4 ps
     - -53.8 ns
     -
     -
   * - synthesis, after
     - -140.1 ps
     - -12.3 ns
     -
     -
   * - placement, before (commit b44658e)
     - -136.4 ps
     - -13.09 ns
     - 520
     - +130.7 ps
   * - placement, after (commit 177441c)
     - -13.7 ps
     - -0.093 ns
     - 16
     - +100.1 ps

Before the change the failing endpoints sat in the state bank:

.. list-table::
   :header-rows: 1

   * - Endpoint group
     - Worst slack
     - Endpoints
   * - ``status_valid``
     - -136.4 ps
     - 7
   * - ``c_state``
     - -92.2 ps
     - 16
   * - ``u_state`` (update loop)
     - -86.7 ps
     - 217
   * - ``s_state``
     - -72.2 ps
     - 15
   * - ``s_write``
     - -63.5 ps
     - 8
   * - ``a_limit``
     - -55.5 ps
     - 16
   * - ``u_drain.idle_time``
     - -51.6 ps
     - 21

The synthesis report's worst path ran from the bank's credit-unit register,
with a fan-out of 40, through a variable byte shift into ripple adders for
balance and backlog. The fix decodes the unit once into replicated one-hot
registers, shifts grant credits to bytes a stage early, takes the new byte
count from a remainder subtract beside the covered decision, computes the
status demand beside the update, decides the forwarding selects a cycle early
and encodes the state word a cycle before its write. After it only two groups
fail: ``u_new_excess`` (13 endpoints, -13.7 ps) and ``u_state`` (3 endpoints,
-9.1 ps), within the 43 ps (5% of the period) that the floorplan stage allows.

Cells after synthesis rose from 65,191 to 68,459 and registers from 12,445 to
15,038, mostly forwarding and pipeline registers; after placement 76,607
cells, SLVT 12.7%. Three intermediate placements read -70.4, -263.1 and
-143.1 ps: small RTL changes move the result a lot, because synthesis maps
adders and parity trees onto slow full-adder cells wherever its own estimate
shows slack. The final figure is one placement, not a settled margin.
