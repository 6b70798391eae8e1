# Juazeiro-VOQM

Juazeiro-VOQM is the virtual output queue manager of a switch ASIC's ingress
traffic manager. It binds 1,024 physical queues on demand to 8,192 pairs of
fabric destination and class, keeps each queue's byte, packet and credit state
in SECDED-protected banks, turns packet descriptors into enqueue commands and
fabric credit grants into dequeue commands, and unbinds queues that stay empty.
It runs on `tm_clk` at 1.15 GHz, with the fabric credit link and an AHB-Lite
slave on the asynchronous `fab_clk` at 800 MHz. The block is one flat level,
`voqm`, on ASAP7 with 25 SRAM macros, in an L-shaped outline that leaves the
north-east corner to the packet buffer controller.

![Floorplan of the ECO 1 layout of release 1.1, drawn by make layout-picture-eco1: the enqueue-map row along the north edge, the grant-map row along the south edge, the state row and the reverse map under the notch, pins in green and red](runs/layout.png)

Release 1.1 is the current release. It makes the 15 event counters and
`GRANT_LOST` stop at 0xFFFFFFFF instead of wrapping, and it was taken as a
functional ECO on release 1.0's signed-off database: the frozen RTL and
scripts still rebuild release 1.0 (commit 50c6d6d, tag `v1.0`) exactly, the
RTL and testbench changes are patches in `eco/`, and `make eco1` brings the
changed next-state logic into the database with 770 cells added, 8 removed
and none moved (run 25). Its own sign-off configuration, with the same limits,
a `[frozen]` table and goals on the patch's size, gives SIGNOFF PASS under
the release bars from a clean checkout of commit b6c2afc, tagged `v1.1`
(run 26). Items that the sign-off command does not judge stay open (see
Status). Each figure below names its run and commit, `runs/README.rst` keeps
the table of runs, and `doc/status.rst` the longer status.

Since release 1.1 only the testbench and a study have changed, and releases
1.0 and 1.1 are as they were: their RTL, scripts, layouts and sign-off
configurations are untouched, and their design, bench, coverage and mutant
checks give the same figures as before (run 27). The testbench now runs each
clock at its own period (`+fab_period_ns`, 1.25 ns by default), so it can
run any clock pair, and its `ecc` run makes two `POISON_CLEAR` writes meet in
the drain scanner (case P, run 27). A study took release 1.1's RTL, unchanged,
through synthesis and layout at `tm_clk` 800 ps (1.25 GHz) in the same outline
(run 28): the sign-off command's timing, electrical, clock, power and drop
checks pass there with +16.6 ps of setup at SS in the state banks' update
stage, so 1.25 GHz is within reach with no RTL change, at a thin margin.

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Sign-off of release 1.1, whole command, release bars | SIGNOFF PASS | SIGNOFF PASS, 31 checks passed, 3 with nothing to judge, frozen check clean | 26, b6c2afc |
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
| Study, not a target of release 1.1: `tm_clk` at 800 ps, setup at SS / TT / FF, hold, power, drop | slack >= 0; drop <= 3% | +16.6 / +147.3 / +202.6 ps, hold +8.4 ps; 267.0 mW, 1.80% / 1.36% (estimates) | 28, 74a51cf |

## Status

Closed: the specification and protocol models, the full-size RTL and
testbench, the layout flow to GDS with the hand-off views, constraints by
mode, the scan chains ordered by clock leaf, the floorplan that takes
global-route overflow from 278 edges to 2, release 1.0's sign-off (run 24),
ECO 1 (run 25) with release 1.1's sign-off under the release bars (run 26),
the testbench at any clock pair with case P (run 27), and the 800 ps study
(run 28).

Changed from release 1.0: the event counters (0x080 to 0x0B8) and
`GRANT_LOST` stop at all ones until their own domain's reset; `BAL_LOST`,
ports, addresses, reset values, the snapshot, the pin order and the memory map
are unchanged. The interface now also states what two `POISON_CLEAR` writes
that meet do (the later wins), which is release 1.0's behaviour outside the
window listed under Open.

Open: a departure of the RTL from the interface when a second
`POISON_CLEAR` reaches the drain scanner in the few cycles in which it works
on the first (found by a diagnostic run, run 27; software that waits for the
unbinds counter, as the interface asks, never meets it; the RTL is left as
released), a corrected single error that goes unreported when a descriptor
or grant takes its word forwarded from a scanner visit a few cycles ahead
(run 27), two gcell edges over capacity at the notch's inner corner (listed in
`signoff/pending`), five macros whose clock lead is under 45 ps, the five
mutant survivors that the ports cannot show, an unbounded proof of the
crossing FIFO's reset handshake (a 100-step bounded check stands, run 21),
estimates that rest on the SRAMs' typical-only views, the counter testbench
that the sign-off command cannot run (it reaches inside the design, so the
command's coverage and mutant checks do not see the stop at all ones), and
what `doc/status.rst` lists besides.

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
| `make study-route`, `study-signoff` | the 800 ps study: release 1.1's RTL through synthesis and layout at `tm_clk` 800 ps into `build/study/`, slack by path class, and the sign-off command's timing, power and drop checks on it (signs nothing off) |
| `.ci/run` | what CI runs, through `make ci` |

The test command is `make ci`. It runs release 1.1's function checks and its
counter testbench, release 1.0's layout flow with its checks, the patched
synthesis, the ECO 1 layout stage with its own checks, and the hand-off views
from the ECO 1 layout. `make signoff` signs off release 1.1 only: release
1.0's database is the ECO's start, which the frozen check compares, and its
own verdict is on record (run 24), so repeating it would add about 40 minutes
for no new figure. `build/` may be a link to a folder
elsewhere; every stage is redone when the content of its inputs changes.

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
  memory map, written from the ECO 1 layout by `make handoff-eco1` (and from
  release 1.0's by `make handoff`), unchanged by the ECO
- `eco/`: the RTL and testbench patches of ECO 1, its design description and
  its make stages
- `doc/design_review.rst`: the review of the plan and what covers each finding
- `doc/status.rst`: the RTL freeze, and what is closed and open in detail
- `doc/models.rst`: the protocol models
- `study/`: the 800 ps study's constraints, settings, targets and path-class
  report (run 28)
- `runs/`: the table of runs and a record of each run that decided something
