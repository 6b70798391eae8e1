# Juazeiro-VOQM

Juazeiro-VOQM is the virtual output queue manager of a switch ASIC's ingress
traffic manager. It binds 1,024 physical queues on demand to 8,192 pairs of
fabric destination and class, keeps each queue's byte, packet and credit state
in SECDED-protected banks, turns packet descriptors into enqueue commands and
fabric credit grants into dequeue commands, and unbinds queues that stay empty.
It runs on `tm_clk` at 1.15 GHz (release 1.1) or 1.25 GHz (releases 2.0 and 2.1), with
the fabric credit link and an AHB-Lite slave on the asynchronous `fab_clk` at
800 MHz. The block is one flat level,
`voqm`, on ASAP7 with 25 SRAM macros, in an L-shaped outline that leaves the
north-east corner to the packet buffer controller.

![Routed layout of release 2.0, drawn by make grade-layout-picture: the enqueue-map row along the north edge, the grant-map row along the south edge, the state row and the reverse map under the notch, pins in green and red](runs/layout-1g25.png)

Two releases stand side by side. Release 2.0 is the 1.25 GHz grade: the
function of release 1.1 with `tm_clk` at 800 ps, in the same outline with the
same pins, pin order, ports, 25 macros and memory map. It is a layout of its
own from synthesis at 800 ps to GDS, with its constraints, settings and build
folder in `grade/`, and 1,160 spare cells fixed in 14 clusters before
placement as the block's reserve for metal-only ECOs. Its sign-off
configuration `signoff/voqm_1g25.toml` gives SIGNOFF PASS under the release
bars from a clean checkout of commit 2c959f9, tagged `v2.0`, with +12.2 ps of
setup at SS (run 30; `make grade-release`).

Release 1.1 is the 1.15 GHz release. It makes the 15 event counters and
`GRANT_LOST` stop at 0xFFFFFFFF instead of wrapping, and it was taken as a
functional ECO on release 1.0's signed-off database: the frozen RTL and
scripts still rebuild release 1.0 (commit 50c6d6d, tag `v1.0`) exactly, the
RTL and testbench changes are patches in `eco/`, and `make eco1` brings the
changed next-state logic into the database with 770 cells added, 8 removed
and none moved (run 25). Its own sign-off configuration gives SIGNOFF PASS
under the release bars from a clean checkout of commit b6c2afc, tagged
`v1.1` (run 26), and again from clean checkouts of bdc18b6 and `v2.0`, with
its databases byte for byte the same (run 30). Items that the sign-off command
does not judge stay open (see Status). Each figure below names its run and
commit, `runs/README.rst` keeps the table of runs, and `doc/status.rst` the
longer status.

## Targets and results

Release 2.0, the 1.25 GHz grade:

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Sign-off of release 2.0, whole command, release bars | SIGNOFF PASS | SIGNOFF PASS, 30 checks passed, 4 with nothing to judge | 30, 2c959f9 |
| tm_clk setup, func, SS / TT / FF | 800 ps, slack >= 0 | +12.2 / +146.7 / +205.1 ps | 29, ffd1c4c |
| Setup, shift, SS | 10 ns, slack >= 0 | +607.5 ps | 29, ffd1c4c |
| Hold, func and shift, SS / TT / FF | >= 0 | +21.3 / +11.5 / +5.1 ps | 29, ffd1c4c |
| Port skew at SS, tm_clk and fab_clk | 40 and 62.5 ps | 9.6 and 2.2 ps | 29, ffd1c4c |
| Descriptors and grants per 1,000 cycles | >= 1,000 each | 1,000 and 1,000 | 29, bench `workload` at 800 / 1,250 ps |
| Enqueue and grant latency | <= 8 and <= 11 tm_clk cycles | 7 and 9 at 800 / 1,250 ps | 29, every bench run |
| Outline, utilization over the L core | released outline, 49,622 um2 | unchanged; 62.5% at the floorplan, 62.9% with the spare cells | 29, 3b508e0 |
| SLVT share | <= 28% of cells | 10.8% | 29, 3b508e0 |
| Static IR drop, VDD / VSS | <= 3% | 1.800% / 1.357% (estimate) | 29, ffd1c4c |
| Power at the workload, TT | | 266.2 mW, 231.9 mW of it in the macros (estimate) | 29, ffd1c4c |
| Global-route overflow, router violations, DRC, LVS | 0; no class beyond a stock block's | 0, 0; passed | 29, 3b508e0 and ffd1c4c |
| Hold buffers, own count | few hundred at macro inputs | 1,644: 192 on scan inputs, 76 on ports, 33 on macro inputs | 29, 3b508e0 |
| Macro clock lead over feeding registers, SS | about 60 ps | 16.9 to 65.6 ps; 22 of 25 at 45 ps or more | 29, 3b508e0 |
| Spare cells | about 1% of the cells, twice the sketched fixes where they land | 1,160 in 14 clusters (126 flops), 151.4 um2 with their ties | 29, 3b508e0 |
| Coverage, mutants | 90% of lines and branches; 85% of 30, 70% of 20 | 99.5%, 98.8%; 28 of 30, 16 of 20 | 29, ffd1c4c |
| Cells | about 80,000 | 70,959 after synthesis; 80,450 placed, fill and taps aside | 29, ffd1c4c |

Release 1.1, at 1.15 GHz:

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Sign-off of release 1.1, whole command, release bars | SIGNOFF PASS | SIGNOFF PASS, 31 checks passed, 3 with nothing to judge, frozen check clean | 26, b6c2afc; 30, bdc18b6 and 2c959f9 |
| ECO 1 patch, against goals set before its layout stage | at most 850 cells added, 0 moved, 2,200 nets rerouted | 770 added, 8 removed, 0 resized, 0 moved, 1,780 nets rerouted | 26, b6c2afc |
| tm_clk setup, func, SS / TT / FF | 870 ps, slack >= 0 | +26.9 / +192.2 / +257.9 ps (release 1.0: +38.5 / +193.5 / +258.3) | 26, b6c2afc |
| Setup, shift, SS | 10 ns, slack >= 0 | +678.7 ps | 26, b6c2afc |
| Hold, func and shift, SS / TT / FF | >= 0 | +24.6 / +9.5 / +4.9 ps | 26, b6c2afc |
| Port skew at SS, tm_clk and fab_clk | 43.5 and 62.5 ps | 15.3 and 2.9 ps | 26, b6c2afc |
| Descriptors and grants per 1,000 cycles | >= 1,000 each | 1,000 and 1,000 | 26, bench `workload` |
| Enqueue and grant latency | <= 8 and <= 11 tm_clk cycles | 7 and 9 (zero-delay simulation) | 26, every bench run |
| Credit conservation in the bind-and-unbind race | every credit, per pair and epoch | conserved | 26, bench `race` |
| Counters at the top | stop at 0xFFFFFFFF, cleared by their domain's reset | all 16 reach and hold all ones, by increments of one and more; release 1.0's RTL fails the same runs | 25, `make eco1-bench`; 26, CI |
| Starting utilization, outline | 62%, 1.6:1 box, 40% notch | 62.0%; 281.88 x 176.04 um, notch 112.75 x 70.47 um (unchanged) | 26, b6c2afc |
| SLVT share | <= 28% of cells | 9.1% in the ECO 1 netlist | 26, b6c2afc |
| Static IR drop, VDD / VSS | <= 3% | 1.656% / 1.249% (estimate) | 26, b6c2afc |
| Power at the workload, TT | | 245.7 mW, 213.5 mW of it in the macros (estimate) | 26, b6c2afc |
| Global-route overflow, last route | 0 gcell edges | 2, at the notch's inner corner, from release 1.0's route; open | 26, b6c2afc |
| Router violations, DRC, LVS | 0; no class beyond a stock block's | 0; passed | 26, b6c2afc |
| Hold buffers, own count | few hundred at macro inputs | 1,212: 230 on scan inputs, 65 on ports, 31 on macro inputs | 26, b6c2afc |
| Macro clock lead over feeding registers, SS | about 60 ps | 23.2 to 66.3 ps; 20 of 25 within 45 to 75 ps (release 1.0: 23.2 to 66.1 ps; the ECO left the clock tree unchanged) | 26, b6c2afc |
| Equivalence, ECO 1 netlist | proved | 15,062 of 15,062 registers against the patched synthesis; 14,604 against the patched RTL, the rest on random runs | 26, b6c2afc |
| Coverage, mutants | 90% of lines and branches; 85% of 30, 70% of 20 | 99.5%, 98.8%; 28 of 30, 17 of 20 | 26, b6c2afc |
| Cells | about 80,000 | 69,449 after synthesis of the patched RTL; 76,352 placed, fill and taps aside | 26, b6c2afc |

## Status

Closed: the specification and protocol models, the full-size RTL and
testbench, the layout flow to GDS with the hand-off views, constraints by
mode, the scan chains ordered by clock leaf, the floorplan that takes
global-route overflow from 278 edges to 2, release 1.0's sign-off (run 24),
ECO 1 (run 25) with release 1.1's sign-off under the release bars (run 26),
the testbench at any clock pair with case P (run 27), the 800 ps study
(run 28), and release 2.0, the 1.25 GHz grade, with its spare cells, zero
global-route overflow and SIGNOFF PASS (runs 29 and 30).

Release 2.1 is a metal-only ECO on release 2.0's routed layout (runs 32 to
34): a later `POISON_CLEAR` at any cycle of the scanner's window replaces the
earlier (D1), a descriptor or grant that takes a word forwarded from a
correcting scanner visit gets its error reported (D2), and a visit that
corrects a single error writes it back, counts it and ages the queue as any
visit (D3). It takes 90 spare cells, adds, removes, moves and resizes no cell,
reroutes 232 nets and changes masks M2 to M7 and V1 to V6. `make
eco2-release` (configuration `voqm_1g25-eco2`) gives SIGNOFF PASS under the
release bars, 31 passed, from a clean clone of commit 28702e6, tagged `v2.1`,
with the project's own checks passing before it (run 34):

| Target | Specification | Measured, run 34 at 28702e6 |
|---|---|---|
| Sign-off of release 2.1, whole command, release bars | SIGNOFF PASS | SIGNOFF PASS, 31 checks passed, 3 with nothing to judge, frozen check clean |
| Cells added, removed, moved, resized; nets rerouted | 0, 0, 0, 0; at most 250 | 0, 0, 0, 0; 232 |
| tm_clk setup, func, SS / TT / FF | 800 ps, slack >= 0 | +12.3 / +147.2 / +205.1 ps |
| Hold, func and shift, SS / TT / FF | >= 0 | +20.3 / +11.5 / +5.1 ps |
| Port skew at SS, clock nets | 40 ps; unchanged from release 2.0 | 10.6 ps; all 610 clock nets the same |
| Masks held | at least M1, M8, M9 | M1, V7, M8, V8, M9 (own mask comparison) |
| Latencies, throughput | <= 8 and <= 11; 1,000 each | 7 and 9; 1,000 and 1,000 |
| Coverage, mutants | 90%; 85% of 30, 70% of 20 | 99.3% and 98.7%; 27 of 30, 17 of 20 |
| Power, static drop (estimates) | drop <= 3% | 266.2 mW, 1.800% |
| Own equivalence of the ECO netlist with the patched RTL | proved | proved, 48 s |

The new tests of D1, D2 and D3 fail on release 2.0's RTL and pass on release
2.1's at 0.8 / 1.25, 0.87 / 1.25 and 1.25 / 0.87 ns in both simulators, and
`fab_reset` now catches control mutant 109 (run 34). Open in release 2.1: the
frozen check cannot hold M1, which the mask comparison shows unchanged (a tool
item in `signoff/pending`), and CI takes 42 minutes against an aim of 30
(run 34).

Changed from release 1.0: the event counters (0x080 to 0x0B8) and
`GRANT_LOST` stop at all ones until their own domain's reset; `BAL_LOST`,
ports, addresses, reset values, the snapshot, the pin order and the memory map
are unchanged. The interface now also states what two `POISON_CLEAR` writes
that meet do (the later wins), which is release 1.0's behaviour outside the
window listed under Open.

Release 2.0 changes nothing at the ports or registers from release 1.1. It
differs in `tm_clk`'s period, its power (266.2 mW against 245.7 mW, estimates),
its clock insertion and its spare cells, which `doc/integration.rst` gives.

Open in releases 1.1 and 2.0, and mended in release 2.1: a departure of the RTL from the interface when a second
`POISON_CLEAR` reaches the drain scanner in the few cycles in which it works
on the first (found by a diagnostic run, run 27; software that waits for the
unbinds counter, as the interface asks, never meets it; the RTL is left as
released), a corrected single error that goes unreported when a descriptor
or grant takes its word forwarded from a scanner visit a few cycles ahead
(run 27), both kept in release 2.0 with spare cells sized for their fix.
Open besides:
two gcell edges over capacity at the notch's inner corner in release 1.1's
route (listed in `signoff/pending`; release 2.0 has none), five macros whose
clock lead is under 45 ps in release 1.1 and three in release 2.0, the five
mutant survivors that the ports cannot show (a sixth at 800 ps), an unbounded proof of the
crossing FIFO's reset handshake (a 100-step bounded check stands, run 21),
estimates that rest on the SRAMs' typical-only views, the counter testbench
that the sign-off command cannot run (it reaches inside the design, so the
command's coverage and mutant checks do not see the stop at all ones), and
what `doc/status.rst` lists besides. The locked testbench judges release 2.0
as it judged release 1.1, so two of its weaknesses carry over: the `ahb` run
ignores bit 2 of `STATUS` at every clock pair, and at 800 ps it no longer
catches one control mutant that it catches at 870 ps (run 29). Release 2.1's
testbench mends both (run 34).

## Using the repository

| Command | What it does |
|---|---|
| `make kit` | run-time copy of the ASAP7 platform without the withdrawn `fakeram_256x128` |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final` | the layout flow, stage by stage, into `build/voqm/` |
| `make eco` | the ECO stage on the routed database |
| `make handoff` | every hand-off view from the ECO layout into `build/handoff/`, with a file list |
| `make handoff-load` | each hand-off view loaded once in a fresh session of its tool |
| `make layout-picture` | `runs/layout.png`, drawn from the ECO layout |
| `make check-targets`, `make check-flow`, `make kit-check` | the project's own checks of the placed and routed layout |
| `make model` | the Murphi protocol models (outside CI) |
| `make formal` | the bounded formal check of the crossing FIFO's reset handshake |
| `make bench` | the testbench through the sign-off command |
| `BENCH_TM_PERIOD_NS=0.8 BENCH_FAB_PERIOD_NS=1.25 bash tb/run.sh` | every testbench run at a chosen clock pair, in both simulators |
| `make eco1-src`, `eco1-synth`, `eco1` | ECO 1: the patched copy of RTL and testbench, its synthesis, and the layout stage on release 1.0's database, into `build/eco1/` |
| `make eco1-bench` | the patched testbench with the counter testbench, in both simulators |
| `make handoff-eco1` | every hand-off view of release 1.1 from the ECO 1 layout into `build/handoff-eco1/` |
| `make handoff-load-eco1` | each release 1.1 view loaded once in a fresh session of its tool |
| `make checks-eco1` | the project's own checks on the ECO 1 layout |
| `make signoff` | release 1.0's layout through its timing ECO stage, ECO 1 and its views, the own checks, then the whole sign-off command on `signoff/voqm_eco1.toml` |
| `make signoff-1.0` | the same for release 1.0 alone, on `signoff/voqm.toml` |
| `make release` | `make signoff` with the sign-off command's release bars |
| `make grade-synth`, `grade-place`, `grade-cts`, `grade-global-route`, `grade-route`, `grade-eco` | release 2.0's layout, stage by stage, into `build/grade/`, with slack by path class at each stage (pinned at 4 threads) |
| `make grade-handoff`, `grade-handoff-load` | every hand-off view of release 2.0 into `build/handoff-grade/`, with the spare-cell listing, and each view loaded once |
| `make grade-checks`, `grade-early` | the project's own checks on release 2.0's layout, and the sign-off command's early check on its placed layout |
| `make grade-signoff` | release 2.0's layout through its timing ECO stage and views, the own checks, then the whole sign-off command on `signoff/voqm_1g25.toml` |
| `make grade-release` | `make grade-signoff` with the release bars: reproduces release 2.0's sign-off from a clean checkout |
| `make eco2-src`, `eco2-synth`, `eco2-map`, `eco2-patch-timing`, `eco2-layout` | release 2.1: the patched copy of RTL and testbench, its synthesis, the patch mapped onto the spare cells, its timing before routing, and the metal-only layout stage on release 2.0's database, into `build/eco2/` |
| `make eco2-bench` | release 2.1's testbench with the counter testbench, in both simulators |
| `make checks-eco2` | the project's own checks on the release 2.1 layout |
| `make eco2-handoff`, `eco2-handoff-load` | every hand-off view of release 2.1 into `build/handoff-eco2/`, with the spare listing, and each view loaded once |
| `make eco2-signoff`, `eco2-release` | release 2.0's layout, ECO 2 and its views, the own checks, then the whole sign-off command on `signoff/voqm_eco2.toml`, with the release bars for `eco2-release` |
| `.ci/run` | what CI runs, through `make ci` |

The test command is `make ci`. It runs two lanes side by side. The releases'
lane runs release 1.1's function checks and its counter testbench, release
1.0's layout flow with its checks, the patched synthesis, the ECO 1 layout
stage with its own checks, and the hand-off views from the ECO 1 layout. The
grade's lane runs release 2.1's function checks at 800 ps, release 2.0's
layout flow through detailed routing and the timing ECO stage with its own
checks, ECO 2's mapping, layout stage and own checks, and the early check.
CI passed on `v2.1` (28702e6) in 42 min 7 s on this machine, 12 minutes over
its aim of 30 (run 34).

`make signoff` signs off release 1.1 only: release 1.0's database is the
ECO's start, which the frozen check compares, and its own verdict is on
record (run 24), so repeating it would add about 40 minutes for no new
figure. `make grade-signoff` signs off release 2.0. `build/` may be a link to
a folder elsewhere; every stage is redone when the content of its inputs
changes, and the layouts repeat byte for byte at their pinned thread counts.

The project needs the installed sign-off command `signoff`, which judges the
design; only its verdict SIGNOFF PASS counts as signed off. It also needs
OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD, Verilator, Yosys and
KLayout, the Debian package `rumur` for `make model`, and the four tools that
`tools/README.rst` names for synthesis, place and route, simulation and
equivalence.

## Documents

- `doc/specification.rst`: the specification, with pipelines, memories,
  floorplan and clocking
- `doc/interface.rst`: ports, message formats, registers, resets and the
  outcome of requests that meet
- `doc/integration.rst`: notes for the chip team, with the hand-off views
- `doc/pin_order.csv`, `doc/memory_map.csv`: the pin order and the rebanked
  memory map, written from the ECO 1 layout by `make handoff-eco1`, from
  release 1.0's by `make handoff` and from release 2.0's by `make
  grade-handoff`, the same for all three
- `eco/`: the RTL and testbench patches of ECO 1, its design description and
  its make stages
- `doc/design_review.rst`: the review of the plan and what covers each finding
- `doc/status.rst`: the RTL freeze, and what is closed and open in detail
- `doc/models.rst`: the protocol models
- `grade/`: release 2.0's constraints, layout settings, spare cells, route
  hooks, design description and make stages
- `doc/spare_cells.csv`: release 2.0's spare cells with kind and place,
  written from its layout by `make grade-spares`
- `runs/`: the table of runs and a record of each run that decided something
