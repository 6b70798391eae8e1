Run 02: first placement on the L floorplan
==========================================

The first full-size placement, on an intermediate RTL of the afternoon (22
files, not committed), with the floorplan, macro rows, pins, power grid and
scan swap of commit 2c803a6, at 8 threads.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - Cells after synthesis
     - 61,391
   * - Standard-cell area (flops counted as scan flops)
     - 9,549 um2
   * - Outline
     - 273.24 x 170.64 um box, 109.30 x 68.26 um notch
   * - Utilization over the L core after the scan swap
     - 62.0%
   * - tm_clk WNS / TNS at placement (SS)
     - -530.0 ps / -862.7 ns, 3,345 failing endpoints
   * - fab_clk WNS
     - +164.5 ps

The failing endpoints grouped by unit showed where the RTL was too deep for
one cycle.

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Worst slack
   * - ``bal_lost`` (sum of balances at initialization)
     - about -500 ps
   * - state bank update registers (456 endpoints)
     - -420 ps
   * - request generator status registers
     - about -415 ps
   * - free map in the binder (1,024 endpoints)
     - -412 ps
   * - counters
     - -347 ps

Synthesis reported the clock out of reach by about 529 ps, and then relaxed
the whole clock, which turned the bank adders into ripple chains. The RTL that
followed (commit b44658e) sums the balances bank by bank over several cycles,
searches the free map in a pipelined tree, and registers the counter inputs,
which brought the synthesis estimate to the figures of run 01. The macro rows'
pin channels came out at 6.03 um rather than 8 um, since eight 16.72 um macros
must fit in the narrower west arm.
