# Sign-off configuration of mtb
include = ["signoff/mtb.limits.toml", "signoff/mtb.sources.toml", "signoff/mtb.common.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/flow/synth/mtb.v"
def = "build/flow/results/ihp-sg13g2/mtb/base/6_final.def"
gds = "build/flow/results/ihp-sg13g2/mtb/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
