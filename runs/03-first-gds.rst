Run 03: first layout to GDS and timing sign-off
===============================================

Two runs of the whole flow, synthesis to GDS, at 8 threads, then the sign-off
command's timing groups (``--only slack,electrical,clocks``). Run 03a used an
intermediate RTL of the afternoon (not committed) and run 03b the RTL of
commit b44658e, with the flow of commit a5ea9cd.

Run 03a failed only ``setup/func/SS``: WNS -290.5 ps, TNS -229.8 ns over 2,845
endpoints, all in the tm_clk core. Every hold, TT, FF, shift, electrical and
clock item passed. The ECO stage did not recover that miss (WNS -293 ps before
and after), which is expected for a miss of this size: it is the RTL's depth,
not the layout's.

Run 03b, by stage, with the flow's own timing at the slow corner:

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ns)
     - Cells
     - Notes
   * - synthesis
     -
     -
     - 65,191
     - 12,445 registers
   * - placement, ideal clocks
     - -136.4
     - -13.1
     - 71,584
     - 520 failing endpoints on tm_clk; fab_clk +130.7
   * - clock tree, after repair
     - -45.8
     - -103.4
     - 77,547
     - 3,045 hold buffers
   * - global route
     - -5.1
     - -0.7
     -
     - 238 overflowing gcell edges, at the west end of the state-macro row and in the grant-map channel
   * - detailed route and final
     - +3.2
     - 0
     - 78,395
     - 0 router markers after the finish step, 0 antenna violations

The sign-off command on run 03b::

    PASS  electrical   13 of 13 items passed, 497 s
    PASS  slack        36 of 36 items passed, 499 s
            note: paths that touch fakeram_256x64, fakeregfile_128x64 are estimates: the timing views are typical only
    PASS  clocks       16 of 16 items passed, 1823 s
    figures: period_ns=0.87 setup_slack_ns=0.010491 hold_slack_ns=0.007419

.. list-table::
   :header-rows: 1

   * - Figure (sign-off, run 03b)
     - Value
   * - Setup slack, func
     - SS +10.5 ps, TT +164 ps, FF +240 ps
   * - Setup slack, shift
     - SS +682 ps
   * - Hold slack
     - FF +7.4 ps, SS +21.2 ps
   * - Clock latency, SS
     - tm_clk 238 ps, fab_clk 200 ps
   * - Clock skew, port skew, clock slew
     - 47.7 ps, 21.6 ps, 23.5 ps

Figures on paths that touch the SRAMs are estimates, since the macros have a
typical timing view only.

The first clock-tree trial had setup TNS grow from -863 ns to -2,106 ns after
the tree. Reading the SDC again after the tree had added the new port delays,
counted from the mean clock arrival, beside the old ideal ones, so every input
launched about 200 ps early. Hold at the inputs, ``scan_en`` among them, fell
to -143 ps, and hold repair padded those paths at the cost of setup. The
clock-tree hook now removes the old delays first: hold misses before repair
fell from 11,806 endpoints to 1,521.

Still open after run 03b: the SRAM clock taps land 0 to 30 ps later than the
registers rather than 60 ps earlier (hold still passes with 52 buffers on macro
inputs); the flow's own static IR estimate reads 23.8% on VDD, against the
3% limit, which sign-off has not yet judged; placement timing is 136 ps short,
against the 43 ps that the floorplan stage allows.
