Run 16: global route within capacity
====================================

Runs 03 to 14 started detailed routing from a global route that left about
280 gcell edges over capacity. On the layout of runs 10 to 14 the last global
route ended with 278 edges (350 tracks) over, all on the horizontal layers::

    global route: first pass 300 gcell edges over capacity, 369 tracks of overflow, worst 4
    global route: after repair 278 gcell edges over capacity, 350 tracks of overflow, worst 4

The router's layer table for the first pass gave M2 52, M3 4, M4 177 and
M6 136 tracks over, and nothing on M5 and M7. Two places held nearly all of it
(``16-congestion-before.png``):

* a column just east of the notch line, x = 170 to 190 um, y = 30 to 105 um.
  The reverse map stood there in line with the grant row, and the state row
  began 6 um east of the notch line, so every path between the west arm and
  the banks under the notch had a 3 um gap below the state row and a 24 um
  band above it. Banks 0 to 2 had their logic west of the notch line, and
  their wires turned into the first pin channel from above.
* the grant row's centre, x = 60 to 95 um, y = 40 to 75 um, where the
  entry selects of its eight macros and the bank select meet, with the fabric
  link and AHB-Lite wires passing. The enqueue row's centre had a smaller
  spot. Cell density there was the core's usual 60%; the wires came from the
  select logic itself (1,239 nets crossed the spot, 1,070 of them local).

The overflow columns at the grant centre fell on the M5 straps, whose via
stacks take M4 tracks, but a trial with the core's M5 straps at 10.8 um
instead of 5.4 um moved the total only from 202 to 157 edges, so the grid was
not the cause and kept its pitch.

Fix
---

Each trial rebuilt the layout from the floorplan through global routing at
4 threads; one repeated at 8 threads gave the same placement and the same
overflow. Small changes moved the count by tens of edges either way, so only
changes that removed a whole spot were kept.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Edges over after repair
   * - before
     - layout of runs 10 to 14
     - 278
   * - A
     - state row flush with the east edge, opening with an R0 macro whose pins face west
     - 125
   * - B
     - placement's cell inflation aimed at 90% of the routing capacity, alone
     - 237
   * - F1
     - A with the reverse map in the south-east corner
     - 138 (the column east of the notch gone; the grant centre left)
   * - F3
     - F1 with 40 x 30 um screens at 40% at both row centres in global placement
     - 100 (the grant spot moved to the screen's west edge)
   * - F4
     - F1 with an 80 x 40 um screen above the grant row's centre
     - 18
   * - F5
     - F4 with the inflation aim at 90%
     - 8
   * - F6
     - F5 with an 80 x 40 um screen at the enqueue row too
     - 29
   * - G1
     - F5 with the inflation aim at 85%
     - 3
   * - H1
     - G1 with the notch-west pins 3 um above the corner and the south pins clear of the reverse map
     - 4
   * - H2
     - H1 with both screens 6 um off their rows
     - 6

H1 went into the flow (commit 4c44e52), with the scan chains ordered after
the clock tree (run 17) and the constraints by mode. On that commit the flow
at 8 threads gave::

    global route: first pass 2 gcell edges over capacity, 2 tracks of overflow, worst 1
    global route: after repair 2 gcell edges over capacity, 2 tracks of overflow, worst 1
    route: 0 router markers left after finish_route

.. list-table:: Overflow by layer, tracks, first pass of the last global route
   :header-rows: 1

   * - Layer
     - Before
     - After
   * - M2
     - 52
     - 0
   * - M3
     - 4
     - 0
   * - M4
     - 177
     - 1
   * - M5, M7
     - 0
     - 0
   * - M6
     - 136
     - 1
   * - Total
     - 369
     - 2

Setup and hold held: the flow's routed timing after the ECO gives tm_clk
+31.2 ps, fab_clk +228.9 ps and hold +25.7 ps, against +31.8, +218.1 and
+16.8 ps before. ``16-congestion-after.png`` is the map of the last global
route.

What is left
------------

The two edges are both at the notch's inner corner (x = 168.7 to 169.3 um,
y = 104.9 to 106.0 um). Their gcells straddle both edges of the notch's
obstruction, and they carry dequeue port wires and two tm_clk leaf nets
around the corner. Moving the dequeue pins 10 um further east gave 5 edges,
still at the corner. The item stands in ``signoff/pending`` under
``overflow``, and ``make check-flow`` now fails on overflow at the last global
route that the pending list does not name. Detailed routing leaves no
marker.

A review of the change found that the screens push the map select registers
about 40 um off their rows and that the reverse map's write and address hops
reach 234 um. Both are met at sign-off (run 22); ``doc/design_review.rst``
rows T1 to T5 hold the findings.
