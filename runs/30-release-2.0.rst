Run 30: release 2.0, and release 1.1 beside it
==============================================

Release 2.0 is commit 2c959f9, tagged ``v2.0``. Every run below was made
from a clean clone of the repository with ``build/`` a link to an empty
folder.

Release 2.0
-----------

``make grade-release THREADS=8`` on a clean checkout of ``v2.0`` synthesized
release 1.1's RTL at 800 ps, laid out the grade at its pinned 4 threads
through the timing ECO stage, wrote its hand-off views with the spare-cell
listing, ran the project's own checks on its layout and then the sign-off
command on ``signoff/voqm_1g25.toml`` with ``--release``. It took 29 min 9 s,
about 9 minutes of it before the sign-off command. The routed DEF and netlist
are byte for byte those of run 29, and the command ended so::

    PASS  structure    7 of 7 items passed, 43 s
    PASS  bench        16 of 16 items passed, 258 s
    PASS  slack        36 of 36 items passed, 398 s
    PASS  ir           2 of 2 items passed, 831 s
    PASS  gatesim      24 of 24 items passed, 889 s
    PASS  drc          3 of 3 items passed, 1112 s
    PASS  rtl          7 of 7 items passed, 1129 s
    PASS  mutants      2 of 2 items passed, 1290 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    figures: ... synth_cells=70959 die_area_um2=49622 ... power_mw=266.19 period_ns=0.8 setup_slack_ns=0.012215 hold_slack_ns=0.005056 ...
    SIGNOFF PASS voqm_1g25: 30 passed; not applicable: frozen, antenna, levels, faults

Every figure equals run 29's, and the record check found all 18 recorded
figures within their bounds. ``doc/pin_order.csv``, ``doc/memory_map.csv``
and ``doc/spare_cells.csv`` equal the built ones (``rebuilt``, 3 of 3).

``make grade-handoff-load`` on the same commit loaded every view once in a
fresh session of its tool. The first try failed: the load check asked the
timer for the net of each unannotated driver, and the 1,034 spare gates'
outputs have none, so the timer warned. The check now counts such outputs
apart (commit 2c959f9), and every view loads::

    load_views: ok: timer_SS_func: 80475 cells, 2 clocks, 329 unloaded nets without parasitics, 1034 open outputs, worst setup 8.2 ps, worst hold 20.5 ps
    load_views: ok: lef: macro voqm 281.88 x 176.04 um, 383 pins, 24 obstructions
    load_views: ok: gds: top cell voqm, 212 cells, 281.880 x 176.040 um
    load_views: every view loaded

Release 1.1's views load as before, with 0 open outputs.

Release 1.1
-----------

The grade changed scripts that release 1.1's build also runs: the floorplan
stamp (thread count and hooks), the global route's report hook and summary,
the routed-result and floorplan target checks, the congestion map, the
hand-off load check and the split of the sign-off settings. ``make release
THREADS=8`` on a clean checkout of bdc18b6, after the first group of these,
gave SIGNOFF PASS under the release bars for ``voqm-eco1`` in 28 min 6 s,
with 31 checks passed and the figures of run 26, and on a clean checkout of
``v2.0``, after all of them, again in 28 min 48 s::

    PASS  record       20 of 20 items passed, 0 s
    figures: ... synth_cells=69449 ... power_mw=245.71 period_ns=0.87 setup_slack_ns=0.026896 ...
    SIGNOFF PASS voqm-eco1: 31 passed; not applicable: antenna, levels, faults

In both runs release 1.0's database
(``build/voqm/eco.def``, ``eco.v``, ``synth.v``) and release 1.1's
(``build/eco1/eco1.def``, ``eco1.v``, ``eco1.spef``, ``synth.v``) are byte for
byte those built before the grade's changes began. CI on ff53908 and on ``v2.0``
rebuilt both releases' layouts again, and their DEFs are byte for byte the
same too.

CI
--

CI now runs two lanes side by side: the releases' lane (release 1.1's
function checks and counter testbench, release 1.0's flow and timing ECO
stage at 8 threads, ECO 1, their own checks, hand-off views, the formal check,
the planted faults and the early check) and the grade's lane (the grade's
function checks at 800 ps, its flow through detailed routing and the timing
ECO stage at 4 threads, its own checks and its early check). Each lane writes
its own log, with the time of each step.

.. list-table:: Step times of CI on a clean clone of ``v2.0``, in seconds
   :header-rows: 1

   * - Releases' lane
     - s
     - Grade's lane
     - s
   * - release 1.1 function checks
     - 337
     - grade function checks at 800 ps
     - 518
   * - counter testbench
     - 313
     - grade flow through the timing ECO stage
     - 267
   * - release 1.0 flow and timing ECO stage
     - 170
     - grade's own checks
     - 149
   * - routed-result check, targets, withdrawn macro, scan shift
     - 59
     - grade's early check
     - 205
   * - patched synthesis and four-state run, equivalence
     - 76
     -
     -
   * - ECO 1 stage, its own checks, hand-off views
     - 183
     -
     -
   * - formal check, planted faults, early check
     - 399
     -
     -
   * - lane
     - 1,537
     - lane
     - 1,139

CI passed on ``v2.0`` in 25 min 40 s and on ff53908 in 26 min 42 s, against
22 to 34 minutes before the grade joined it. A run on 8a96cc6, after the tag,
stopped at the releases' hand-off views when the machine's disk filled with
the clean-checkout builds of these runs; once those folders were removed, CI
passed on f309047, whose scripts are the tag's, in 30 min 5 s. The releases' lane sets the
time, and the grade's lane ends about 7 minutes before it. The sign-off
configurations are validated, and the kit and the patched sources built,
before the lanes start.
