include = "signoff/tical.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/synth/tical.v"
def = "build/flow/final/tical.def"
gds = "build/flow/final/tical.gds"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/flow/kit/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[timing.port]]
name = "scan_out"
modes = ["func"]
output_ns = [0.0, 20.0]

[[timing.port]]
name = "cor_data"
modes = ["shift"]
output_ns = [0.0, 4.8]

[[timing.port]]
name = "trim_*"
modes = ["shift"]
output_ns = [0.0, 3.8]

[[timing.port]]
name = "reg_*"
modes = ["shift"]
output_ns = [0.0, 20.0]

[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10
