Run 32: ECO 2, the patch on release 2.0's spare cells and its metal-only layout
===============================================================================

Release 2.1 mends three departures of release 2.0 from the interface (run 27
and the bench of run 31): a second ``POISON_CLEAR`` dropped while the scanner
works on the first (D1), a corrected single error that goes unreported when a
descriptor or grant takes its word forwarded from a scanner visit (D2), and a
scanner visit that does nothing when it corrects an error, so that a drained
queue whose word holds one is never unbound (D3). The fix is made in release
2.0's routed layout (``build/grade/eco.def``, the file that its sign-off
judged) by rewiring spare cells. No cell is added, removed, moved or resized.

The runs below were made on ``main`` from d5ceff0 to 6402971, at 4 threads for
every layout step. The sign-off figures are those of ``signoff run
signoff/voqm_eco2.toml --only`` with every check but the bench's
(``build/signoff/eco2-layout``, on a5e3880) and of ``--only
parasitics,slack,clocks`` on the layout of 6402971
(``build/signoff/eco2-halo``). The whole sign-off from a clean checkout is run
33.

.. image:: layout-2.1.png
   :alt: The ECO 2 layout, drawn by make eco2-layout-picture: release 2.0's layout with the 90 spare cells that the ECO takes marked and labelled by cluster, and the 232 changed nets drawn in yellow between the scanner under the enqueue-map row and the state row

The RTL patch
-------------

``eco/rtl2.patch`` applies to release 2.0's RTL (``rtl/`` with
``eco/rtl.patch``). Each fix was written so that only a few registers change
their next state, since a change of a combinational signal that many
registers read would need a gate at each of them:

* D1: ``poison_restart`` sends the scanner back to its row read when a clear
  arrives in the cycle that the scanner reads a waiting clear's row, or while
  it works on a clear. Only the three ``phase`` bits change.
* D2 and D3: a visit leaves ``c_read_corrected`` clear, so the update treats
  it as any other visit. Its own mark is the new register ``c_visit_clean``,
  kept inverted so that a spare flop's only output gives it. ``u_corrected``
  takes the mark when the visit's word was not forwarded, and ``s_write`` is
  forced whenever ``u_corrected`` is set, so every corrected word is written
  back. The update's arm for a corrected visit stays in the RTL, since the
  layout still holds its gates, and no longer acts.

The first form of D2 and D3 read ``c_older`` and the one-ahead select at the
update stage. The patch then loaded ``c_older``, the head of the worst path
(the forwarding mux into the 20-bit byte add), and the path to
``g_bank[4].u_bank.u_state[19]`` fell from +12.0 to +8.1 ps in the timing set-up
below. The second form took the one-ahead compare before its register, which
``enq_behind`` shares on the update path, and ``g_bank[7].u_bank.u_state[12]``
fell to -10.5 ps. The form that stands takes the older-select before its
register (288 ps of slack at ``c_older``'s input) and the flags' copy of the
one-ahead select (``c_from_u[3]``), both off the byte-count path.

Mapping the patch
-----------------

``make eco2-map`` synthesizes the patched RTL at 800 ps after release 2.0's
synthesis again, which gives ``build/grade/synth.v`` byte for byte, and leads
it by that run's operator choices. ``flow/eco_diff.py`` simulates release
2.0's routed netlist and the new netlist on 4,096 words and finds the changed
register pins::

    eco_diff: 8 registers only in the new netlist, as allowed: g_bank[0].u_bank.c_visit_clean$_DFF_P_ ...
    eco_diff: 35 register pins on 35 registers changed function
    eco_diff: 20 of 35 changed pins corrected by one gate on the old next state
    eco_diff: 11 corrections made through the scan mux: g_bank[0].u_bank.s_write$_DFF_P_ ... u_drain.phase[2]$_SDFFE_PP0P_
    eco_diff: the patched next state of all 35 changed pins equals the new netlist's on words of another seed
    eco_diff: 76 gates to add, 3 synthesis gates left without readers

``flow/eco_spares.py`` writes the added logic as one module for each region,
which synthesis maps onto the spare kinds (``tools/synth_spares.tcl``, every
other cell barred), and then gives each gate the nearest free spare of its
kind, aimed at the registers that it ends on. Where a kind runs short, an AO22
stands in for an OR gate. Each bank's new register takes the nearest spare
flop on ``tm_clk``.

.. list-table:: Spare cells that the patch takes, by cluster and kind (``build/eco2/spares_used.csv``)
   :header-rows: 1

   * - Cluster
     - Flops
     - Gates
     - Kinds
   * - ``state_01s``
     - 2
     - 11
     - AND2 1, AO22 3, AO32 3, INV 1, NOR2 1, OR2 2
   * - ``state_23n``
     - 2
     - 18
     - AND2 2, AO22 6, AO32 2, INV 2, NAND2 2, NOR2 2, OR2 2
   * - ``state_45s``
     - 2
     - 15
     - AND2 2, AO32 2, INV 2, NAND2 4, NOR2 4, OR2 1
   * - ``state_67n``
     - 1
     - 4
     - AO32 1, NOR2 1, OR2 2
   * - ``state_w``
     - 1
     - 20
     - AND2 4, AO22 3, INV 4, NAND2 4, NOR2 1, OR2 4
   * - ``regs``
     - 0
     - 14
     - AND2 3, AO22 2, AOI21 2, INV 1, NAND2 1, NOR2 1, OR2 4
   * - all
     - 8
     - 82
     - 14 of the gates are AO22 cells standing in for OR2

The scanner's spare cluster ``drain`` lies by the reverse map, about 100 um
from the scanner's state registers, which the placer put below the enqueue-map
row. Its gates first gave the ``phase`` bits -357 ps. The scanner's logic now
takes the ``regs`` and ``grant`` clusters, 25 to 35 um away, and its
``phase`` bits, which had 27 to 72 ps of slack, are corrected through their
scan mux: the restart joins the scan enable, and the scan input gives the
READ code while the scan enable is low. Each bank's ``s_write`` is corrected
the same way, after a gate on its data input, which reads the status stage's
late compare, missed by up to 41 ps.

Timing of the patch before routing
----------------------------------

``make eco2-patch-timing`` reads release 2.0's routed database, applies the
patch to its netlist with every cell in place, and times it at SS (setup) and
FF (hold), one corner a session. Every untouched net keeps the parasitics of
release 2.0's sign-off (``build/signoff/voqm_1g25/parasitics``), and the 229
touched nets get wires estimated from their pins' places.

Before the patch the set-up gives +12.0 ps on the path that sign-off found
worst (``c_older`` to ``u_state[19]`` of bank 4, +12.2 ps at sign-off). Its
own worst endpoint, ``g_bank[2].u_bank.u_deq``, reads +11.4 ps, which
sign-off times at +12.2 ps or more; the set-up does not reproduce sign-off's
port drivers and therefore reads up to 0.8 ps low.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before the patch
     - After the patch
   * - Worst setup, SS
     - +11.4 ps (``g_bank[2].u_bank.u_deq``)
     - +11.4 ps (the same)
   * - Sign-off's worst path, SS
     - +12.0 ps
     - +12.0 ps
   * - Worst patched endpoint, setup, SS
     -
     - +137.4 ps (``spare_state_67n_or2_1/A``, bank 6's visit mark)
   * - Worst hold, FF
     - +5.6 ps (``u_fabric_link.req_credit_in``)
     - +5.6 ps (the same)
   * - Worst patched endpoint, hold, FF
     -
     - +18.4 ps (``g_bank[7].u_bank.u_corrected`` through ``spare_state_45s_ao32_1``)

Estimates before routing read far from the routed slack on the update stage
(run 29), so the assignments were judged only on paths that the patch
touches.

The layout stage
----------------

``make eco2-layout`` starts from ``build/grade/eco.def`` after checking it
against the SHA-256 that release 2.0's sign-off report lists
(``eco/release_2.0.sha256``). In a session read from that DEF it applies the
patch, makes every other net special with its wires and vias as special
shapes, and routes only the changed nets on M2 to M7. A splice copies those
nets into the start DEF, so every other net's text is unchanged. It took 27
to 36 s at 4 threads::

    eco_metal: 232 nets changed, 82 of them new, 3 removed, 2 left with a driver and no reader
    eco_metal: 81773 nets held, with 1799672 wire and via shapes, and 12028 clock wires kept a track clear on M4 to M7
    global route: ECO route of the touched nets 0 gcell edges over capacity, 0 tracks of overflow, worst 0 (no congestion report written)
    route: 0 router markers left after finish_route
    splice_def: 147 nets rerouted, 82 added, 3 removed, 82344 nets
    eco_metal: check_drc: 40 violations, 40 at the start, 0 new

The overflow figure is the ECO's own global route of its touched nets, whose
congestion table the routed-result check holds it to (``make
check-flow-eco2``). ``make eco2-wires`` compares both layouts: all 610 clock
nets have the same connections and routed shapes, and the masks that changed
are M2 to M7 and V1 to V6. M1, V7, M8, V8 and M9 are unchanged.

With every clock wire held, the first layout still slowed one ``tm_clk``
trunk (``clkbuf_4_5_0_tm_clk`` to ``clkbuf_5_20__f_tm_clk``) by 1.2 ps,
through the coupling of a new wire beside it, and sign-off's worst setup fell
from +12.2 to +11.2 ps. The route now keeps new wires a track clear of the
clock wires on M4 to M7, and sign-off reads +12.3 ps.

.. list-table:: Sign-off figures
   :header-rows: 1

   * - Figure
     - Release 2.0 (run 29)
     - First layout (a5e3880)
     - Clock wires kept clear (6402971)
   * - Setup, func, SS / TT / FF
     - +12.2 / +146.7 / +205.1 ps
     - +11.2 / +146.8 / +204.3 ps
     - +12.3 / +147.2 / +205.1 ps
   * - Hold, func, SS / TT / FF
     - +21.3 / +11.5 / +5.1 ps
     - +20.7 / +11.5 / +5.1 ps
     - +20.3 / +11.5 / +5.1 ps
   * - Setup, shift, SS
     - +607.5 ps
     - +607.5 ps
     - +607.5 ps
   * - Port skew at the port registers
     - 10.6 ps
     - 11.1 ps
     - 10.6 ps
   * - Power, TT (estimate); static drop, VDD
     - 266.2 mW; 1.800%
     - 266.2 mW; 1.800%
     - run 33
   * - Cells added, removed, moved, resized; nets rerouted
     -
     - 0, 0, 0, 0; 232
     - run 33

On the first layout every check but the bench's passed: ``equiv`` (the spare
flops paired with the new registers), ``rtl``, ``frozen`` (ports, pins, pin
order, outline, clock tree, base layers, and layers V7, M8, V8, M9), DRC,
LVS, routing, slack, clocks and the rest. The ``goals`` check failed only on
the bench figures, which ``--only`` left out.

``frozen`` cannot hold M1. A first try with ``layers = ["M1", ...]`` on the
layout stage's test patch failed with every V1 via at a rewired spare pin
counted as a change of M1 (``fail layer/M1: 9 changes: _009739_ (VIA12 new
...``), although the M1 mask is unchanged. M1 stands in ``signoff/pending`` as
a tool item, with the mask comparison of ``make eco2-wires`` in its place.

Own checks on the ECO layout
----------------------------

* Scan shift: 16 chains shift the pattern through all 15,188 flops. The trace
  first stopped at the scan-mux corrections' gates on six chains, although
  the shift itself passed; it now follows a gate that shift holds open (the
  scan enable at 1, ties at 0), which a planted case with a function net in
  place of the scan enable shows failing.
* Four-state power-up of the patched synthesis and of the ECO netlist: no
  unknown control output.
* Routed result: tm_clk +6.4 ps, hold +21.8 ps in the flow's own extraction
  (release 2.0: +6.2 and +21.4), 0 router markers, 0 overflow.
* Clocks beside release 2.0, own extraction: ``tm_clk`` port skew 17.8 ps at
  SS and 19.5 ps at FF (17.8 and 19.6), insertion 223.9 to 241.6 ps (223.7 to
  241.5), macro clock lead 16.2 to 65.8 ps (16.9 to 65.6). The largest change
  of one macro's lead is 0.8 ps. These are of the first layout.
* Hold buffers: 1,644, as in release 2.0, since no cell was added.

Not run here
------------

The bench, coverage, mutants and gate-level simulation of release 2.1 (run 31
and run 33), the whole sign-off from a clean checkout (run 33), and CI. The
own equivalence check of the ECO netlist ran only inside run 33's make
target. The setup set-up's 0.8 ps shortfall against sign-off on the u_deq
endpoint was not traced.
