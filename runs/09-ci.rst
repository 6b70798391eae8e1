Run 09: CI from a clean checkout
================================

A fresh clone of commit ca7abfc, with an empty ``build/`` and an empty home
folder, run through ``.ci/run`` in one piece, 24 min 22 s of wall time::

    ci: function: lock, design, bench, coverage, mutants
    PASS  mutants      2 of 2 items passed, 516 s
    ci: layout at full size through detailed routing and the ECO stage
    ci: routed timing and router markers against the pending list
    ci: placed layout against the floorplan and scan targets
    ci: withdrawn macro in kit and netlists
    ci: scan shift through every chain of the ECO netlist
    ci: four-state power-up of the RTL and the synthesized netlist
    ci: equivalence of the ECO netlist with the RTL
    ci: own checks on planted faults
    ci: constraints and taps on the placed layout
    PASS  sdc          21 of 21 items passed, 270 s
    ci: all checks passed

The lock check reads N/A in a clone outside the project's usual place, where
there is nothing to compare against. The equivalence check's own fault test
takes 20 to 30 minutes and runs outside CI (``make test-checks``).
