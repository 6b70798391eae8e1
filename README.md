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

The figures below name the run that made them, and runs/README.rst gives each run's commit. Run 07 is the layout of commit 27fc2ae with the ECO stage that commit 0f58133 makes part of the flow, and run 08 the function checks of commit 1881f53; the RTL is the same in all three.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| tm_clk setup at SS, routed and ECO, flow's extracted timing | 870 ps, WNS >= 0 | +31.8 ps | 07 |
| fab_clk setup at SS, routed and ECO | 1,250 ps, WNS >= 0 | +218.1 ps | 07 |
| Hold, routed and ECO, slow and fast corners in the flow | >= 0 | +16.8 ps | 07 |
| tm_clk setup at placement, SS, scan flops, OCV | within 5% of the period (-43 ps) | +6.1 ps | 07 |
| Sign-off setup and hold in func and shift at SS, TT and FF | >= 0 | run 06: every timing check passed, setup +30.2 ps, hold +6.4 ps; run 07: slack, electrical, parasitics and corners passed | 06, 07 |
| Descriptors per 1,000 tm_clk cycles | >= 1,000 | 1,000 | 08, bench `workload` |
| Grants per 1,000 fab_clk cycles | >= 1,000 | 1,000 | 08, bench `workload` |
| Enqueue latency | <= 8 tm_clk cycles | 7 | 08, every bench run |
| Grant latency | <= 11 (the bench fails above 10) | 9 in zero-delay simulation | 08, every bench run |
| Credit conservation in the bind-and-unbind race | every credit, per pair and epoch | conserved | 08, bench `race` |
| Withdrawn `fakeram_256x128` | in no kit view or netlist | in none of 196 kit files and the netlists | 07 |
| Starting utilization over the L core | 62% | 62.0% (25,363 of 40,889 um2) | 07 |
| Outline | 1.6:1 box, 40% notch | box 281.88 x 176.04 um (49,622 um2), notch 112.75 x 70.47 um | 07 |
| SLVT share | <= 28% of cells | 13.7% of logic cells | 06 |
| Static IR drop | <= 3% on VDD and on VSS | 1.479% VDD, 1.168% VSS (estimate, typical-only macro views) | 05 C |
| Power at the workload | | 245.0 mW (estimate) | 05 C |
| Router violations, opens, shorts | 0 | 0 | 07 (router), 05 C (sign-off) |
| DRC and LVS | no class of error beyond a stock block's | passed | 05 C |
| Scan chains | 16; 0 to 13 on tm_clk, 14 and 15 on fab_clk | 16 chains, 15,062 flops; shift check passes | 07 |
| Equivalence of the last netlist with the RTL | proved | equivalent, scan_en at 0 | 07 |
| Testbench and coverage | 12 runs pass; 90% of lines and branches | 12 of 12; 99.5% of lines, 98.8% of branches | 08 |
| Mutants | 26 of 30, and 14 of 20 in control logic | 26 of 30, and 14 of 20 | 08 |
| Cells | about 80,000 | 68,660 after synthesis; about 82,000 after routing, fill and taps aside | 07 |

## Status

The block is not signed off: the whole sign-off command has not yet been run
on one layout. What has been run is listed here. Every check that has been
run on the last commit passes, so `signoff/pending` holds no row.

Closed:

- Specification, interface and review table (`doc/`), and both protocol
  models, which pass (`make model`, outside CI).
- Full-size RTL with all 25 macros, `NUM_BANKS` = 8 (run 01), and the
  testbench, whose 12 runs pass in Verilator and in the four-state simulator.
- The layout flow from RTL to GDS on the L floorplan, with scan, clock trees,
  both corners, routing on M2 to M7, the ECO stage and the hand-off views.
  Placement timing is within the 5% bar and routed timing meets at SS in the
  flow's own extracted timing (run 07).
- Sign-off's timing group on run 06's layout (slack, clocks, electrical, sdc,
  constrained, exceptions, corners, parasitics) and its slack, electrical,
  parasitics and corners on run 07's, and its layout and deck groups
  (placement, macros, grid, routing, power, IR, DRC, LVS) on run 05 C.
- CI (`.ci/run`) from a clean checkout of commit ca7abfc with an empty home
  folder: every check passed in 24 min 22 s (run 09).
- The project's own checks: floorplan and scan targets, withdrawn macro, SLVT
  share, scan shift, four-state power-up, equivalence, clock skew and
  insertion at the port registers, hold-buffer count, and the routed-result
  check against the pending list. Each has a test that plants a fault.

Open:

- A whole `signoff run signoff/voqm.toml` on one layout (gate simulation,
  structure, crossings, the sign-off equivalence and RTL checks, and the
  timing and layout groups on the same database) has not been run. RTL freeze
  is not declared yet.
- The SRAM clock taps land 0 to 30 ps after the registers rather than 60 ps
  before them; hold passes with few buffers on macro inputs (run 03).
- Figures on paths through the SRAMs, power and IR drop are estimates, since
  the macros have a typical timing view only. Sign-off adds the
  specification's macro power to the macros' own Liberty power.
- The design is flat, so flat timing across a hierarchy does not apply.

## Using the repository

| Command | What it does |
|---|---|
| `make kit` | run-time copy of the ASAP7 platform without the withdrawn `fakeram_256x128` |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final` | the layout flow, stage by stage, into `build/voqm/` |
| `make eco` | the ECO stage on the routed database |
| `make views` | LEF, Liberty and SPEF per corner, and the routed netlist |
| `make check-targets`, `make check-flow`, `make kit-check` | the project's own checks of the placed and routed layout |
| `make model` | the Murphi protocol models (outside CI) |
| `make bench` | the testbench through the sign-off command |
| `make signoff` | the whole sign-off |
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
- `doc/integration.rst`: notes for the chip team
- `doc/design_review.rst`: the review of the plan and what covers each finding
- `doc/models.rst`: the protocol models
- `runs/`: the table of runs and a record of each run that decided something
