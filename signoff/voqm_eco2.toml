# Release 2.1: ECO 2, a metal-only change of release 2.0's layout on its spare cells
include = ["signoff/voqm_1g25.limits.toml", "signoff/voqm_common.toml"]
name = "voqm_1g25-eco2"
design = "eco/design2.json"
patience = 3

[[mode]]
name = "func"
sdc = ["grade/voqm_func.sdc"]

[[mode]]
name = "shift"
sdc = ["grade/voqm_shift.sdc"]

[files]
synth = "build/eco2/synth.v"
def = "build/eco2/eco2.def"
gds = "build/eco2/eco2.gds"

# Hand-off tables, written from the ECO 2 layout by make eco2-handoff
[[rebuilt]]
committed = "doc/pin_order.csv"
built = "build/handoff-eco2/pin_order.csv"

[[rebuilt]]
committed = "doc/memory_map.csv"
built = "build/handoff-eco2/memory_map.csv"

[[rebuilt]]
committed = "doc/spare_cells_2.1.csv"
built = "build/handoff-eco2/spare_cells.csv"

# Release 2.0's routed layout, which its sign-off judged
[frozen]
start = "build/grade/eco.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "base_layers"]
layers = ["V7", "M8", "V8", "M9"]
reason = "a metal-only ECO keeps every cell, its place and the fill, the clock tree, the pins and the outline of release 2.0, and changes only signal wiring on M2 to M7; the power mesh's M8 and M9 and the vias between M7 and M9 stay as they are"
# M1's mask is also unchanged, by the project's mask comparison (make eco2-wires), but the
# check here counts each V1 via that joins a rewired cell pin as a change of M1, so M1 cannot
# be listed (signoff/pending, eco2-frozen-m1).

# Size of the patch, set from the mapped patch before its layout stage ran
# No cell may be added, removed, moved or resized: the patch only connects spare cells.
# The patch touches 229 nets (new nets on the spare cells' outputs, the nets that their inputs
# and the rewired register pins join, the nets that those pins leave, and the tie nets that the
# spares' inputs leave). Routing the touched nets only, with every other wire held, reroutes
# no other net; the margin of 21 nets stands for tie nets that the router redraws whole.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 250
