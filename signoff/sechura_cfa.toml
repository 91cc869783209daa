include = "signoff/sechura_cfa.limits.toml"
design = "design.json"

[files]
synth = "build/sechura_cfa/synth/synth.v"
def = "build/sechura_cfa/final/final.def"
gds = "build/sechura_cfa/final/final.gds"

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]
