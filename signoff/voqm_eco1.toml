# Release 1.1: ECO 1 (saturating counters) on the release 1.0 database
include = ["signoff/voqm.limits.toml", "signoff/voqm_common.toml", "signoff/voqm_modes.toml"]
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
# The ECO stage removes these 8 cells, the old next-state gates of GRANT_LOST's bits that
# the patch builds anew and that nothing else reads (build/eco1/layout/removed.txt).
except = ["_091305_", "_091308_", "_091312_", "_091316_", "_105166_", "_105169_", "_105172_", "_111274_"]
reason = "a functional ECO keeps the ports, pins, outline, clock tree and every placed cell of release 1.0, but for the cells that its patch leaves without readers, which it removes"

# Size of the patch, set from the synthesized difference of the final RTL patch before its
# layout stage ran: 767 gates to add (504 one-gate corrections of the old next state, the
# all-ones tests beside the adds and their buffers), room for about 80 repair buffers, and
# about 2,000 nets on the pins of new cells, of the rewired register inputs and of the few
# removed cells. No cell of release 1.0 may move. The first estimate (700 cells, 2,500 nets)
# was for an earlier RTL patch that tested the add's own carry out (run 25).
[[goal]]
figure = "cells_added"
max = 850

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 2200
