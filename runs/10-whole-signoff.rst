Run 10: the whole sign-off on one layout
========================================

The flow of commit 6e59d5f, built at 8 threads from synthesis to the ECO
stage, gave the same routed timing as run 07 (tm_clk +31.8 ps, fab_clk
+218.1 ps, hold +16.8 ps). The whole sign-off command then ran on that layout
at 8 cores (``signoff run signoff/voqm.toml -j 8``), 55 minutes of wall time.

A first run of the structure and crossings checks alone, on the same flow
inputs, failed::

    FAIL  structure    5 of 6 items passed, 70 s
            fail unread_input: 13 unread inputs not listed under [[allow]] what = "unread_input": ahb_htrans[0], ahb_hwdata[20], ...
    FAIL  crossings    1 of 2 items passed, 170 s
            fail unlisted/func: 10245 crossings with no [[crossing]] entry: ...

The configuration had no crossing entries. Commit 6e59d5f lists each crossing
with its scheme: the Gray pointers, flush handshakes and bus handshakes as
synchronizers, the reset status of the other domain as reset chains, and the
configuration, command and snapshot buses and both FIFOs' storage as data
qualified by those synchronizers. The unread AHB-Lite inputs (HTRANS[0] and
write data bits 31 to 20) are allowed with the interface's reason. Both checks
then passed.

The whole run::

    PASS  equiv        6 of 6 items passed, 566 s
    PASS  slack        36 of 36 items passed, 657 s
    PASS  lvs          7 of 7 items passed, 686 s
    PASS  coverage     3 of 3 items passed, 866 s
    PASS  bench        16 of 16 items passed, 1176 s
    PASS  routing      5 of 5 items passed, 1647 s
    PASS  gatesim      24 of 24 items passed, 1936 s
    PASS  power        4 of 4 items passed, 1994 s
    PASS  ir           2 of 2 items passed, 2253 s
    PASS  rtl          7 of 7 items passed, 2702 s
    PASS  drc          3 of 3 items passed, 2762 s
    PASS  mutants      2 of 2 items passed, 2930 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for voqm: run once with --record, and commit it
    SIGNOFF FAIL voqm (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

Every check of the design passed. The one failure is the record of figures,
which did not exist yet; the next run writes it with ``--record``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, SS / TT / FF
     - +39.1 / +209.1 / +266.6 ps
   * - Hold slack, func, SS / TT / FF
     - +20.0 / +9.6 / +5.9 ps
   * - Setup slack, shift, SS
     - +670.8 ps
   * - Port skew, tm_clk and fab_clk at SS
     - 23.4 ps (at most 43.5), 3.7 ps (at most 62.5)
   * - Clock slew at TT
     - 28.1 ps (at most 60)
   * - Static IR drop, VDD and VSS
     - 1.328%, 1.288% (estimate)
   * - Power on the workload at TT
     - 245.8 mW (estimate; 213.5 mW of it in the macros)
   * - Router markers, DRC violations, opens, shorts
     - 0, 0, 0, 0
   * - Gate simulation
     - every bench run on the synthesized and the final netlist, from three random starts and all ones
   * - Equivalence, final netlist to synthesized netlist
     - 15,062 of 15,062 registers proved, scan_en at 0
   * - Final netlist to RTL
     - 14,581 of 15,062 registers proved, the rest over 64 random runs of 20,000 cycles without a difference
   * - Coverage
     - 99.5% of lines, 98.8% of branches
   * - Mutants
     - 26 of 30, and 14 of 20 in control logic (bars 26 and 14)

The hold figure at FF (+5.9 ps, ``desc_data[29]`` into the descriptor skid
buffer) is the thinnest margin. The ten surviving mutants are the same as in
run 08. Power and IR drop are estimates, because the macros have a typical
view only, and the sign-off command adds the specification's 4 mW and 5 mW
for each macro to the macros' own Liberty power.
