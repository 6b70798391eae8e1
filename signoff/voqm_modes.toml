# Juazeiro-VOQM modes of releases 1.0 and 1.1

[[mode]]
name = "func"
sdc = ["constraints/voqm_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/voqm_shift.sdc"]
