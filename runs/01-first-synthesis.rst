Run 01: first synthesis and the bank count
==========================================

Synthesis of the whole RTL at commit b44658e, at the slow corner with LVT and
SLVT cells and the functional constraints, once with ``NUM_BANKS`` = 8 and once
with 4 (a parameter override on the same sources, 2 to 4 threads).

.. list-table::
   :header-rows: 1

   * - ``NUM_BANKS``
     - Cells
     - Registers
     - Area, macros included (um2)
     - Estimated tm_clk miss (ps)
   * - 8
     - 65,191
     - 12,445
     - 23,077
     - 89
   * - 4
     - 52,365
     - 10,167
     - 21,280
     - 19

The specification asks for the bank count whose cell count comes nearer to
80,000. Eight banks give 65,191 cells, 14,809 from the target, and four give
52,365, 27,635 from it, so ``NUM_BANKS`` stays at 8. Four banks took 20% off
the cells, less than the third that the requirements estimate, because the
map lookups, binder, crossings and AHB do not scale with the bank count.

The synthesis report's worst path at eight banks runs through the state
bank's grant update (slack -203 ps at ideal clocks and fan-out wire
estimates): the per-bank credit-unit register fans out to a variable shift
and then to ripple adders for balance and backlog. Timing work on that path
is in run 04.
