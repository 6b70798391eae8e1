Run 15: hand-off views from the ECO layout
==========================================

The views of ``make views`` came from the routed database before the ECO
stage, while sign-off reads the ECO's DEF and GDS. ``make handoff`` now writes
every view from the ECO database. It ran at 2 threads on the layout of runs
10 to 14, whose stamps were up to date through the ECO stage, first in the
working tree (commit 0e083da, 3 min 9 s) and then in a clean clone of commit
f85b82f with that build copied under its own ``build/`` link (3 min 27 s).
Both gave the same 15 files, byte for byte by their checksums::

    check_lef: notch from (169.128, 105.570) to the corner
    check_lef: signal pins by edge: notch south 42, notch west 150, south 119, west 70
    check_lef: VDD: 26 straps on M9
    check_lef: VSS: 26 straps on M9
    check_lef: pass
    handoff_files: 15 views listed in build/handoff/files.csv

The first abstract, written as before with every occupied layer blocked over
the box, left the notch open on V0 to V9 and blocked Pad over the whole box,
where the chip's bumps must reach the M9 straps. ``flow/view_abstract.tcl``
now writes the layout's own obstructions on the cut layers and Pad. On the
tool's own abstract the check fails with 22 faults, the notch open on V0 to V9
and Pad blocked over both straps, and it fails on each of the five faults that
``make test-handoff`` plants.

``make handoff-load`` then loaded every view once, in the working tree at
commit 93656ed (9 min 13 s) and in the clone (9 min 26 s), with the same
lines::

    load_views: ok: lib_SS: cell voqm with 381 pins
    load_views: ok: timer_SS_func: 80541 cells, 2 clocks, 677 unloaded nets without parasitics, worst setup 31.9 ps, worst hold 19.2 ps
    load_views: ok: lef: macro voqm 281.88 x 176.04 um, 383 pins, 24 obstructions
    load_views: ok: def: 171935 instances, 83805 nets, 383 ports, 20 obstructions
    load_views: ok: odb: 171935 instances, 83805 nets, 383 ports
    load_views: ok: gds: top cell voqm, 210 cells, 281.880 x 176.040 um
    load_views: every view loaded

The 677 nets without parasitics have no load, such as unused full-adder
carries. On a copy of the views with the TT model cut short, a constraint on
a pin that does not exist added to the functional SDC, and the GDS cut at
1 MB, the script failed exactly those 5 of its 11 sessions.

The timer's figures from the hand-off netlist, constraints and SPEF lie within
8 ps of sign-off's, which extracts its own parasitics:

.. list-table::
   :header-rows: 1

   * - Figure
     - Hand-off views, timer
     - Sign-off, run 13
   * - Setup, func, SS / TT / FF (ps)
     - +31.9 / +205.7 / +262.7
     - +39.1 / +209.1 / +266.6
   * - Hold, func, SS / TT / FF (ps)
     - +19.2 / +11.0 / +7.3
     - +20.0 / +9.6 / +5.9
   * - Setup, shift, SS (ps)
     - +667.4
     - +670.8

``signoff run signoff/voqm.toml --only rebuilt`` passed 2 of 2 items: the
committed ``doc/pin_order.csv`` and ``doc/memory_map.csv`` equal the built
ones. ``make clock-report-final`` now reads the ECO database and gave the
figures of run 14 unchanged.

Following the integration notes in that clone, ``make scan-shift`` traced
the 16 chains of the ECO netlist and shifted a pattern through all 15,062
flops in 13 s. Chains 0 and 14 (1,002 and 510 flops) deliver their bits as
shifted in, the others inverted.

Not run: the whole sign-off command and ``make signoff``, the timing models
in a chip-level timing run, and the abstract in a chip floorplan.
