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

The figures in the tables below come from commit FIGURES_COMMIT unless a row
says otherwise.

## Targets and results

FIGURES_TABLE

## Status

STATUS_TEXT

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
