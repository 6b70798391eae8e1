Run 18: macro clock taps
========================

The plan puts each macro's clock about 60 ps ahead of the registers that feed
it, so that the earlier clock covers most of the macros' input hold. The clock
report now gives, for each macro, its lead over the mean arrival of the tm_clk
registers that feed it (SS and FF) and the worst hold slack at its inputs
(FF), from the ECO database with extracted wires (``make
clock-report-final``). On the layout of runs 10 to 14 the leads were 38.8 to
90.9 ps at SS and 14.1 to 62.0 ps at FF, and the input hold slack at FF 17.7
to 76.1 ps. The enqueue-map macros at the west end got the least lead, the
grant-map macros 4 to 7 the most.

Cause
-----

The hook after the clock tree hangs each macro on its own buffer beside the
macro, fed from a pin of the tree within 150 um, and keeps the pin whose
measured arrival lands nearest the target (the register mean less 60 ps).
Its own log shows that it cannot reach the target: after the tree every macro
was late, by up to 71.0 ps (enqueue-map macros 0 to 3 at 226 to 229 ps for a
target of 158 ps). Around the north-west corner the tree's pins within 50 um
arrive no earlier than 152.6 ps, and the pins early enough for the target lie
100 to 250 um away, where a tap with its buffer and wire lands later than the
late pins nearby. The tap choice is reach-limited, and the lead at the routed
layout then follows the tree's shape rather than the target.

Attempts
--------

Each attempt was judged by the hook's own report after the tree, on a trial
floorplan (the state row opening to the west, run 16) at 4 threads; the
hook's report on that floorplan with the taps as they were is the
reference.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Macros' arrival against their target after the tree
   * - reference, taps as they were
     - 12.9 to 69.0 ps late
   * - 1: a second buffer at an early tree pin drives the long wire to the tap, per-macro target
     - 27.1 to 96.9 ps late: every macro took a driven tap from a first-level net and lost more in the long wire and the second buffer than the earlier pin gave
   * - 2: per-macro target from the registers that feed each macro, taps as they were
     - 13.9 to 73.4 ps late: the targets moved by less than 2 ps and the same pins were chosen
   * - 3: wires estimated again after each try (on the layout of runs 10 to 14)
     - 6.0 ps early to 70.5 ps late, against 5.4 ps early to 71.1 ps late without: the tries had read their wires correctly

None improved the spread, so none was kept.

Result
------

The floorplan change of run 16 moved the state row, the reverse map and the
map rows' select logic, and the tree that the flow builds for it serves the
macros better. On commit d31b32f (run 16), 20 of the 25 macros lead by 45 to 75 ps at
SS. The five outside are state banks 0, 2 and 3 (23.2 to 39.1 ps) and
grant-map macros 6 and 7 (35.4 and 36.6 ps). Hold at every macro input holds
at FF without padding most of them: 31 hold buffers sit on macro inputs.

.. list-table:: Macro clock lead and input hold, ECO layout of commit d31b32f
   :header-rows: 1

   * - Macro
     - Lead at SS (ps)
     - Lead at FF (ps)
     - Input hold slack at FF (ps)
   * - ``g_bank[0]``
     - 27.4
     - 18.9
     - 18.4
   * - ``g_bank[1]``
     - 46.5
     - 24.7
     - 26.2
   * - ``g_bank[2]``
     - 23.2
     - 15.4
     - 15.6
   * - ``g_bank[3]``
     - 39.1
     - 20.2
     - 23.6
   * - ``g_bank[4]``
     - 60.3
     - 37.5
     - 20.4
   * - ``g_bank[5]``
     - 60.0
     - 35.7
     - 22.2
   * - ``g_bank[6]``
     - 59.5
     - 35.7
     - 22.3
   * - ``g_bank[7]``
     - 60.8
     - 36.6
     - 17.0
   * - ``u_drain`` (reverse map)
     - 65.9
     - 36.6
     - 19.6
   * - ``u_enq_map[0]``
     - 46.2
     - 17.5
     - 35.3
   * - ``u_enq_map[1]``
     - 48.0
     - 19.2
     - 35.1
   * - ``u_enq_map[2]``
     - 48.1
     - 19.6
     - 43.8
   * - ``u_enq_map[3]``
     - 51.1
     - 22.1
     - 35.7
   * - ``u_enq_map[4]``
     - 48.5
     - 18.2
     - 36.3
   * - ``u_enq_map[5]``
     - 49.5
     - 19.1
     - 34.4
   * - ``u_enq_map[6]``
     - 62.7
     - 30.7
     - 52.2
   * - ``u_enq_map[7]``
     - 63.8
     - 31.4
     - 55.1
   * - ``u_grant_map[0]``
     - 55.2
     - 26.7
     - 50.7
   * - ``u_grant_map[1]``
     - 54.9
     - 26.5
     - 50.2
   * - ``u_grant_map[2]``
     - 62.5
     - 32.7
     - 47.6
   * - ``u_grant_map[3]``
     - 62.0
     - 34.1
     - 50.9
   * - ``u_grant_map[4]``
     - 66.1
     - 38.6
     - 51.3
   * - ``u_grant_map[5]``
     - 65.8
     - 35.8
     - 38.8
   * - ``u_grant_map[6]``
     - 35.4
     - 21.9
     - 29.5
   * - ``u_grant_map[7]``
     - 36.6
     - 23.2
     - 33.5

The lead stays open for the five macros outside 45 to 75 ps. A tap with a
chain of delay buffers from a pin near the root, sized to each macro's
target, would reach it, and was not tried.
