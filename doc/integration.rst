Integration notes
=================

``voqm`` is delivered as one flat hardened block. The chip carries eight
instances, one for each ingress port group. The block is an L: a bounding box
of 281.88 x 176.04 um less a notch of 112.75 x 70.47 um at the north-east
corner, which the packet buffer controller takes. Every view below is written
from the layout that sign-off judges. For release 1.1 that is the layout after
ECO 1 (saturating counters), which runs on release 1.0's database after its
timing ECO stage. The ports, pins, outline, clock tree and placed cells of
release 1.0 stay as they were, so a chip that holds release 1.0's views takes
release 1.1's without any change at the boundary.

Hand-off views
--------------

``make handoff-eco1`` writes every view of release 1.1 into
``build/handoff-eco1/``, together with ``files.csv``, which gives each file's
size, SHA-256 checksum and content. It builds release 1.0's layout and the ECO
stage first where they are not up to date, and ``make signoff`` runs it before
the sign-off command. ``make handoff`` writes release 1.0's views into
``build/handoff/`` in the same way. From a checkout of the repository:

.. code-block:: sh

   make handoff-eco1 THREADS=8
   make handoff-load-eco1

``build/`` may be a link to a folder elsewhere. The logs of each session are
kept in ``build/eco1/views/`` (``build/voqm/views/`` for release 1.0). The
table gives the files of ``build/handoff-eco1/``; ``build/handoff/`` holds the
same files for release 1.0.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - View
     - File in ``build/handoff-eco1/``
     - Written by
   * - GDS, standard cells merged
     - ``voqm.gds``
     - the ECO 1 stage, copied
   * - Routed database
     - ``voqm.odb``
     - the ECO 1 stage, copied. Only the place-and-route tool of ``tools/README.rst`` reads it
   * - Routed design as DEF, with the notch obstructions
     - ``voqm.def``
     - the ECO 1 stage, copied
   * - LEF abstract
     - ``voqm.lef``
     - ``flow/view_abstract.tcl``, checked by ``scripts/check_lef.py``
   * - Netlist after the ECO, without fill, decap and tap cells
     - ``voqm.v``
     - the ECO 1 stage, copied
   * - Liberty timing models at SS, TT and FF, functional mode
     - ``voqm_SS.lib``, ``voqm_TT.lib``, ``voqm_FF.lib``
     - ``flow/views.tcl``, one session for each corner
   * - SPEF at SS, TT and FF
     - ``voqm_SS.spef``, ``voqm_TT.spef``, ``voqm_FF.spef``
     - ``flow/views.tcl``
   * - Constraints of functional mode and of scan shift
     - ``voqm_func.sdc``, ``voqm_shift.sdc``
     - ``flow/view_sdc.tcl``
   * - Pin order
     - ``pin_order.csv``
     - ``scripts/pin_order.tcl``, committed as ``doc/pin_order.csv``
   * - Rebanked memory map
     - ``memory_map.csv``
     - ``scripts/memory_map.tcl``, committed as ``doc/memory_map.csv``

The constraints are written back by the timer after it has read the project's
constraints on the routed block, so they name only ports, pins, cells and
numbers. They read without the project's environment variables and without
the sign-off installation. Each port delay refers to the clock pin of one port
register whose clock arrives at the mean of all of them (``-reference_pin``).

Each timing model is written in a session of its own with one corner loaded,
from the functional constraints less their ``set_driving_cell`` lines, because
a driving cell on the clock port would be counted into every arc. The timer
warns that the models leave out the exceptions given with ``-to`` or
``-through``, which are the bounds between the two clocks and on the Gray
pointers. Without them a model is tighter than the block, never looser. ASAP7 has one set of extraction rules, so the three SPEF files
carry the same parasitics. The committed pin order and memory map must equal
the built ones, which sign-off checks.

``make handoff-load`` loads each view once in a fresh session of the tool that
reads it, and fails when a view does not load or a tool warns while it loads.
The Liberty, netlist, constraints and SPEF go into the timer (OpenSTA), the
LEF and DEF into OpenROAD, the database into the place-and-route tool and the
GDS into KLayout. ``make test-handoff`` shows that the abstract check fails on
planted faults.

Outline and pins
----------------

.. list-table::
   :header-rows: 1
   :widths: 20 50 10 10

   * - Edge
     - Interfaces
     - Layer
     - Pins
   * - notch west (x = 169.128 um)
     - descriptor in, enqueue command out, ``tm_clk`` and ``tm_rst_n`` next to the inner corner
     - M4
     - 150
   * - notch south (y = 105.570 um)
     - dequeue command out
     - M5
     - 42
   * - west
     - fabric credit link, ``fab_clk`` and ``fab_rst_n``
     - M4
     - 70
   * - south
     - scan, then AHB-Lite at the east end
     - M5
     - 119

``doc/pin_order.csv`` gives every signal port with its direction, interface,
edge, layer and the centre of its pin in um, counter-clockwise from the
south-west corner. Each pin is 0.024 x 0.2 um and touches its edge.

The abstract is a rectangle, because the kit's technology LEF has no overlap
layer for a rectilinear outline. A floorplan that puts the packet buffer
controller in the notch must allow that overlap itself, and its cells and
wires there stand on the block's obstructions.

Blockages by layer
------------------

Inside the block the notch holds no cell, wire or via. The abstract carries
the obstructions below.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Layers
     - Obstruction in the abstract
   * - M1 to M9
     - the whole bounding box, notch included. The block routes signals on M2 to M7, and M8 and M9 carry its power grid
   * - V0 to V9, Pad
     - the notch only, from (169.208, 105.650) um to the north-east corner. The obstruction stands 80 nm inside the notch, so that the rails and pins on its edges keep their spacing
   * - LVTN, LVTP, SLVTN, SLVTP
     - the whole bounding box

``scripts/check_lef.py`` checks, at each ``make handoff``, that the abstract
blocks the notch on every routing and cut layer of the kit, carries every
obstruction of the layout, puts every signal pin on one of the four edges, has
both supply pins on M9, and leaves V9 and Pad open over them.

Power
-----

``VDD`` and ``VSS`` are the block's M9 straps, 26 of each, 1.6 um wide on a
10.8 um pitch, ``VDD`` from x = 7.48 um and ``VSS`` from x = 4.28 um. They run
from y = 1.071 um to 174.969 um west of the notch line and to 104.65 um below
the notch. Feed every strap from above through V9, which the abstract leaves
open outside the notch, by bumps on the straps or by the chip's mesh.

Sign-off's static analysis takes every strap as an ideal supply over its whole
shape. On that basis the drop is 1.656% on ``VDD`` and 1.249% on ``VSS`` (run 22),
against the specification's 3%, which is the block's share of the IR-drop
budget. The chip's own drop from its bumps to the straps adds to the block's,
so the chip's budget must leave the block its 3%. The block draws 245.7 mW at
TT on the testbench workload (run 22), 213.5 mW of it in the macros, so eight
instances draw about 2.0 W.

Timing at the boundary
----------------------

Every functional input is sampled by a register and every output comes from
one. Every budget is the delay outside the block, counted from the mean arrival of the
port's clock at the block's port registers. The chip times its side against
the Liberty models, whose arcs include the block's clock insertion (at SS,
``tm_clk`` reaches its 303 port registers 209.0 to 231.8 ps after the clock
pin, 215.5 ps on average, run 16).

.. list-table::
   :header-rows: 1
   :widths: 40 14 14 14

   * - Ports
     - Clock
     - Maximum (ps)
     - Minimum (ps)
   * - ``desc_*``, ``enq_*``, ``deq_*``, ``tm_rst_n``
     - ``tm_clk``
     - 350
     - 0
   * - ``fab_grant_*``, ``fab_req_*``, ``fab_rst_n``
     - ``fab_clk``
     - 480
     - 0
   * - ``ahb_*``
     - ``fab_clk``
     - 625
     - 0
   * - ``scan_in[13:0]``, ``scan_out[13:0]``
     - ``tm_clk``
     - 350
     - 0
   * - ``scan_in[15:14]``, ``scan_out[15:14]``
     - ``fab_clk``
     - 350
     - 0
   * - ``scan_en``
     - both
     - 350
     - 0

Every input, the clocks included, is driven by ``BUFx4_ASAP7_75t_L``, and
every output drives 4 fF. ``tm_clk`` has a period of 870 ps and ``fab_clk``
1,250 ps in functional mode, both 10 ns in scan shift. The clocks are
asynchronous to each other, and every crossing lies inside the block.

Clocks and resets
-----------------

Drive ``tm_clk`` into its pin next to the notch's inner corner and ``fab_clk``
into its pin on the west edge. At power-up:

1. Start both clocks and assert ``tm_rst_n`` and ``fab_rst_n`` together.
2. Hold both low for at least 8 cycles of the slower clock.
3. Release them. The fabric's end of the credit link shares ``fab_rst_n`` and
   must send no grant and no request-link credit before the 6th rising edge
   of ``fab_clk`` after the release.
4. Wait until ``desc_ready`` rises, a little over 512 ``tm_clk`` cycles after
   the release, while the memories are initialized. Bit 0 of ``STATUS``
   (0x020) shows the same over AHB-Lite.

Either reset may later be asserted alone, for at least 8 cycles of its own
clock, while both clocks run. What each reset alone loses is given in the
*Juazeiro-VOQM interface*, section Resets.

Constraints
-----------

Each mode has one constraint file, which you read alone with ``read_sdc`` from
any working folder.

.. list-table::
   :header-rows: 1

   * - Mode
     - File
     - Clocks
     - ``scan_en``
   * - Functional
     - ``constraints/voqm_func.sdc``
     - ``tm_clk`` 870 ps, ``fab_clk`` 1,250 ps
     - held at 0
   * - Scan shift
     - ``constraints/voqm_shift.sdc``
     - both 10 ns
     - held at 1

A mode file sources the shared files beside it, one for the clocks, one for
the ports of each clock, and one each for the scan ports, on-chip variation and
the crossings, so keep the folder together when you copy it. The port budgets
count from the mean clock arrival at the registers, which the sign-off
installation's ``/opt/signoff/sdc.tcl`` computes, so that file must be present
where you read the constraints. On a layout with a clock tree, set
``::clock_tree_built`` to 1 before ``read_sdc``. The clocks are then propagated
and each budget counts from the tree's mean arrival. Without it the clocks are
ideal and the budgets count from the clock edge.

The layout flow reads the functional file and then releases ``scan_en``, so
that the shift paths through the scan muxes also get hold repair. Synthesis
adds 60 ps to the setup uncertainty of both clocks. Neither change is in the
constraint files.

Test
----

Scan uses ``scan_en``, ``scan_in[15:0]`` and ``scan_out[15:0]`` on the south
edge. Hold ``scan_en`` at 0 in functional operation and at 1 to shift, at
100 MHz on both clocks. Every flop is a scan flop, and the ICG cells take
``scan_en`` as their test enable. The ASAP7 scan flop has only an inverted
output, so a chain with an odd number of flops delivers its bits inverted at
``scan_out``. ``make scan-shift`` traces every chain through the netlist after
the ECO and shifts a pattern through it.

.. list-table:: Scan chains of the layout of run 16
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
     - Inverted at ``scan_out``
   * - 0
     - ``tm_clk``
     - 1,002
     - no
   * - 1 to 13
     - ``tm_clk``
     - 1,003 each
     - yes
   * - 14
     - ``fab_clk``
     - 510
     - no
   * - 15
     - ``fab_clk``
     - 511
     - yes

The 15,062 flops are stitched by place after global placement and ordered
again by clock leaf after the clock tree, so the chain orders follow the
layout and are rebuilt with it. The lengths stay as in the table.

Estimates
---------

The macros have a single typical timing and power view, so these figures are
estimates: slack on paths into and out of the 25 macros and their hold margin
(the constraints derate the macros by 10% where the cells get 5%), the power
of the workload, and the IR drop that follows from it. Sign-off adds the
specification's 4 mW for each single-port macro and 5 mW for each 1R1W macro
to the macros' own power, so the drop is judged at 213.5 mW of macro power
against the 108 mW that the specification gives. The timing models' port arcs
start and end at registers and pass through no macro.

Release 2.0, the 1.25 GHz grade
-------------------------------

Release 2.0 runs ``tm_clk`` at 1.25 GHz (800 ps) with ``fab_clk`` still at
800 MHz. It has the function of release 1.1 and the same outline, pins, pin
order, ports, 25 macros and memory map, so ``doc/pin_order.csv`` and
``doc/memory_map.csv`` hold for both releases. It is a layout of its own,
from synthesis at 800 ps to GDS, and not an ECO of release 1.1's database.
Take its views from ``build/handoff-grade/``, which holds the same files as
``build/handoff-eco1/`` and the spare-cell listing:

.. code-block:: sh

   make grade-handoff
   make grade-handoff-load

What differs at the boundary is given below. The rest of this page holds for
both releases.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - Release 1.1
     - Release 2.0
   * - ``tm_clk`` period, functional mode
     - 870 ps
     - 800 ps
   * - Functional constraints
     - ``constraints/voqm_func.sdc``
     - ``grade/voqm_func.sdc``, with the Gray-pointer bound at 730 ps
   * - Scan shift constraints
     - ``constraints/voqm_shift.sdc``
     - ``grade/voqm_shift.sdc``, the release's file with the Gray-pointer bound at 730 ps
   * - ``tm_clk`` insertion at the 301 port registers, SS
     - 209.0 to 231.8 ps, 215.5 ps on average (run 16)
     - 223.7 to 241.5 ps, 227.5 ps on average (run 29)
   * - Power at TT on the workload, macros included (estimate)
     - 245.7 mW
     - 266.2 mW, 231.9 mW of it in the macros (run 29)
   * - Static drop on ``VDD`` and ``VSS`` (estimate)
     - 1.656% and 1.249%
     - 1.800% and 1.357% (run 29)
   * - Spare cells
     - none
     - 1,160 in 14 clusters, with 203 tie cells (``doc/spare_cells.csv``)

The port budgets stay in absolute time (350, 480 and 625 ps), so the chip's
side keeps the same budgets at both grades. The macros' power at full rate is
taken at 4.35 mW for each single-port macro and 5.44 mW for each 1R1W macro,
which is the specification's 4 mW and 5 mW scaled to 800 ps.

ECO reserve
~~~~~~~~~~~

The block's reserve for metal-only ECOs is the spare cells of release 2.0.
They are fixed in clusters before placement, each next to the logic that it
could serve, and every instance name starts with ``spare_``.
``doc/spare_cells.csv`` lists each spare with its cluster, kind, cell and
place. It is written from the layout by ``scripts/spare_cells.py`` (``make
grade-spares``), and sign-off checks that the committed file equals the built
one.

.. list-table::
   :header-rows: 1
   :widths: 20 14 14 52

   * - Cluster
     - Clock
     - Cells
     - Place
   * - ``state_01s``, ``state_45s``
     - ``tm_clk``
     - 85 each
     - 8 um south of the state macros of banks 0 and 1, and of banks 4 and 5
   * - ``state_23n``, ``state_67n``
     - ``tm_clk``
     - 85 each
     - 8 um north of the state macros of banks 2 and 3, and of banks 6 and 7
   * - ``state_w``
     - ``tm_clk``
     - 80
     - south-west of the state row
   * - ``drain``
     - ``tm_clk``
     - 100
     - between the state row and the reverse map
   * - ``intake``, ``binder``, ``enq_map``
     - ``tm_clk``
     - 80 each
     - under the enqueue-map row: by the notch, at its west end and at its centre
   * - ``grant``, ``counters``
     - ``tm_clk``
     - 80 each
     - west of the notch's inner corner, and in the west of the band between the map rows
   * - ``grant_map``
     - ``tm_clk``
     - 80
     - over the grant-map row's centre
   * - ``regs``, ``link``
     - ``fab_clk``
     - 80 each
     - in the band between the map rows, and at the west edge

Each general cluster holds 6 flops and 74 gates: NAND2, NOR2, INV, AND2,
OR2, AOI21, OAI21, AO22, AOI22, XOR2 and BUFx2 cells. The four clusters along
the state row hold 16 flops, 24 inverters and 16 AO22 and AO32 gates each, and
the drain scanner's cluster 8 flops and 16 AND2 and OR2 gates. Every gate
input is tied low, six cells to a ``TIELOx1`` cell, and every gate output is
open. The gates and tie cells are marked don't-touch in the database.

The spare flops are the design's scan flop, ``SDFHx1``, since the kit's only
flop with a reset has asynchronous pins and no scan form. Each is clocked
from its domain's tree and stitched into that domain's scan chains, with its
data input tied low, so the chains hold 15,188 flops in all. A fix that needs
a synchronous reset builds it from spare gates in front of the flop's data
input, as the RTL's resets are built. A fix that uses a spare flop keeps the
flop in its chain, so the chain lengths and the scan shift stay as they are.

Release 2.1, ECO 2
------------------

Release 2.1 is release 2.0 with three fixes of the drain scanner and the
state banks, made as a metal-only change of release 2.0's routed layout on its
spare cells. Every cell of release 2.0 keeps its master, place and
orientation, and the fill cells, the clock tree, the pins, the pin order and
the outline are unchanged. Take its views from ``build/handoff-eco2/``:

.. code-block:: sh

   make eco2-handoff
   make eco2-handoff-load

What changes in function is given in the interface document (ECC errors, the
``POISON_CLEAR`` register and the outcomes of meeting requests):

* A ``POISON_CLEAR`` that reaches the scanner while it works on the previous
  clear is never dropped. Before the previous clear's unbind is sent, it
  replaces that clear.
* Every single-bit error that a read corrects is reported once, a scanner
  visit's included, and the word is written back. A visit reports it in the
  dequeue command that it issues, if it releases credits, and always in the
  ECC corrected counter.
* A scanner visit that corrects an error goes on as any other visit, so a
  drained queue whose word holds a single error is unbound as usual.

Only signal masks change. Run 32 compares both GDS files layer by layer, and
run 34 finds the same masks changed from a clean clone of tag ``v2.1``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Masks
     - Release 2.1 against release 2.0
   * - Changed
     - M2 to M7, V1 to V6
   * - Unchanged
     - M1, V7, M8, V8, M9, and every base layer

The chip's timing and power model of the block changes only within the
figures of runs 32 and 34, which are the same. The boundary of release 2.0 holds: ports, pins, pin order
and memory map are the same, and ``doc/pin_order.csv`` and
``doc/memory_map.csv`` hold for releases 2.0 and 2.1.

Reserve left
~~~~~~~~~~~~

The ECO takes 90 of the 1,160 spare cells: 82 gates and the 8 flops that hold
each bank's new visit mark. ``doc/spare_cells_2.1.csv`` lists every spare with
what release 2.1 makes of it, or ``free``. It is written from the ECO layout
by ``scripts/spare_cells.py`` (``make eco2-handoff``), and sign-off checks that
the committed file equals the built one.

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 52

   * - Cluster
     - Taken
     - Free
     - Kinds that the ECO used up there
   * - ``state_01s``
     - 13
     - 72
     - OR2
   * - ``state_23n``
     - 20
     - 65
     - AND2, OR2
   * - ``state_45s``
     - 17
     - 68
     - AND2
   * - ``state_67n``
     - 5
     - 80
     - OR2
   * - ``state_w``
     - 21
     - 59
     - AND2, OR2
   * - ``regs``
     - 14
     - 66
     - OR2
   * - every other cluster
     - 0
     - all
     - none

The state row's clusters keep their flops (14 or 15 each) and inverters, but
few two-input AND and OR gates. A later fix there can use the AND-OR and
AND-OR-invert cells in their place, with a product left on its tie, as
release 2.1 does for 14 gates.
