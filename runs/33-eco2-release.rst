Run 33: release 2.1 under the release bars, with the testbench patch
=====================================================================

Every figure here comes from ``main`` at commit c7cecbf, built in an empty
build folder on a new machine: ``make grade-release THREADS=8`` first, which
gave release 2.0's SIGNOFF PASS again (30 passed, 29 min 7 s) with
``build/grade/eco.def`` matching ``eco/release_2.0.sha256``, then the ECO
stages of run 32, the testbench patch ``eco/tb2.patch``, one whole sign-off
with ``--record`` (24 min 22 s), and the whole sign-off under the release
bars (``signoff run signoff/voqm_eco2.toml -j 8 --release``, 22 min 50 s,
``build/signoff/eco2-release``)::

    PASS  frozen       10 of 10 items passed
    PASS  equiv        6 of 6 items passed
    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  goals        11 of 11 items passed
    PASS  record       20 of 20 items passed
    SIGNOFF PASS voqm_1g25-eco2: 31 passed; not applicable: antenna, levels, faults

.. list-table:: Figures of the release run
   :header-rows: 1

   * - Figure
     - Release 2.0 (run 30)
     - Release 2.1 (this run)
   * - Setup, func, SS / TT / FF
     - +12.2 / +146.7 / +205.1 ps
     - +12.3 / +147.2 / +205.1 ps
   * - Setup, shift, SS
     - +607.5 ps
     - +607.5 ps
   * - Hold, SS / TT / FF
     - +21.3 / +11.5 / +5.1 ps
     - +20.3 / +11.5 / +5.1 ps
   * - Port skew
     - 10.6 ps
     - 10.6 ps
   * - Cells added, removed, moved, resized; nets rerouted
     -
     - 0, 0, 0, 0; 232
   * - Power, TT; static drop (estimates)
     - 266.2 mW; 1.800%
     - 266.2 mW; 1.800%
   * - Latencies, throughput
     - 7 / 9 cycles; 1,000 per 1,000 cycles
     - 7 / 9 cycles; 1,000 per 1,000 cycles
   * - Coverage lines / branches; mutants; control mutants
     -
     - 99.3% / 98.7%; 90%; 80%

The new tests
-------------

The testbench patch adds cases Q (D1, a second ``POISON_CLEAR``), V (D2, a
descriptor or grant against a correcting visit) and U (D3, a drained queue
whose word holds a single error) to the ``ecc`` run, removes case P's window
exclusion, and reads ``STATUS`` bit 2 wherever ``tm_clk`` is the faster clock.
On release 2.0's RTL the ``ecc`` run fails (four-state simulator, 0.8 / 1.25
ns)::

    ERROR ecc U: drained queue 0 with a corrected error not unbound within 1000 cycles of its grant, HOLDOFF 400
    ERROR ecc U: error counted 0 times with 0 flags, expected once with none
    ERROR ecc Q: trial 21, the later POISON_CLEAR, queue 1, sent no return
    ERROR ecc V: descriptor 20 cycles after the write of the error: counted 0 times with 0 flags, expected once with at most one
    ERROR ecc V: grant 6 cycles after the write of the error: counted 0 times with 0 flags, expected once with at most one
    53 errors
    BENCH FAIL

On release 2.1's RTL all twelve runs pass at 0.8 / 1.25 ns in Verilator and
the four-state simulator. A scratch copy with a display in the scanner showed
that the second clears of case Q land in each of the seven cycles of the
window at 0.8 / 1.25 ns (4, 8, 3, 2, 7, 3 and 2 clears). Case V reached the
word forwarded at offsets 2 to 5 but never at offset 1 in 240 trials. (Run 34
found this count wrong: the display watched only the read stage's choice of
forwarded word, and offset 1 is taken at the update stage.)

Not run or not met
------------------

* The counter testbench's ``counter_top`` fails on release 2.1 in both
  simulators (``no increment above one reached ECC corrected at the top``):
  visits now correct the errors before two reads can flag them in one cycle.
  It stays a listed miss.
* No test catches mutant 109 at 800 ps. It survives in this run's mutant
  check as in release 2.0's.
* The ``ecc`` and ``ahb`` runs alone were run at 0.87 / 1.25 and 1.25 / 0.87
  ns, in the four-state simulator only, and passed. The other runs were not
  run at those pairs, and the failing lines on release 2.0 come from the
  four-state simulator only.
* The corrected counter is checked exactly only in the directed cases. Over a
  whole run it is held between the flags seen and the errors posted.
* The project's own equivalence run of the ECO netlist ends INCONCLUSIVE
  (``signoff/pending``, ``equiv-eco2``). The sign-off command's equiv check
  passes.
* The release run was made in ``main``'s build folder, not in a clean clone,
  and CI was not run on this commit.
