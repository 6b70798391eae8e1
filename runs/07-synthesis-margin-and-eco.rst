Run 07: synthesis margin and the ECO stage
==========================================

A fresh clone of commit 27fc2ae, which aims synthesis 60 ps short of each
period, run through the flow at 8 threads, then the ECO stage of commit
0f58133 on the routed database, and the CI checks by hand.

Run 06 had missed the placement bar on the bank update loop, a ripple adder of
16 full-adder cells that synthesis built because its own estimate showed
slack. The SDC now adds 60 ps to each clock's setup uncertainty when the
synthesis step reads it; sign-off and the layout read it without.

.. list-table::
   :header-rows: 1

   * - Stage
     - tm_clk WNS
     - fab_clk WNS
     - Hold WNS
     - Notes
   * - synthesis
     -
     -
     -
     - estimate 33 ps short at the margin, 68,660 cells (+1.8%)
   * - placement
     - +6.1 ps
     - +205.0 ps
     - +12.6 ps
     - no failing endpoint (run 06: -50.9 ps, 45 endpoints)
   * - clock tree
     - +20.2 ps
     - +212.6 ps
     - -5.6 ps
     -
   * - routed, extracted
     - +31.8 ps
     - +218.1 ps
     - -6.0 ps, 20 endpoints
     - 0 router markers
   * - ECO, extracted
     - +31.8 ps
     - +218.1 ps
     - +16.8 ps
     - 223 cells added or changed, 408 nets rerouted, 0 router markers

The routed layout's hold misses were all on scan inputs, whose port delay
counts from the mean clock arrival while the first flop of the chain sat on a
late branch::

    Startpoint: scan_in[8] (input port clocked by tm_clk)
    Endpoint: g_bank[2].u_bank.c_credit_bytes[2]$_DFF_P_
     193.99  193.99   clock network delay (propagated)
      37.00  235.26 v scan_in_buffer_8/Y (BUFx2_ASAP7_75t_L)
     232.17  232.17   clock network delay (propagated)
              -5.96   slack (VIOLATED)

The ECO stage, which reads the routed database with extracted wires, repaired
them. Its layout is now the one that CI checks and sign-off reads.

Outline: box 281.88 x 176.04 um, notch 112.75 x 70.47 um, 62.0% utilization
over the L core (25,363 of 40,889 um2). All floorplan and scan targets pass;
scan shift passes through all 15,062 flops; the ECO netlist is proved
equivalent to the RTL; the four-state run passes. The sign-off command's
early check on the placed layout passed lock aside (placement, sdc,
constrained and exceptions, SIGNOFF PARTIAL). The sign-off command's timing group on the ECO layout passed slack (36 of 36
items: setup and hold in both modes at every corner), electrical, parasitics
and corners; its clocks, sdc, constrained and exceptions items had not ended
when this record was written.
