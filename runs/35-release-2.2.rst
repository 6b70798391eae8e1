Run 35: release 2.2, the 1.25 GHz grade laid out anew with six mends
=====================================================================

Release 2.1 departed from AHB-Lite, the requirements or the interface in six
cases. ``ahb_hreadyout`` was low while ``fab_rst_n`` was low. Fifteen
``tm_clk`` resets and one bind brought a pair's epoch round in about 7,900
cycles, well inside the fabric's answer window, so a legal late grant of the
ended binding was applied to the new one. ``status_excess_matches`` compared
a figure made with one credit unit against the next cycle's unit. A scanner
visit, or the forced unbind of ``POISON_CLEAR``, that read an uncorrectable
word left it alone, so the queue was neither poisoned nor counted and could
not be cleared. A ``fab_clk`` reset could reload the configuration bus while
``tm_clk`` was still loading a request that the reset had cut short, and a
``tm_clk`` reset cleared the counter snapshot while ``fab_clk`` could still
answer a read of it with OKAY.

The mends change RTL in five units, so release 2.2 is a layout of its own from
synthesis to GDS, with release 2.0's outline, floorplan, pins, constraints,
settings and spare cells. ``rtl/`` and ``tb/`` now hold release 2.1's patches
folded in, and the make stages of ECO 1 and ECO 2 left the build and CI
(commit 2103384).

Mends
-----

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Case
     - Mend
   * - ``ahb_hreadyout`` in reset
     - high through the reset; an address phase taken after ``fab_rst_n`` rises waits in its data phase until the logic leaves reset
   * - Epoch wrap across ``tm_clk`` resets
     - initialization after a ``tm_clk`` reset alone also waits until every request sent while the domain was ready is past its answer window, 16 hold-off periods and 64 cycles (16,448 cycles at ``HOLDOFF`` 0x400), counted by a register that outlives the reset and that a ``fab_clk`` reset clears
   * - ``status_excess_matches``
     - checks against the unit that the update used
   * - Uncorrectable word read by a visit or a clear
     - poisons the queue and counts the event; the clear then unbinds it with no credit
   * - Configuration, command and snapshot crossings
     - a ``fab_clk`` reset keeps an unacknowledged request, and a ``tm_clk`` reset holds the acknowledge high
   * - Snapshot clear
     - at the end of initialization, not at the ``tm_clk`` reset

Review of the mends
-------------------

A review of the mends, by simulation and by working cases through the RTL,
found two faults that the first RTL commit (867191e) still had. A power-up
state of ``DATA`` in the AHB-Lite slave was held through the whole reset with
``ahb_hreadyout`` low, and the first gate-level four-state run of that netlist
saw it unknown on every edge. That run did not end and wrote 99 GB of log
before it was stopped, so the four-state script now fails a run that does not
end within 1,200 s (seen to fail once with a limit of 1 s). A ``tm_clk``
reset during initialization returned the configuration to reset values with
no copy to follow, which release 2.1 already did and the longer
initialization made likely. Commit 144f834 mends both. The review's other
findings are rows M3 to M5 of the design review table.

Layout
------

The first layout of the mended RTL (867191e) routed with +9.0 ps at SS on the
router's extraction and one gcell edge of one track over capacity after the
global route's timing repair, in the bank logic west of the state macros. The
layout of 144f834, the release's RTL, has none. Both runs took about
5.5 minutes at 4 threads from synthesis to the timing ECO stage.

.. list-table:: Layout of release 2.2 (144f834, flow edb5b78) against release 2.0 (run 29)
   :header-rows: 1

   * - Figure
     - Release 2.0
     - Release 2.2
   * - Cells after synthesis, placed (fill and taps aside)
     - 70,959, 80,450
     - 69,593, 80,959
   * - Utilization over the L core
     - 62.9%
     - 62.61%
   * - Setup at SS, sign-off
     - +12.2 ps
     - +11.2 ps
   * - Hold at SS / FF, sign-off
     - +21.3 / +5.1 ps
     - +19.3 / +7.4 ps
   * - Global-route overflow, router markers
     - 0, 0
     - 0, 0
   * - Port skew, tm_clk, sign-off
     - 9.6 ps
     - 21.0 ps (limit 40)
   * - Hold buffers, own count
     - 1,644
     - 1,618
   * - SLVT share
     - 10.8%
     - 12.7%
   * - Power at TT (estimate), static drop VDD / VSS
     - 266.2 mW, 1.800% / 1.357%
     - 266.0 mW, 1.799% / 1.357%

The project's own checks passed on that layout: routed result against the
pending list, floorplan and scan targets, the scan shift through 16 chains of
15,175 flops, four-state power-up of the RTL and both netlists, equivalence of
the timing ECO netlist with the RTL (proved in 33 s), the clock report, the
withdrawn macro and the SLVT share. The sign-off command without its function
checks passed every layout, logic, timing and deck check on it (24 passed).

Testbench
---------

Each departure has a case that fails on release 2.1's RTL (2103384) and
passes on release 2.2's, in Verilator and in the four-state simulator, at
0.8 / 1.25 ns, and at 0.87 / 1.25 and 1.25 / 0.87 ns with the bench of
6b2dc27, before cases D and L of ``ecc`` (``tb/README.rst``, Release 2.2
cases). On release 2.1 they fail with, among others::

    tm_reset X: grant of pair 2569 epoch 2 sent 7933 cycles after its status was applied to the binding made after 15 tm_clk resets, 32 credits released
    ecc Y: scanner visits of queue 9 ... counted 0 poison events in 40 hold-off periods, expected 1
    configuration bus changed while tm_clk may load it (request 0, acknowledge seen 0, request seen in tm_clk 1, acknowledge 1)
    snapshot register 0x080 changed from 0xffffffff to 0x00000000 while fab_clk could read it

Case N fails on release 2.1 only through the assertion inside the design, and
cases I and J only in the counter testbench, which the sign-off command does
not run. Zero-delay simulation cannot show a mixed load, so J and I check the
handshake rules of the held buses on every edge. At ``NUM_BANKS`` 4, 11 of the
12 runs pass; ``review`` fails in case E, which assumes eight state macros.

The unit bench of the AHB-Lite slave and registers gained a case for the
configuration copy across ``tm_clk`` resets during initialization, which fails
on release 2.1's registers::

    FAIL 3999825 after tm_clk resets during initialization: tm_clk configuration 1 6 0x00400 0xfffff 0xfffff 0xfffff 0xfffff

The first whole sign-off run with ``--record`` caught 25 of 30 mutants, one
short of the bar, and found that a bench parameter on the design broke the
netlist builds of the gate-level, power and mutant checks (the parameter was
taken out). Case L of ``ecc`` then catches survivor 23 (a bank's state write
held on): a returned grant in bank 6 must leave a pending single error to the
next descriptor. Case D, aimed at survivor 11 (one syndrome bit inverted in
bank 3's correction compare), passes on that mutant: the compare that the
mutant changes is for a data bit that ``ECC_INJECT``, which flips stored bits
0 and 1 only, cannot reach, while the same fault on data bit 0 is caught.
With L the mutant check passes, 26 of 30 and 16 of 20
(commit fe6b60a). The survivors are::

    survivor 2 (all): rtl/voqm_drain.sv:84: u_drain.init_active stuck at 0
    survivor 11 (all): rtl/voqm_secded_decode.sv:44: g_bank[3].u_bank.u_decode.syndrome[3] inverted
    survivor 15 (all): rtl/voqm_regs.sv:213: u_regs.copy_ack stuck at 0 in '!copy_ack', in the logic of u_regs.cfg_credit_unit
    survivor 29 (all): rtl/voqm_state_bank.sv:712: g_bank[2].u_bank.base[19] inverted in 'base.bytes != 20'd0'
    survivor 90 (control): rtl/voqm_drain.sv:375: u_drain.row_done stuck at 0
    survivor 100 (control): rtl/voqm_state_bank.sv:778: the value after 'if (base_uncorrectable) begin' inverted, in the logic of next_keep_flags
    survivor 101 (control): rtl/voqm_drain.sv:343: pass_marking's second condition stuck at 0
    survivor 109 (control): rtl/voqm_async_fifo.sv:160: '!wr_peer_req' stuck at 1, in the logic of wr_ready

Survivor 15 reloads the same held word while the acknowledge is high, which no
port can see. The others are listed here and in the status page; no further
test was written for them in this run.

Sign-off
--------

The first whole run with ``--record`` (``make signoff`` on ``main`` at
d99a918) passed every check but the mutants and wrote the
figures of ``runs/signoff.csv``. After case L, ``make release`` from a clean
clone of commit 0db4f17, with an empty build folder, rebuilt the layout byte
for byte (the same DEF, sha256 f0836237...), ran the project's own checks,
which passed, and gave::

    PASS  mutants      2 of 2 items passed, 1606 s
    PASS  record       20 of 20 items passed, 0 s
    figures: ... synth_cells=69593 ... power_mw=266.02 period_ns=0.8 setup_slack_ns=0.011226 hold_slack_ns=0.007362 ...
    SIGNOFF PASS voqm_1g25: 30 passed; not applicable: frozen, antenna, levels, faults

It took 30 min 10 s at 8 threads, beside CI's run. Coverage is 99.1% of lines
and 98.3% of branches; the port skew is 21.0 ps at ``tm_clk`` against 40 ps.

CI
--

``env HOME= sh .ci/run`` on a clean clone of 0db4f17, beside the release run
above, passed in 23 min 47 s, against the aim of 30 minutes. The two lanes
took 1,424 s and 1,034 s.

.. list-table:: Step times of CI on 0db4f17, in seconds
   :header-rows: 1

   * - Function lane
     - s
     - Layout lane
     - s
   * - lock, design, bench, coverage, mutants
     - 464
     - layout through the timing ECO stage
     - 352
   * - counter testbench, both simulators
     - 909
     - own checks
     - 174
   * - formal check
     - 50
     - hand-off views
     - 85
   * -
     -
     - planted faults
     - 218
   * -
     -
     - early check
     - 205

The tests of the earlier ECOs' scripts (``tests/test_eco_diff.sh``,
``tests/test_compare_wires.sh``) no longer run in CI, since those scripts are
outside the build.

Not run for release 2.2: the protocol models (``make model``), the
equivalence check's own fault test (``tests/test_equiv.sh``, outside CI), and
the counter testbench at four banks.

