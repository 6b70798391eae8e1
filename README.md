# Juazeiro-VOQM

Juazeiro-VOQM is the virtual output queue manager of a switch ASIC's ingress
traffic manager. It binds 1,024 physical queues on demand to 8,192 pairs of
fabric destination and class, keeps each queue's byte, packet and credit state
in SECDED-protected banks, turns packet descriptors into enqueue commands and
fabric credit grants into dequeue commands, and unbinds queues that stay empty.
It runs on `tm_clk` at 1.25 GHz, with the fabric credit link and an AHB-Lite
slave on the asynchronous `fab_clk` at 800 MHz. The block is one flat level,
`voqm`, on ASAP7 with 25 SRAM macros, in an L-shaped outline that leaves the
north-east corner to the packet buffer controller.

![Routed layout of release 2.4, drawn by make grade-layout-picture: the enqueue-map row along the north edge, the grant-map row along the south edge, the state row and the reverse map under the notch, pins in green and red](runs/layout-2.4.png)

Release 2.4 is the current release. It is the 1.25 GHz grade laid out anew,
from synthesis to GDS, from RTL that mends a way in which release 2.3 let a
fabric grant's credit reach a later binding. A status request can wait in the
block for as long as the fabric holds back request-link credits, and the
hold-offs that keep a pair's epoch from coming round were counted inside the
block, so sixteen binds could pass before the request left. The scanner's
hold-off and the count of `POISON_CLEAR` now start only once every status
request that the block held has left at the port, and a visit that sends a
status starts the queue's idle count again. It keeps release 2.0's outline,
pins, pin order, ports, memory map, floorplan, constraints and its 1,160 spare
cells. `make release` (configuration `signoff/voqm_1g25.toml`) gives
SIGNOFF PASS under the release bars from a clean clone of commit ef1545e
(run 37). One of the project's own checks stays open: the last global route leaves one gcell edge
one track over its adjusted capacity (listed in `signoff/pending`). Each figure
below names its run and commit, `runs/README.rst` keeps the table of runs, and
`doc/status.rst` the longer status.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sign-off, whole command, release bars | SIGNOFF PASS | SIGNOFF PASS, 30 checks passed, 4 with nothing to judge; clean clone of ef1545e, 64 min 22 s at 8 threads beside CI | 37 |
| tm_clk setup, func, SS / TT / FF | 800 ps, slack >= 0 | +13.4 / +142.7 / +206.6 ps | 37 |
| Setup, shift, SS | 10 ns, slack >= 0 | +578.6 ps | 37 |
| Hold, func and shift, SS / TT / FF | >= 0 | +16.2 / +12.0 / +8.0 ps | 37 |
| Port skew at SS, tm_clk and fab_clk | 40 and 62.5 ps | 10.0 and 3.6 ps | 37 |
| Descriptors and grants per 1,000 cycles | >= 1,000 each | 1,000 and 1,000 | 37, bench `workload` |
| Enqueue and grant latency | <= 8 and <= 11 tm_clk cycles | 7 and 9 | 37, every bench run |
| Credit conservation in the bind-and-unbind race | every credit, per pair and epoch | conserved | 37, bench `race` |
| The departure of release 2.3 (design review row V4) | mended, with a case that fails on release 2.3 | mended; `credits` S fails on release 2.3's RTL in both simulators at 0.8 / 1.25 ns and passes on release 2.4's | 37 |
| Outline, utilization over the L core | released outline, 49,622 um2 | unchanged; 62.82% | 37 |
| SLVT share | <= 28% of cells | 12.9% | 37 |
| Static IR drop, VDD / VSS | <= 3% | 1.799% / 1.357% (estimate) | 37 |
| Power at the workload, TT | | 267.0 mW, 231.9 mW of it in the macros (estimate) | 37 |
| Global-route overflow, router markers, DRC, LVS | 0; no class beyond a stock block's | 1 gcell edge one track over, with a free track (open, listed); 0; passed | 37 |
| Hold buffers, own count | few hundred at macro inputs | 2,399: 273 on scan inputs, 128 on ports, 48 on macro inputs | 37 |
| Macro clock lead over feeding registers, SS | about 60 ps | 9.4 to 44.7 ps, macro input hold slack 13.9 to 65.4 ps at FF | 37 |
| Spare cells | the ECO reserve | 1,160 in 14 clusters, all free | 37 |
| Coverage, mutants | 90% of lines and branches; 85% of 30, 70% of 20 | 99.7%, 99.1%; 27 of 30 and 17 of 20 | 37 |
| Cells | about 80,000 | 70,306 after synthesis; 82,464 placed, fill and taps aside | 37 |

The layout, its own checks and the sign-off command's figures come from the
RTL of commit 5c35757 through the flow of the same commit (the layout is the
same at every later commit of run 37, whose changes are to records,
documents, the pending list and the testbench).

## Status

Closed: the specification and protocol models, the full-size RTL and
testbench, the layout flow to GDS with the hand-off views, constraints by
mode, the floorplan, releases 1.0 to 2.3 (see Earlier releases), and release
2.4: the departure of release 2.3 (design review row V4), with a testbench
case that fails on release 2.3's RTL, the findings of a review of the mend
(rows L1 and L3), the bench cases that followed the interface's new rule, and
the layout with no router marker (run 37).

Open: one gcell edge stays one track over its adjusted capacity at the last
global route of release 2.4, with a free track on it and no router marker; it
moved with each netlist and stayed under lower M2 reserves, and is listed in
`signoff/pending` (run 37); while the fabric holds back request-link credits
with a status waiting in the block, no queue is unbound, also a queue with
nothing outstanding, so a link held for long can use up the pool (row L2,
stated in the interface); no model covers the request-link fence or the age
restart; a double error in the epoch bits of a poisoned queue's state word
gives the poison mark that a scanner visit writes, and with it the clear's
credit return and the pair's next binding, another epoch (row M3, stated in
the interface); the six mutant survivors of run 37, three in each draw, five that no test catches and one (101) that the ports cannot show; the bench's Verilator runs took 46 s inside the sign-off command, over the 40 s budget; at four banks the `review` run fails in a
case that assumes eight state macros; the counter testbench, which holds two
cases of release 2.2, cannot be run by the sign-off command, so its coverage
and mutant checks do not see them; the testbench of release 2.4 ran at the
release clocks only; the unbounded proof of the crossing FIFO's reset
handshake (a 100-step bounded check stands, run 21); and estimates that rest
on the SRAMs' typical-only views. `doc/status.rst` gives the longer list.

## Earlier releases

The earlier releases are rebuilt from their own commits. Their ECO scripts and
patches stay in `eco/` (with `grade/` and `flow/` scripts that they share with
release 2.4), outside the build and CI of this commit. Release 2.4 builds from
`rtl/` and `tb/`, which hold release 2.1's patches folded in.

| Release | `tm_clk` | What it is | Commit | Rebuilt by |
|---|---|---|---|---|
| 1.0 | 1.15 GHz | first signed-off layout (run 24) | 50c6d6d, tag `v1.0` | `make release` |
| 1.1 | 1.15 GHz | ECO 1 on release 1.0: counters stop at all ones (runs 25, 26) | b6c2afc, tag `v1.1`; also 2daf8ae (run 34) | `make release` |
| 2.0 | 1.25 GHz | the grade, laid out anew from release 1.1's RTL, with spare cells (runs 29, 30) | 2c959f9, tag `v2.0` | `make grade-release` |
| 2.1 | 1.25 GHz | metal-only ECO 2 on release 2.0 (runs 32 to 34) | 28702e6, tag `v2.1`; records to d3b9611 | `make eco2-release` |
| 2.2 | 1.25 GHz | six mends of release 2.1, laid out anew (run 35) | 0db4f17, tag `v2.2`; records to 68b6f99 | `make release` |
| 2.3 | 1.25 GHz | two credit mends of release 2.2, laid out anew (run 36) | 04af5e7, tag `v2.3`; records to b777a63 | `make release` |

Release 2.1's one open item, that the sign-off command's frozen check counts
V1 vias on rewired pins as M1 changes, belongs to its metal-only ECO and stays
recorded at its tag.

## Using the repository

| Command | What it does |
|---|---|
| `make kit` | run-time copy of the ASAP7 platform without the withdrawn `fakeram_256x128` |
| `make grade-synth`, `grade-place`, `grade-cts`, `grade-global-route`, `grade-route`, `grade-eco` | the layout flow, stage by stage, into `build/grade/`, with slack by path class at each stage (pinned at 4 threads) |
| `make grade-checks`, `grade-early` | the project's own checks on the layout (routed result, floorplan and scan targets, scan shift, four-state power-up of both netlists, equivalence, clocks, SLVT share, withdrawn macro), and the sign-off command's early check on the placed layout |
| `make grade-handoff`, `grade-handoff-load` | every hand-off view into `build/handoff-grade/` with the spare-cell listing, and each view loaded once in a fresh session of its tool |
| `make grade-layout-picture` | `runs/layout-2.4.png`, drawn from the timing ECO layout |
| `make bench` | the testbench through the sign-off command |
| `make counter-bench` | the counter testbench, in both simulators |
| `BENCH_TM_PERIOD_NS=0.8 BENCH_FAB_PERIOD_NS=1.25 bash tb/run.sh` | every testbench run at a chosen clock pair, in both simulators |
| `bash tests/unit/run.sh` | unit benches of the wrappers, crossings and `fab_clk` units |
| `make model` | the Murphi protocol models (outside CI) |
| `make formal` | the bounded formal check of the crossing FIFO's reset handshake |
| `make signoff` | the layout through its timing ECO stage and views, the own checks, then the whole sign-off command on `signoff/voqm_1g25.toml` |
| `make release` | `make signoff` with the sign-off command's release bars |
| `.ci/run` | what CI runs, through `make ci` |

The test command is `make ci`. It runs two lanes side by side. The function
lane runs the sign-off command's lock, design, bench, coverage and mutant
checks, the counter testbench and the formal check. The layout lane runs the
flow at full size through detailed routing and the timing ECO stage, the
project's own checks, the hand-off views, the own checks on planted faults and
the early check. CI passed on a clean clone of ef1545e with an empty HOME in
50 min 45 s, over the aim of 30 minutes, beside the release run; the counter
testbench alone took 2,225 s there (run 37).

`build/` may be a link to a folder elsewhere. Every stage is redone when the
content of its inputs changes, and the layout repeats byte for byte at its
pinned thread count.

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
- `doc/pin_order.csv`, `doc/memory_map.csv`, `doc/spare_cells.csv`: the pin
  order, the rebanked memory map and the spare cells, written from the layout
  by `make grade-handoff`
- `doc/design_review.rst`: the review of the plan and of later changes, and
  what covers each finding
- `doc/status.rst`: the RTL freeze, and what is closed and open in detail
- `doc/models.rst`: the protocol models
- `grade/`: the 1.25 GHz constraints, layout settings, spare cells, route
  hooks and make stages; `flow/` and `constraints/`: the flow's hooks and the
  constraint pieces that they share
- `eco/`: the patches and make stages of ECO 1 and ECO 2 (earlier releases)
- `runs/`: the table of runs and a record of each run that decided something
