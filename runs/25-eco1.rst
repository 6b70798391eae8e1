Run 25: ECO 1, saturating counters on the release 1.0 database
===============================================================

ECO 1 makes the 15 event counters and ``GRANT_LOST`` stop at all ones. It was
taken as a functional ECO on release 1.0's database after its timing ECO
stage (``build/voqm/orfs/.../7_eco.odb``, commit 50c6d6d's layout), which
``make`` rebuilds unchanged from the frozen RTL and scripts. The RTL and
testbench changes are ``eco/rtl.patch`` and ``eco/tb.patch``, and the stage is
``make eco1`` (``flow/eco_diff.py`` for the patch, ``flow/eco_patch.tcl`` on
the database). Every layout figure below is from the flow's own extraction at
8 threads unless it names the sign-off command.

Final patch
-----------

The patched RTL is synthesized with the frozen script, led by the operator
choices of release 1.0's synthesis, which ``make eco1-synth`` first shows to
rebuild release 1.0's netlist byte for byte. ``flow/eco_diff.py`` simulates
the start database's netlist and the patched netlist on the same 4,096 biased
words and finds that exactly the 512 counter registers changed their next
state. For 504 of them one AO21 gate on the old next state gives the new one
(old value OR the all-ones test AND NOT reset), so the old adders stay. The
other eight, bits 2 to 9 of ``GRANT_LOST``, take the new cone, and their eight
old NOR2 gates are removed. The patch is checked again on words of another
seed before it is written.

.. list-table::
   :header-rows: 1

   * - Figure
     - Estimate (goal)
     - ECO 1
   * - Cells added
     - 850 at most
     - 770 (504 corrections, the all-ones tests and low-part carries, 34
       buffer trees of shared inputs); no repair was needed
   * - Cells removed
     -
     - 8 (NOR2 gates of ``GRANT_LOST`` bits 2 to 9)
   * - Cells resized, moved
     - 0 moved
     - 0 and 0
   * - Nets rerouted
     - 2,200 at most
     - 1,780 (sign-off)
   * - Setup, hold after the patch (flow)
     -
     - +15.24 ps, +7.24 ps

What failed on the way
----------------------

Each of these was found by running the stage or the sign-off command, and its
fix is in the commits between c896e1a and the release.

* The first difference compared gates by structure. Flat synthesis of the
  patched RTL, even led by release 1.0's choices, moved the structure of
  8,973 registers' cones, so registers are now paired by simulated function,
  with a guard that stops the stage if a register outside the counters
  changes (``tests/test_eco_diff.sh``).
* Copying each changed register's whole new cone added 501 gates and removed
  877, and the sign-off frozen check counted 2,868 nets rerouted, over the
  first goal of 2,500, because a removed cell's nets count too. Setup after
  the patch was -244 ps: the new gates loaded the root of the ``tm_clk``
  reset tree (82 loads, 903 ps slew). New inputs are now joined to the
  nearest branch of a buffered net.
* Timing repair after the patch shifted release 1.0 cells by a site (26, then
  a tap cell), although they were held; with FIRM status it still shifted 13,
  and putting them back left new cells without pin access (DRT-0073) or
  overlapping (DPL-0033). The final patch needs no repair, and held cells
  that a repair shifts are put back and their nets rerouted.
* Joining to the nearest branch let a new buffer be joined to its own output:
  the sign-off structure check found 38 combinational loops and the
  equivalence tool refused the netlist. Only release 1.0's buffers count as
  branches now.
* One gate on the old next state keeps the patch small (568 cells, 36
  removed), but the first RTL patch tested the add's own carry out, the end of
  the adder's carry chain, and the counters ran 110 ps late. The RTL patch now
  tests the upper bits for all ones and the low part's carry beside the add.
  The goals were then set again from this patch's difference (850 cells,
  2,200 nets) before its layout stage ran.
* Corrections first read the reset through a new inverter with 470 loads
  (-275 ps). Shared correction inputs now get buffer trees of up to 24 loads
  a leaf.
* The sign-off equivalence check found 244 counter bits whose correction
  matched the biased words only: a partial all-ones test. The words now hold
  a bus at all ones but one bit, at all ones over k random low bits for every
  k, and so on, and the patch is simulated again on another seed.
* It then found 24 ``GRANT_LOST`` bits wrong. A gate name of release 1.0's
  synthesis can drive another function in the database after repair, so the
  old netlist is now the start database's own (``build/voqm/eco.v``), and a net
  of equal words is taken only if it reads the same leaves.
* Extraction drops the router's patches, so the stage now routes once more
  after its timing extraction and writes the database after that.
* A cell and a net of one name (``eco1_buf_...``) stopped the sign-off
  netlist reader; nets now take names of their own.

Sign-off
--------

The whole sign-off command on the ECO configuration (``signoff/voqm_eco1.toml``)
ran with ``--record`` at ``-j 8`` on the layout of commit efe2007 (the ECO stage
and the views rebuilt, RTL and testbench patches as committed) and gave, in
50 minutes::

    PASS  frozen       7 of 7 items passed, 602 s
    PASS  equiv        6 of 6 items passed, 647 s
    PASS  rtl          7 of 7 items passed, 2815 s
    PASS  drc          3 of 3 items passed, 2867 s
    PASS  mutants      2 of 2 items passed, 3006 s
    PASS  goals        9 of 9 items passed, 0 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS voqm-eco1: 30 passed; not applicable: antenna, levels, faults, record

The frozen check found 0 changes of ports, pins, pin order, outline and clock
tree, and 0 of placement beyond the 8 listed removals. Its figures are
cells_added 770, cells_removed 8, cells_resized 0, cells_moved 0 and
nets_rerouted 1,780.

.. list-table:: Sign-off slack before (release 1.0, run 24) and after (ECO 1)
   :header-rows: 1

   * - Check
     - SS
     - TT
     - FF
   * - Setup, func
     - +38.5 / +27.0 ps
     - +193.5 / +192.2 ps
     - +258.3 / +257.5 ps
   * - Hold, func
     - +24.4 / +23.6 ps
     - +10.4 / +9.5 ps
     - +5.1 / +4.7 ps
   * - Setup, shift
     - +678.8 / +678.7 ps
     - +716.4 / +716.4 ps
     - +737.0 / +737.0 ps
   * - Hold, shift
     - +24.4 / +23.6 ps
     - +10.4 / +9.5 ps
     - +5.1 / +4.7 ps

The worst setup path at SS is now a counter's, ``events_q[44]`` to
``u_counters.count[11][31]``, through the old adder and the new AO21. Hold
is still set by ``scan_in[0]`` into ``g_bank[3].u_bank.a_limit[16]``, which
the ECO did not touch; its 0.4 to 0.9 ps move comes from the rerouted nets'
coupling. Port skew is 15.5 ps (tm_clk) and 2.9 ps (fab_clk) at SS, IR drop
1.656% on VDD and 1.249% on VSS and power 245.7 mW at the workload, all
estimates as before. Equivalence proved all 15,062 registers against the
patched synthesis; against the patched RTL 458 of 47,820 compare points rest
on random runs (0 differences). Coverage is 99.5% of lines and 98.8% of
branches, and the mutants caught 28 of 30 and 17 of 20, with release 1.0's
five survivors and none on the stop at all ones.

The project's own checks on the ECO layout passed: routed result against the
pending list (setup +15.2 ps, hold +24.8 ps by the flow's timer, 0 router
markers), floorplan and scan targets with all 16 chains, SLVT share 9.1%,
scan shift through 15,062 flops, four-state power-up of the patched RTL and
netlist, ``make equiv-eco1`` (47 s), 1,212 hold buffers (230 scan, 65 port,
31 macro, 886 other) and the macro clock report. The pin order and memory
map rebuilt from the ECO database equal the committed tables.

The counter testbench (``make eco1-bench``) passed its two runs in both
simulators, and failed on release 1.0's RTL with ``register 0x00000000 after
0xffffffff plus 1, expected 0xffffffff``.
