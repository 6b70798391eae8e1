Runs 12 and 13: the figure record and SIGNOFF PASS
==================================================

Run 12 wrote the figure record. It ran the checks that give the recorded
figures, with the bench of commit 942ef53, on run 10's layout
(``signoff run signoff/voqm.toml --only design,bench,coverage,mutants,size,placement,routing,power,slack,constrained,exceptions --record -j 6``)::

    PASS  slack        36 of 36 items passed, 619 s
    PASS  bench        16 of 16 items passed, 836 s
    PASS  coverage     3 of 3 items passed, 1003 s
    PASS  routing      5 of 5 items passed, 1274 s
    PASS  power        4 of 4 items passed, 1557 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PARTIAL voqm (not signed off): 11 passed; not applicable: record; ...

Commit 207e107 holds the record. Run 13 is the whole sign-off command on that
commit, at 8 cores, on the same layout (the ECO stage's DEF of runs 10 and 11),
53 minutes of wall time::

    PASS  equiv        6 of 6 items passed, 393 s
    PASS  slack        36 of 36 items passed, 653 s
    PASS  bench        16 of 16 items passed, 672 s
    PASS  coverage     3 of 3 items passed, 1054 s
    PASS  routing      5 of 5 items passed, 1283 s
    PASS  power        4 of 4 items passed, 1841 s
    PASS  gatesim      24 of 24 items passed, 2002 s
    PASS  ir           2 of 2 items passed, 2141 s
    PASS  rtl          7 of 7 items passed, 2340 s
            note: not a full proof: 481 of 47820 compare points rest on 20000 random cycles
    PASS  drc          3 of 3 items passed, 2561 s
            note: the deck ran on 105 of the die's 522 windows; --seed draws others
    PASS  mutants      2 of 2 items passed
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS voqm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The figures equal run 10's, except the mutants, which the new bench raised
from 26 to 27 of 30 and from 14 to 15 of 20.

Not judged by the command, and left as they are: the DRC deck ran on 105 of
the die's 522 windows (its sampling), 481 compare points of the RTL check rest
on random cycles rather than a proof, paths through the SRAMs and the power
and IR drop rest on the macros' typical views, and the shift mode was not
searched for crossings. The N/A checks had nothing to judge: no frozen start
database, no antenna rules in the kit, no committed views to rebuild, no
hardened block below this level, and no project fault listed for the
command.
