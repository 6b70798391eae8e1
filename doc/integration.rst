Integration notes
=================

``voqm`` is delivered as one flat hardened block. The chip carries eight
instances, one for each ingress port group. The block is an L: a bounding box
of 281.88 x 176.04 um less a notch of 112.75 x 70.47 um at the north-east
corner, which the packet buffer controller takes. Every view below is written
from the layout that sign-off judges, release 2.2's timing ECO layout, which
runs ``tm_clk`` at 1.25 GHz. Release 2.2 keeps the ports, pins, pin order,
outline and memory map of releases 1.0 to 2.1, so a chip that holds their
views takes release 2.2's without any change at the boundary. It differs from
them in function only where the interface document says (resets, ECC errors
and the crossings), and in its clock insertion, power and timing models.

Hand-off views
--------------

``make grade-handoff`` writes every view into ``build/handoff-grade/``,
together with ``files.csv``, which gives each file's size, SHA-256 checksum
and content, and the spare-cell listing. It builds the layout through its
timing ECO stage first where it is not up to date, and ``make signoff`` runs
it before the sign-off command. From a checkout of the repository:

.. code-block:: sh

   make grade-handoff
   make grade-handoff-load

``build/`` may be a link to a folder elsewhere. The logs of each session are
kept in ``build/grade/views/``.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - View
     - File in ``build/handoff-grade/``
     - Written by
   * - GDS, standard cells merged
     - ``voqm.gds``
     - the timing ECO stage, copied
   * - Routed database
     - ``voqm.odb``
     - the timing ECO stage, copied. Only the place-and-route tool of ``tools/README.rst`` reads it
   * - Routed design as DEF, with the notch obstructions
     - ``voqm.def``
     - the timing ECO stage, copied
   * - LEF abstract
     - ``voqm.lef``
     - ``flow/view_abstract.tcl``, checked by ``scripts/check_lef.py``
   * - Netlist, without fill, decap and tap cells
     - ``voqm.v``
     - the timing ECO stage, copied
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
   * - Spare cells
     - ``spare_cells.csv``
     - ``scripts/spare_cells.py``, committed as ``doc/spare_cells.csv``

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

``make grade-handoff-load`` loads each view once in a fresh session of the tool that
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
shape. On that basis the drop is 1.799% on ``VDD`` and 1.357% on ``VSS`` (run 35),
against the specification's 3%, which is the block's share of the IR-drop
budget. The chip's own drop from its bumps to the straps adds to the block's,
so the chip's budget must leave the block its 3%. The block draws 266.0 mW at
TT on the testbench workload (run 35), 231.9 mW of it in the macros, so eight
instances draw about 2.1 W.

Timing at the boundary
----------------------

Every functional input is sampled by a register and every output comes from
one. Every budget is the delay outside the block, counted from the mean arrival of the
port's clock at the block's port registers. The chip times its side against
the Liberty models, whose arcs include the block's clock insertion (at SS,
``tm_clk`` reaches its 303 port registers 202.4 to 237.6 ps after the clock
pin, 209.1 ps on average, run 35).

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
every output drives 4 fF. ``tm_clk`` has a period of 800 ps and ``fab_clk``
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

The AHB-Lite master shares ``fab_rst_n``: it drives IDLE while the reset is
low, and ``ahb_hreadyout`` is high. A transfer that it starts in the first
cycles after the release waits until the block's ``fab_clk`` logic has left
reset.

Either reset may later be asserted alone, for at least 8 cycles of its own
clock, while both clocks run. What each reset alone loses is given in the
*Juazeiro-VOQM interface*, section Resets. After a ``tm_clk`` reset alone,
initialization lasts until every request sent before the reset is past the
fabric's answer window of 16 hold-off periods: 16,448 ``tm_clk`` cycles
(13.2 us) at ``HOLDOFF``'s reset value, and up to 16,777,264 cycles (13.4 ms)
at its largest. Plan the traffic manager's recovery time for it. In that time
``desc_ready`` stays low, and the fabric link keeps running: from at most 540
cycles after the release, grants are taken at the usual rate and each is
returned in full, with its own pair and epoch.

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
     - ``grade/voqm_func.sdc``
     - ``tm_clk`` 800 ps, ``fab_clk`` 1,250 ps
     - held at 0
   * - Scan shift
     - ``grade/voqm_shift.sdc``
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

The functional and shift constraints bound the Gray pointers of both crossing
FIFOs at 730 ps, below the 800 ps ``tm_clk`` period less the clock skew. The
port budgets stay in absolute time (350, 480 and 625 ps), as at 1.15 GHz.

Test
----

Scan uses ``scan_en``, ``scan_in[15:0]`` and ``scan_out[15:0]`` on the south
edge. Hold ``scan_en`` at 0 in functional operation and at 1 to shift, at
100 MHz on both clocks. Every flop is a scan flop, and the ICG cells take
``scan_en`` as their test enable. The ASAP7 scan flop has only an inverted
output, so a chain with an odd number of flops delivers its bits inverted at
``scan_out``. ``make grade-checks`` traces every chain through the netlist
of the timing ECO layout and shifts a pattern through it.

.. list-table:: Scan chains of the layout of run 35
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
     - Inverted at ``scan_out``
   * - 0 to 12
     - ``tm_clk``
     - 1,010 each
     - no
   * - 13
     - ``tm_clk``
     - 1,011
     - yes
   * - 14 and 15
     - ``fab_clk``
     - 517 each
     - yes

The 15,175 flops, the spare flops among them, are stitched by place after global placement and ordered
again by clock leaf after the clock tree, so the chain orders follow the
layout and are rebuilt with it. The lengths stay as in the table.

Estimates
---------

The macros have a single typical timing and power view, so these figures are
estimates: slack on paths into and out of the 25 macros and their hold margin
(the constraints derate the macros by 10% where the cells get 5%), the power
of the workload, and the IR drop that follows from it. Sign-off adds the
specification's 4 mW for each single-port macro and 5 mW for each 1R1W macro
to the macros' own power, scaled to 800 ps (4.35 mW and 5.44 mW), so the
drop is judged at 231.9 mW of macro power against the 108 mW that the
specification gives at 870 ps. The timing models' port arcs
start and end at registers and pass through no macro.

ECO reserve
-----------

The block's reserve for metal-only ECOs is its 1,160 spare cells, all of them
free in release 2.2. They are fixed in clusters before placement, each next to the logic that it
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
data input tied low, so the chains hold 15,175 flops in all. A fix that needs
a synchronous reset builds it from spare gates in front of the flop's data
input, as the RTL's resets are built. A fix that uses a spare flop keeps the
flop in its chain, so the chain lengths and the scan shift stay as they are.
