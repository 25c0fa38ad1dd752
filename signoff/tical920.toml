include = ["signoff/tical920.limits.toml", "signoff/tical-common.toml"]
design = "design920.json"
patience = 3

# the 920 MS/s grade: the core clock at 115 MHz and the reference clock at 12.098 ns
# the flow's build folder; a trial build elsewhere is judged with -D flow=FOLDER
[vars]
flow = "build/flow"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { GRADE = "920" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { GRADE = "920" }

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]
vars = { GRADE = "920" }
