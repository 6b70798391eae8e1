Integration notes
=================

These notes are for the chip team that places eight ``voqm`` instances, one
for each ingress port group. The block is delivered flat, as one hardened
level, with the views listed below.

Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - View
     - Made by
   * - GDS
     - ``make gds``
   * - LEF abstract
     - ``make views``
   * - Liberty timing views, one per corner (SS, TT, FF)
     - ``make views``, one session for each corner
   * - Netlist after routing
     - ``make views``
   * - SPEF, one per corner
     - ``make views``
   * - Constraints by mode
     - ``constraints/``
   * - Pin order
     - ``flow/pins.tcl`` and the LEF
   * - Rebanked memory map
     - *Juazeiro-VOQM specification*, section Memories

Placing the block
-----------------

The block is an L. The packet buffer controller sits in the notch at the
north-east corner. The descriptor and enqueue ports face it on the notch's
vertical edge, the dequeue ports on its horizontal edge. The fabric credit
link leaves on the west edge and AHB-Lite and scan on the south edge. The
notch is blocked for placement and routing on every layer inside the block, so
you can route the packet buffer controller's own nets over it only at the top
level above M9.

Supplies enter on the block's M9 straps. Place bumps or the chip's M9 mesh so
that every strap is fed. The block's own static drop is held to 3% of the
supply. The chip's drop adds to it, so share out the chip-level budget
accordingly.

Clocks and resets
-----------------

``tm_clk`` and ``fab_clk`` are asynchronous. Drive ``tm_clk`` from the pin near
the notch's inner corner. Hold each reset low for at least 8 cycles of its own
clock while both clocks run. The fabric's end of the credit link must share
``fab_rst_n``, because both ends restart their link credits from their reset
values. The fabric must echo in each grant the epoch of the pair's latest
request and answer every request within 16 hold-off periods.

Timing at the boundary
----------------------

Port budgets are counted from the mean clock arrival at the port registers:
350 ps for the packet buffer ports, 480 ps for the fabric link and 625 ps for
AHB-Lite, with a minimum delay of 0 ps on every port. Every port is driven by a
register or drives one register directly.

Test
----

The block has 16 scan chains. Chains 0 to 13 are clocked by ``tm_clk`` and 14
and 15 by ``fab_clk``. ``scan_en`` is held at 0 in functional operation and at 1
in shift, at 100 MHz on both clocks.
