Run 19: constraints by mode
===========================

The constraints were one file that chose its mode from the sign-off run's
environment, added the synthesis margin when synthesis set a variable, and
left ``scan_en`` free when the layout flow set another. They are now written
by mode: ``constraints/voqm_func.sdc`` and ``constraints/voqm_shift.sdc`` set
the periods and hold ``scan_en`` at 0 or 1, and both source six shared files
beside them, arranged by clock and interface (``clocks.sdc``,
``tm_clk_ports.sdc``, ``fab_clk_ports.sdc``, ``scan_ports.sdc``,
``variation.sdc``, ``crossings.sdc``). ``signoff/voqm.toml`` names each mode's
file. The synthesis margin (60 ps on each clock's setup uncertainty) is a
synthesis setting in ``flow/flow.mk``, and the scan-enable release
(``SCAN_ENABLE_FREE``) a layout setting in ``flow/config.mk``, applied by
``flow/scan_enable.tcl`` after each read of the constraints in the layout
flow. The port budgets still count from the mean clock arrival.

Nothing moved, on the layout of runs 10 to 14 (commit dd9a04b's flow
inputs), in a worktree of its own:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - synthesis from scratch, 8 threads
     - netlist identical byte for byte (68,660 cells)
   * - timer on the ECO layout with its extracted SPEF, old file with the mode's environment against the new mode file
     - ``write_sdc`` output (1,284 lines), ``report_checks`` and worst slack by clock identical in both modes at SS and FF: func setup +31.851 / +266.098 ps, hold +20.467 / +6.457 ps; shift setup +667.367 / +732.971 ps, hold +20.512 / +6.275 ps
   * - the layout flow's view (func, ``scan_en`` free), SS and FF
     - identical (tm_clk +31.819 ps, hold +19.014 ps at SS)
   * - floorplan, clock tree and ECO stages rebuilt at 4 threads
     - DEFs, ECO netlist and the stock flow's constraint copies identical to the reference build; the GDS differs only in its date fields
   * - ``signoff run --only sdc,constrained,exceptions``
     - passed: sdc 21 of 21, constrained 19 of 19, exceptions 3 of 3, with the figures of run 13 (64,156 timed endpoints, 7 exceptions, 1,594 excepted endpoints)

Not run in that worktree: CI and the equivalence check's own fault test. The
whole sign-off of run 22 reads the new files.

Weaknesses: the synthesis tool cannot read a clock's uncertainty back, so the
synthesis settings repeat 26 and 38 ps, and ``make synth`` compares them with
``clocks.sdc`` by text only. If a shared file failed to load, synthesis would
only warn, and the change would show as a different netlist. The ECO stage
and the timing and clock reports that make runs outside the stock flow keep
``scan_en`` at 0, as before, so the ECO repairs hold on functional paths only;
shift-mode hold is repaired in the clock tree stage. The mode files still
source the sign-off installation's helper for the port budgets; the
constraints that ``make handoff`` writes from the routed database need
neither it nor any variable.
