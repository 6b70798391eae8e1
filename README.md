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

![Floorplan of the ECO layout: the enqueue-map row along the north edge, the grant-map row along the south edge, the state row and the reverse map under the notch, pins in green and red](runs/layout.png)

Release 1.0 is commit 50c6d6d (tag `v1.0`). From a clean checkout of it,
`make release` rebuilt the layout, wrote the hand-off views, passed the
project's own checks and gave SIGNOFF PASS under the sign-off command's
release bars, 30 checks passed (run 24); CI (`.ci/run`) passed on the same
commit in 30 min 9 s, and `make model` passed. Items that the release bars
do not judge stay open, among them two gcell edges over capacity at the last
global route and the clock lead of five macros (see Status). Each figure
below names its run and commit, `runs/README.rst` keeps the table of runs,
and `doc/status.rst` the longer status.

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Sign-off, whole command, release bars | SIGNOFF PASS | SIGNOFF PASS, 30 checks passed, 4 with nothing to judge | 24, 50c6d6d |
| tm_clk setup, func, SS / TT / FF | 870 ps, slack >= 0 | +38.5 / +193.5 / +258.3 ps | 24, 50c6d6d |
| Setup, shift, SS | 10 ns, slack >= 0 | +678.8 ps | 24, 50c6d6d |
| Hold, func and shift, SS / TT / FF | >= 0 | +24.4 / +10.4 / +5.1 ps | 24, 50c6d6d |
| Port skew at SS, tm_clk and fab_clk | 43.5 and 62.5 ps | 14.5 and 2.9 ps | 24, 50c6d6d |
| Descriptors and grants per 1,000 cycles | >= 1,000 each | 1,000 and 1,000 | 24, bench `workload` |
| Enqueue and grant latency | <= 8 and <= 11 tm_clk cycles | 7 and 9 (zero-delay simulation) | 24, every bench run |
| Credit conservation in the bind-and-unbind race | every credit, per pair and epoch | conserved | 24, bench `race` |
| Starting utilization, outline | 62%, 1.6:1 box, 40% notch | 62.0%; 281.88 x 176.04 um, notch 112.75 x 70.47 um | 24, 50c6d6d |
| SLVT share | <= 28% of cells | 13.3% after synthesis, 9.2% in the ECO netlist | 24, 50c6d6d |
| Static IR drop, VDD / VSS | <= 3% | 1.656% / 1.249% (estimate) | 24, 50c6d6d |
| Power at the workload, TT | | 245.7 mW, 213.5 mW of it in the macros (estimate) | 24, 50c6d6d |
| Global-route overflow, last route | 0 gcell edges | 2 (was 278), at the notch's inner corner; open | 24, 50c6d6d |
| Router violations, DRC, LVS | 0; no class beyond a stock block's | 0; passed | 24, 50c6d6d |
| Hold buffers, own count | few hundred at macro inputs | 1,212: 230 on scan inputs (was 4,111), 65 on ports, 31 on macro inputs | 24, 50c6d6d |
| Macro clock lead over feeding registers, SS | about 60 ps | 23.2 to 66.1 ps; 20 of 25 within 45 to 75 ps | 18, 24; 50c6d6d |
| Equivalence, ECO netlist | proved | 15,062 of 15,062 registers against synthesis; 14,582 against the RTL, the rest on random runs | 24, 50c6d6d |
| Coverage, mutants | 90% of lines and branches; 85% of 30, 70% of 20 | 99.5%, 99.2%; 28 of 30, 17 of 20 | 24, 50c6d6d |
| Cells | about 80,000 | 68,635 after synthesis; 75,590 placed, fill and taps aside | 24, 50c6d6d |

## Status

Closed: the specification and protocol models, the full-size RTL (frozen) and
testbench, the layout flow to GDS with the ECO stage and the hand-off views,
constraints by mode, the scan chains ordered by clock leaf, the floorplan
that takes global-route overflow from 278 edges to 2, and the whole sign-off
(SIGNOFF PASS under the release bars, run 24).

Open: two gcell edges over capacity at the notch's inner corner (listed in
`signoff/pending`), five macros whose clock lead is under 45 ps, the five
mutant survivors that the ports cannot show, an unbounded proof of the
crossing FIFO's reset handshake (a 100-step bounded check stands, run 21),
estimates that rest on the SRAMs' typical-only views, and what
`doc/status.rst` lists besides.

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
| `make signoff` | the layout through the ECO stage and the hand-off views, the project's own checks, then the whole sign-off command |
| `make release` | the same, with the sign-off command's release bars |
| `.ci/run` | what CI runs, through `make ci` |

The test command is `make ci`. `build/` may be a link to a folder elsewhere;
every stage is redone when the content of its inputs changes.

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
  memory map, written from the ECO layout by `make handoff`
- `doc/design_review.rst`: the review of the plan and what covers each finding
- `doc/status.rst`: the RTL freeze, and what is closed and open in detail
- `doc/models.rst`: the protocol models
- `runs/`: the table of runs and a record of each run that decided something
