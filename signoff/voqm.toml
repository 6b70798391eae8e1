include = "signoff/voqm.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/voqm/synth.v"
def = "build/voqm/eco.def"
gds = "build/voqm/eco.gds"

[[mode]]
name = "func"
sdc = ["constraints/voqm.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/voqm.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in the layout; the RTL ties scan_out low"
