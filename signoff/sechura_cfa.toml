include = ["signoff/sechura_cfa.limits.toml", "signoff/common.toml"]
design = "design.json"

[files]
synth = "build/sechura_cfa/synth/synth.v"
def = "build/sechura_cfa/final/final.def"
gds = "build/sechura_cfa/final/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/grade_sechura_cfa.sdc", "constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/grade_sechura_cfa.sdc", "constraints/shift.sdc"]
