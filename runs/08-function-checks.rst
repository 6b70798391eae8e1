Run 08: function checks after the mutant tests
==============================================

The sign-off command's function checks on commit 1881f53, at 10 cores
(``--only design,bench,coverage,mutants``)::

    PASS  design       14 of 14 items passed, 38 s
    PASS  bench        16 of 16 items passed, 101 s
    PASS  coverage     3 of 3 items passed, 112 s
    FAIL  mutants      2 of 3 items passed, 465 s
            fail pending/*: nothing fails under the pending row voqm:mutants: remove the row

Both mutant draws now pass, so the pending row was removed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 06
     - Run 08
     - Bar
   * - mutants caught, all modules
     - 22 of 30
     - 26 of 30
     - 26
   * - mutants caught, control logic
     - 12 of 20
     - 14 of 20
     - 14
   * - lines covered
     - 99.5%
     - 99.5%
     - 90%
   * - branches covered
     - 98.8%
     - 98.8%
     - 90%

The new checks: exact stall and descriptor counters where they must be exact,
a single error injected in every bank with and without a balance, a threshold
written before a tm_clk reset and in force after it, each credit unit on every
bank, and a drained queue that must not unbind before its hold-off.

Survivors left, with what was found:

* ``voqm_drain.sv:84`` reverse-map initialization stuck off: every bind writes
  its own reverse-map entry, so no port shows the stale words.
* ``voqm_secded_decode.sv:44`` one syndrome bit in bank 3: the specified
  injection flips only stored bits 0 and 1, which do not reach that position.
* ``voqm_state_bank.sv:868`` a state write stuck on: it shows only through the
  corrected flags, which a later write of the word can also clear.
* ``voqm.sv:129`` the lost-balance valid condition: the final sum is the same.
* ``voqm_request.sv:96``, ``voqm_drain.sv:366``, ``voqm_drain.sv:270``,
  ``voqm_drain.sv:334``, ``voqm_state_bank.sv:624``, ``voqm_map_buffer.sv:147``:
  not analysed.

The ecc run checks at most one correction after an injected single error,
not exactly one, because the RTL sometimes reports none: a later write of the
word can remove the error before it is read back. The specification does not
say whether that may happen; it is listed as a question on the specification.
