Run 06: CI from a clean checkout
================================

A fresh clone of commit 1b2fc84, with an empty ``build/`` and an empty home
folder, run through ``.ci/run``. The function checks ran first and failed on
mutants, which stopped the script there. The remaining CI steps were then run
by hand in the same clone, in the same order: the flow to GDS at 8 threads,
the routed-result check, the target check, the withdrawn-macro check, scan
shift, four-state power-up, equivalence and the early constraint check.

Function checks (9 min 25 s)::

    PASS  design       14 of 14 items passed, 9 s
    PASS  bench        16 of 16 items passed, 68 s
    PASS  coverage     3 of 3 items passed, 78 s
    FAIL  mutants      0 of 2 items passed, 559 s
            fail all: 73.333 % (at least 85), 22 of 30 caught (1 others proved equivalent, 1 set aside)
            fail control: 60 % (at least 70), 12 of 20 caught (0 others proved equivalent)
    figures: bench_desc_per_kcycle=1000 bench_grant_per_kcycle=1000 bench_enq_latency=7 bench_deq_latency=9

Coverage was 99.5% of lines and 98.8% of branches. The surviving mutants:

.. list-table::
   :header-rows: 1

   * - Draw
     - Place and change
   * - all
     - ``voqm_state_bank.sv:189`` stall count; ``voqm_drain.sv:84`` reverse-map initialization stuck off; ``voqm_secded_decode.sv:44`` one syndrome bit; ``voqm_request.sv:96`` status-queue owner index; ``voqm_regs.sv:145`` ready edge; ``voqm_state_bank.sv:868`` state write stuck on; ``voqm_state_bank.sv:714`` scanner visit change; ``voqm_drain.sv:359`` idle time
   * - control
     - ``voqm_drain.sv:366`` row done; ``voqm.sv:187`` ECC injection kind; ``voqm_drain.sv:270`` unbind reservation; ``voqm_state_bank.sv:458`` credit unit 10 decode; ``voqm_drain.sv:334`` hold-off compare; ``voqm_state_bank.sv:624`` enqueue-behind abort; ``voqm_map_buffer.sv:147`` lookup wants; ``voqm.sv:129`` lost-balance valid

The layout, by stage (the flow's own timing at the slow corner):

.. list-table::
   :header-rows: 1

   * - Stage
     - tm_clk WNS
     - TNS
     - fab_clk WNS
     - Hold WNS
     - Notes
   * - synthesis
     -
     -
     -
     -
     - 67,452 cells, 23,839 um2 with macros, SLVT 10.6%
   * - placement
     - -50.9 ps
     - -0.633 ns, 45 endpoints
     - +162.1 ps
     - +10.6 ps
     - SLVT 11.9% of 73,207 cells
   * - clock tree
     - +11.6 ps
     - 0
     - +170.2 ps
     - +15.5 ps
     -
   * - routed, extracted
     - +23.5 ps
     - 0
     - +159.0 ps
     - +9.3 ps
     - 0 router markers; 267 overflowing gcell edges at the last global route, all with free tracks

``make final`` took 5 min 15 s. Outline: box 281.34 x 175.77 um, notch
112.54 x 70.20 um, 62.0% utilization over the L core (25,257 of 40,765 um2).
After routing the layout holds 81,685 logic cells and the 25 macros, with
90,705 fill, tap and decap cells, and 13.7% of the logic cells are SLVT.

Own checks on this layout, all passing: the target check (every floorplan and
scan target), the withdrawn-macro check (197 kit files and 2 netlists), scan
shift (16 chains through all 15,062 flops), four-state power-up (RTL and
synthesized netlist, 20,076 sampled edges without an unknown control output)
and equivalence of the routed netlist with the RTL (57 s, scan_en held at 0,
registers not paired, 25 macros compared at their pins).

The placed tm_clk figure misses the 43 ps that the floorplan stage allows.
Every failing endpoint is in the bank update loop (``g_bank[7].u_bank.u_state[19]``
at -50.9 ps): the path is 16 ``FAx1`` cells in series, a ripple adder that
synthesis chose because its own estimate showed slack. The same RTL placed at
-39.1 ps in another copy with the earlier power grid, and the commit before
placed at -13.7 ps (run 04), so the margin is thin and moves with placement.
Routed timing meets. A synthesis margin on the clock, so that synthesis aims
short of the period and builds faster adders, is tried in run 07.

The sign-off command's timing group on this layout (``--only timing``, 4
cores, 31 min)::

    PASS  slack        36 of 36 items passed, 892 s
    PASS  corners      11 of 11 items passed, 892 s
    PASS  exceptions   3 of 3 items passed, 1885 s
    PASS  constrained  19 of 19 items passed, 1886 s
    PASS  clocks       16 of 16 items passed, 1886 s
    PASS  sdc          21 of 21 items passed, 1887 s
    figures: period_ns=0.87 setup_slack_ns=0.030219 hold_slack_ns=0.006425 timed_endpoints=64158 exceptions=7 excepted_endpoints=1592 max_delays_ns=12.92

Electrical and parasitics passed as well.
