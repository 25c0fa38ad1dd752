include = ["signoff/tical.limits.toml", "signoff/tical-common.toml"]
design = "design.json"
patience = 3

# the 840 MS/s grade: the core clock at 105 MHz and the reference clock at 13.25 ns
# the flow's build folder; a trial build elsewhere is judged with -D flow=FOLDER
[vars]
flow = "build/flow"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { GRADE = "840" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { GRADE = "840" }

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]
vars = { GRADE = "840" }
