Run 17: scan chains ordered by clock leaf
=========================================

The layout of runs 10 to 14 carried 5,091 hold buffers, and 4,111 of them sat
on scan inputs. The chains were stitched by location after global placement,
before the clock tree existed, so 10,764 of the 15,046 links between
consecutive flops joined flops on two different leaf clock buffers. In shift
mode the skew between two leaves falls straight on the scan input, whose path
is a single wire from the previous flop's QN.

Both layouts below start from the same placed database and were built from the
clock tree stage to the ECO stage with ``make eco THREADS=4``. The one before
is commit dd9a04b, and its DEFs are byte for byte those of the 8-thread layout
of runs 10 to 14. The one after is commit fcc24f2, whose clock tree hook first
runs ``flow/scan_order.tcl``. That script groups each domain's flops by the
buffer that drives their clock pin, orders the groups along a short path, cuts
the path into 16 chains of the old lengths and rewires the scan inputs::

    scan order: tm_clk has 14041 flops on 465 leaf clock drivers
    scan order: fab_clk has 1021 flops on 74 leaf clock drivers
    scan order: chain  0 on tm_clk   1002 flops,  31 leaf changes, ends on g_bank\[3\].u_bank.w2_state\[28\]$_DFF_P_
    scan order: chain 15 on fab_clk   511 flops,  42 leaf changes, ends on u_fabric_link.fab_req_data\[29\]$_DFFE_PP_
    scan order: 536 of 15046 links change leaf (10764 before), 25749 um between flops (94047 before)
    scan order: 12 idle repeaters removed

No hold buffer sits on a link between two flops of one leaf, in either layout.
Of the 244 scan-input buffers that remain, 236 are on the 536 links that
change leaf and 8 between the ``scan_in`` ports and the first flops.

Hold buffers
------------

Counted by ``scripts/count_hold_buffers.py`` of commit 958f56b. The count used
before then read the points of routed wires as pins, so on routed DEFs it put
many scan-input buffers under other kinds: it gave 2,970 on scan inputs for
the same ``eco.def`` in which 4,111 are counted here.

.. list-table::
   :header-rows: 1

   * - DEF
     - Layout
     - Scan input
     - Port input
     - Macro input
     - Other
     - All
   * - ``cts.def``
     - before
     - 2,564
     - 35
     - 16
     - 391
     - 3,006
   * - ``cts.def``
     - after
     - 96
     - 30
     - 10
     - 359
     - 495
   * - ``final.def``
     - before
     - 4,038
     - 55
     - 17
     - 764
     - 4,874
   * - ``final.def``
     - after
     - 237
     - 77
     - 10
     - 961
     - 1,285
   * - ``eco.def``
     - before
     - 4,111
     - 77
     - 17
     - 886
     - 5,091
   * - ``eco.def``
     - after
     - 244
     - 90
     - 10
     - 1,089
     - 1,433

The scan-input buffers fell by 94% and all hold buffers by 72%. The buffers
under other kinds, mostly before D pins, rose from 886 to 1,089. They come
from the hold repair after global routing, which inserted 790 hold buffers in
all against 1,868 before. The clock tree is the same in both layouts, so this
rise follows from other repair decisions and not from the tree. Global routing
left 44 gcell edges over capacity after its repair, against 278 before.

Timing and checks
-----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
     - Source
   * - tm_clk setup WNS, SS
     - +31.8 ps
     - +16.6 ps
     - ``make timing-eco``, extracted
   * - fab_clk setup WNS, SS
     - +218.1 ps
     - +184.8 ps
     - ``make timing-eco``
   * - Hold WNS, SS
     - +16.8 ps
     - +17.9 ps
     - ``make timing-eco``
   * - Hold WNS, SS and FF
     - +3.0 ps
     - +5.0 ps
     - ECO stage's own report
   * - Setup slack, func at SS
     - +39.1 ps
     - +22.8 ps
     - sign-off, ``scan-0`` and ``scan-1``
   * - Hold slack, worst (func and shift at FF)
     - +5.9 ps
     - +7.2 ps
     - sign-off
   * - Setup slack, shift at SS
     - +670.8 ps
     - +681.8 ps
     - sign-off
   * - Clock skew, port skew
     - 37.0, 23.4 ps
     - 37.6, 19.5 ps
     - sign-off
   * - slack, clocks, electrical
     - 36, 16 and 13 items passed
     - 36, 16 and 13 items passed
     - sign-off

The sign-off figures come from ``signoff run signoff/voqm.toml -j 4 --only
slack,clocks,electrical`` into ``build/signoff/scan-0`` (before) and
``build/signoff/scan-1`` (after). The worst setup path starts at the same flop
of the same bank adder in both (``g_bank[3].u_bank.c_older``), and its data
arrives 29 ps later after the change. The path holds no scan net and the clock
tree is the same, so the difference comes from the later repairs. It was not
traced further.

A second run, ``--only slack,placement,routing,power --record`` into
``build/signoff/scan-1-record``, passed placement (4 of 4 items), routing (5
of 5) and power (4 of 4), and renewed ``signoff.csv``. Cell area fell from
12,247.6 to 11,965.9 um2, wire length from 783,397 to 715,135 um, and power at
the workload from 245.8 to 245.5 mW (estimate). The first two moved by more
than the record check's 2%, so the whole command would have failed it on the
old figures.

On the layout after the change, ``make check-targets`` passed with the chains
read from the ECO layout (lengths 1,002 or 1,003 on ``tm_clk`` and 510 or 511
on ``fab_clk``), ``make scan-shift`` passed all 16 chains through the 15,062
flops, ``make check-flow`` passed with 0 router markers, and ``make equiv``
proved the ECO netlist equivalent to the RTL with ``scan_en`` held at 0.
Rebuilding the clock tree stage from the final state of the scripts gave the
same three DEFs, byte for byte.

``make clock-report-final`` gave macro clock leads over the feeding registers
of 38.6 to 90.6 ps at SS and 14.2 to 61.8 ps at FF (run 14: 38.8 to 90.9 and
14.1 to 61.9 ps). The tm_clk port registers, now 303 since the first and last
flops of the chains changed, span 29.3 ps at SS (run 14: 302 registers, 34.1
ps).

Open points
-----------

The whole sign-off command was not run on the new layout, so its DRC, LVS, IR
drop, crossings and gate-level simulation have not seen it. The repeaters of
the scan ports are moved to the new chain ends and legalized after repair, so
their wires run from the pins to wherever each chain begins and ends. Measured
point to point in the ECO layouts, these wires come to 5.3 mm after the change
and 5.3 mm before. The chain order does not look at the clock arrival of each
leaf, so the direction of a link that changes leaf is left to the path.

On the new floorplan
--------------------

The chain order went into the flow together with the floorplan of run 16.
That layout, at 8 threads on commit d31b32f, reports 31 to 38 leaf changes
per ``tm_clk`` chain, and ``make clock-report-final`` counts 1,212 hold
buffers in its ECO netlist: 230 on scan inputs, 65 on ports, 31 on macro
inputs and 886 elsewhere. The whole sign-off of run 22 saw this layout, with
DRC, LVS, IR drop, crossings and gate-level simulation, and passed.
