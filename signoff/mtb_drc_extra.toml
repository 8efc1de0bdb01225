# DRC of one routed layout with the kit's extra rules
# Run with --only drc and an --out of its own for each layout, and -D layout=FOLDER for a layout other than the
# base, such as build/eco/results/ihp-sg13g2/mtb/eco.
include = ["signoff/mtb.limits.toml", "signoff/mtb.sources.toml", "signoff/mtb.common.toml"]
name = "mtb-drc-extra"
design = "design.json"
patience = 3

[vars]
layout = "build/flow/results/ihp-sg13g2/mtb/base"

[files]
synth = "build/flow/synth/mtb.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[decks]
extra_rules = true
