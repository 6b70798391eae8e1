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

![Routed layout](runs/layout.png)

The block is signed off: the whole sign-off command gave SIGNOFF PASS on
commit 207e107 (run 13), and `make signoff` from a clean checkout of commit
d52bfa5 rebuilt the layout, passed the project's own checks and gave SIGNOFF
PASS again (run 14). Each figure below names its run and commit, and
runs/README.rst keeps the table of runs. The layout of runs 10 to 13 is one
ECO layout, built from the same flow inputs at commits 6e59d5f and 942ef53
(the clean checkout of run 11) with the same DEF.

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Sign-off, whole command | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed, 5 with nothing to judge | 13, 207e107; 14, d52bfa5 |
| tm_clk setup, sign-off, func at SS, TT, FF | 870 ps, slack >= 0 | +39.1, +209.1, +266.6 ps | 13, 207e107 |
| Setup, sign-off, shift at SS | 10 ns, slack >= 0 | +670.8 ps | 13, 207e107 |
| Hold, sign-off, func and shift at SS, TT, FF | >= 0 | +20.0, +9.6, +5.9 ps | 13, 207e107 |
| fab_clk setup at SS, routed and ECO, flow's extracted timing | 1,250 ps, WNS >= 0 | +218.1 ps | 11, 942ef53 |
| tm_clk setup at placement, SS, scan flops, OCV | within 5% of the period (-43 ps) | +6.1 ps | 07, 27fc2ae |
| Port skew at SS, tm_clk and fab_clk | sign-off's bar, 43.5 and 62.5 ps | 23.4 ps, 3.7 ps | 13, 207e107 |
| Clock insertion at the port registers, SS, own report | | tm_clk 204.1 to 238.2 ps (skew 34.1 ps), fab_clk 130.0 to 135.0 ps | 10, 6e59d5f |
| Macro clock lead over the registers that feed each macro, SS, own report | about 60 ps | 38.8 to 90.9 ps, 25 macros | 10, e00702a |
| Hold buffers, own count | counted at each run | 7 on macro inputs, 5,091 in all (2,970 on scan inputs) | 10, 6e59d5f |
| Descriptors per 1,000 tm_clk cycles | >= 1,000 | 1,000 | 13, bench `workload` |
| Grants per 1,000 fab_clk cycles | >= 1,000 | 1,000 | 13, bench `workload` |
| Enqueue latency | <= 8 tm_clk cycles | 7 | 13, every bench run |
| Grant latency | <= 11 (the bench fails above 10) | 9 in zero-delay simulation | 13, every bench run |
| Credit conservation in the bind-and-unbind race | every credit, per pair and epoch | conserved | 13, bench `race` |
| Gate-level simulation | every run, synthesized and final netlist | 24 of 24, from three random starts and all ones | 13, 207e107 |
| Withdrawn `fakeram_256x128` | in no kit view or netlist | in none of 196 kit files and the netlists | 11, 942ef53 |
| Starting utilization over the L core | 62% | 62.0% (25,363 of 40,889 um2) | 11, 942ef53 |
| Outline, frozen | 1.6:1 box, 40% notch | box 281.88 x 176.04 um (49,622 um2), notch 112.75 x 70.47 um | 13, 207e107 |
| SLVT share | <= 28% of cells | 13.3% of 68,635 cells after synthesis, 8.1% of 80,516 in the ECO netlist | 10, 6e59d5f |
| Static IR drop | <= 3% on VDD and on VSS | 1.328% VDD, 1.288% VSS (estimate, typical-only macro views) | 13, 207e107 |
| Power at the workload, TT | | 245.8 mW, 213.5 mW of it in the macros (estimate) | 13, 207e107 |
| Router violations, opens, shorts | 0 | 0 | 13, 207e107 |
| DRC and LVS | no class of error beyond a stock block's | passed | 13, 207e107 |
| Scan chains | 16; 0 to 13 on tm_clk, 14 and 15 on fab_clk | 16 chains, 15,062 flops; shift check passes | 11, 942ef53 |
| Equivalence, final netlist to synthesized netlist and to the RTL | proved | 15,062 of 15,062 registers proved against synthesis; against the RTL, 481 of 47,820 compare points rest on random cycles | 13, 207e107 |
| Equivalence of the ECO netlist with the RTL, own check | proved | equivalent, scan_en at 0 | 11, 942ef53 |
| Clock-domain crossings | every crossing listed with its scheme | 10,245 crossings, every one listed | 13, 207e107 |
| Testbench and coverage | 12 runs pass; 90% of lines and branches | 12 of 12; 99.5% of lines, 98.8% of branches | 13, 207e107 |
| Mutants | 85% of 30, and 70% of 20 in control logic | 27 of 30, and 15 of 20 | 13, 207e107 |
| Cells | about 80,000 | 68,635 after synthesis; 80,516 placed after routing, fill and taps aside | 13, 207e107 |

## RTL freeze

The RTL is frozen. Its files in `rtl/` last changed in commit 1dc53f8, and
the freeze is declared at commit 0f17ffe, which holds the outline that 62%
starting utilization over the L core gave:

| Outline | Value |
|---|---|
| Bounding box | 281.88 x 176.04 um, 49,622 um2 |
| Notch, north-east corner | 112.75 x 70.47 um |
| L core | 40,889 um2, 62.0% utilized at placement by 25,363 um2 of cells and macros |

The flow now takes the box from `FROZEN_OUTLINE` in `flow/config.mk` and
prints beside it the box that the netlist would give. A later RTL change needs
a reason from a report, a review or a failing test.

## Status

Closed:

- Specification, interface and review table (`doc/`), and both protocol
  models, which pass (`make model`, outside CI).
- Full-size RTL with all 25 macros, `NUM_BANKS` = 8 (run 01), and the
  testbench, whose 12 runs pass in Verilator, in the four-state simulator and
  on both gate-level netlists.
- The layout flow from RTL to GDS on the L floorplan, with scan, clock trees,
  both corners, routing on M2 to M7, the ECO stage and the hand-off views.
- The whole sign-off command, SIGNOFF PASS in both modes at SS, TT and FF
  (run 13), and `make signoff` from a clean checkout (run 14).
  `signoff/pending` holds no row.
- CI (`.ci/run`) from a clean checkout of commit 942ef53 with its own home
  folder: every check passed in 25 min 39 s (run 11).
- The project's own checks: floorplan and scan targets, withdrawn macro, SLVT
  share, scan shift, four-state power-up, equivalence, clock skew and
  insertion at the port registers, macro clock lead, hold-buffer count, and
  the routed-result check against the pending list. Each has a test that
  plants a fault.
- RTL freeze, with the outline above.

Open:

- The macro clocks lead the registers that feed them by 38.8 to 90.9 ps at SS
  instead of about 60 ps. The enqueue-map macros at the west end of their row
  have the least lead, and the grant-map macros nearest the tree's root the
  most. At FF the leads are 14.1 to 61.9 ps. Hold passes at every corner, with
  7 hold buffers on macro inputs.
- Figures on paths through the SRAMs, power and IR drop are estimates, since
  the macros have a typical timing view only. Sign-off adds the
  specification's 4 mW and 5 mW for each macro to the macros' own Liberty
  power, so the drop is judged at about twice the macro power that the
  specification gives (213.5 mW against 108 mW).
- The crossing FIFOs' reset handshake rests on simulation and a bounded
  formal check of 60 steps. An unbounded attempt (property-directed
  reachability) had not ended after an hour.
- Two of the 30 mutants and three of the 20 in control logic survive the
  bench (run 20, commit 69df295); `tb/README.rst` lists them with the reason
  that the ports do not show each.
- The sign-off command's DRC deck samples 105 of the die's 522 windows, and
  its RTL check rests 481 of 47,820 compare points on random cycles.
- The design is flat, so flat timing across a hierarchy does not apply.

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
| `make bench` | the testbench through the sign-off command |
| `make signoff` | the layout through the ECO stage and the hand-off views, the project's own checks, then the whole sign-off command |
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
- `doc/models.rst`: the protocol models
- `runs/`: the table of runs and a record of each run that decided something
