# Sign-off configuration of mtb
include = ["signoff/mtb.limits.toml", "signoff/mtb.sources.toml", "signoff/mtb.common.toml",
           "signoff/mtb.decks.toml"]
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

# Workload power of release 1.1
# At least 15% below release 1.0's 166.6 mW on the workload at the typical corner (specification, "Power").
[[goal]]
figure = "power_mw"
max = 141.5
