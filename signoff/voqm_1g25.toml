# Release 2.2: the 1.25 GHz grade, laid out anew from its own RTL
include = ["signoff/voqm_1g25.limits.toml", "signoff/voqm_common.toml"]
name = "voqm_1g25"
design = "design.json"
patience = 3

[[mode]]
name = "func"
sdc = ["grade/voqm_func.sdc"]

[[mode]]
name = "shift"
sdc = ["grade/voqm_shift.sdc"]

[files]
synth = "build/grade/synth.v"
def = "build/grade/eco.def"
gds = "build/grade/eco.gds"

# Hand-off tables, written from the grade's timing ECO database by make grade-handoff
[[rebuilt]]
committed = "doc/pin_order.csv"
built = "build/handoff-grade/pin_order.csv"

[[rebuilt]]
committed = "doc/memory_map.csv"
built = "build/handoff-grade/memory_map.csv"

[[rebuilt]]
committed = "doc/spare_cells.csv"
built = "build/handoff-grade/spare_cells.csv"
