Run 20: tests for the mutant survivors
======================================

The sign-off command's function checks (``--only
lock,design,bench,coverage,mutants``, at 3 cores) were run on commit dd9a04b,
before three new tests, and on commit 4df10a2, after them. The second run
printed::

    PASS  bench        16 of 16 items passed, 186 s
    PASS  coverage     3 of 3 items passed, 266 s
    PASS  mutants      2 of 2 items passed, 995 s
            note: survivor 2 (all): rtl/voqm_drain.sv:84: u_drain.init_active stuck at 0
            note: survivor 11 (all): rtl/voqm_secded_decode.sv:44: ...
            note: survivor 90 (control): rtl/voqm_drain.sv:366: ...
            note: survivor 102 (control): rtl/voqm_drain.sv:334: ...
            note: survivor 108 (control): rtl/voqm.sv:129: ...

Three survivors of the default draw had a cause that a test could reach:

* ``voqm_request.sv:96`` corrupts the status queue only when the scanner sends
  a status. Case R of ``credits`` was meant to make it do so with a status
  marked unsent, but it queued five statuses, and the status queue takes six
  because its room is judged a cycle ahead of the push. Its updates were
  therefore pushed and replaced on the descriptor's path. The case now queues
  six.
* ``voqm_state_bank.sv:624`` needs a descriptor in the state-read stage when an
  unbind decides. The new case E of ``review`` times the unbind from two
  scanner releases one pass apart and places zero-length descriptors a cycle
  apart around it, then two cycles before the boundary in every bank.
* ``voqm_drain.sv:270`` needs a ``POISON_CLEAR`` unbind just after a scanner
  unbind whose token a held grant keeps. A third trial of case T in
  ``exhaust`` times the holder's unbind the same way and writes the clear
  into the scanner's visit of the holder's row. The mutant then never frees
  the holder's queue, and the second new pair finds none.

Each new check was seen failing once on its mutant, run by hand on the
mutated netlist (mutants 13, 105 and 100 of the default draw)::

    ERROR [17954000] credits R: round 10, pair 40 sent 2 statuses, last 23, expected one of demand 23 (marked unsent)
    ERROR [12712000] pair 6438 queue 4 dropped for uncorrectable state, but no double error was injected into the queue
    ERROR [41897000] exhaust T: trial 2, new pairs bound queues 400 and -1, not the freed queues 207 and 400

The remaining five survivors, with the reason that the ports do not show
each, are in ``tb/README.rst``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Commit dd9a04b
     - Commit 4df10a2
     - Bar
   * - mutants caught, all modules
     - 27 of 30
     - 28 of 30
     - 26
   * - mutants caught, control logic
     - 15 of 20
     - 17 of 20
     - 14
   * - lines covered
     - 99.5%
     - 99.5%
     - 90%
   * - branches covered
     - 98.8%
     - 99.2%
     - 90%
   * - bench simulation, 12 runs, Verilator
     - 24.6 s
     - 25.2 s
     - about 40 s
   * - ``exhaust`` run
     - 39,110 cycles
     - 59,933 cycles
     -
   * - ``review`` run
     - 46,460 cycles
     - 54,990 cycles
     -
   * - ``credits`` run
     - 48,804 cycles
     - 48,929 cycles
     -
   * - bench, coverage and mutant checks, wall time
     - 18 min 36 s
     - 16 min 38 s
     -

The wall times were taken while other jobs used the same machine, so
their difference is within the load's spread. Verilator and the four-state
simulator both passed all twelve runs on the tree of commit 4df10a2
(``tb/run.sh`` at 3 jobs: 13 s and 23 s of runs). On the synthesized netlist
of run 13, taken from that run's sign-off output, ``review`` from random start
2, ``exhaust`` from all ones and ``credits`` from random start 3 passed in
Verilator, with the same probe offsets and scanner timing as on the RTL. The
final netlist, the other runs at gate level and CI were not run.
