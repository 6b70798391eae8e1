include = ["signoff/voqm.limits.toml", "signoff/voqm_common.toml", "signoff/voqm_modes.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/voqm/synth.v"
def = "build/voqm/eco.def"
gds = "build/voqm/eco.gds"

# Hand-off tables, written from the ECO database by make handoff
[[rebuilt]]
committed = "doc/pin_order.csv"
built = "build/handoff/pin_order.csv"

[[rebuilt]]
committed = "doc/memory_map.csv"
built = "build/handoff/memory_map.csv"
