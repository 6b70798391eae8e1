# Release 1.1: ECO 1 (saturating counters) on the release 1.0 database
include = ["signoff/voqm.limits.toml", "signoff/voqm_common.toml"]
name = "voqm-eco1"
design = "eco/design.json"
patience = 3

[files]
synth = "build/eco1/synth.v"
def = "build/eco1/eco1.def"
gds = "build/eco1/eco1.gds"

# Hand-off tables, written from the ECO 1 database by make handoff-eco1
[[rebuilt]]
committed = "doc/pin_order.csv"
built = "build/handoff-eco1/pin_order.csv"

[[rebuilt]]
committed = "doc/memory_map.csv"
built = "build/handoff-eco1/memory_map.csv"

# Release 1.0's timing ECO stage, which its sign-off judged
[frozen]
start = "build/voqm/eco.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "a functional ECO keeps the ports, pins, outline, clock tree and every placed cell of release 1.0"

# Size of the patch, set from the synthesized difference before the layout stage was run:
# 501 gates of the patched netlist to add on 512 registers, 1,308 nets on their pins, and
# room for the buffers that timing repair may add. No cell of release 1.0 may move.
[[goal]]
figure = "cells_added"
max = 700

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 2500
