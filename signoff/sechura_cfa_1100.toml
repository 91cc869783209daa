include = ["signoff/sechura_cfa_1100.limits.toml", "signoff/common.toml"]
design = "signoff/sechura_cfa_1100.design.json"

[files]
synth = "build/sechura_cfa_1100/synth/synth.v"
def = "build/sechura_cfa_1100/final/final.def"
gds = "build/sechura_cfa_1100/final/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/grade_sechura_cfa_1100.sdc", "constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/grade_sechura_cfa_1100.sdc", "constraints/shift.sdc"]
