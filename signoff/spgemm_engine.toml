include = "signoff/spgemm_engine.limits.toml"
design = "design.json"

[files]
synth = "build/synth/spgemm_engine.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
