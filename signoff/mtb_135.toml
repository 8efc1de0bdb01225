# Sign-off configuration of the mtb speed grade at 135 MHz
include = ["signoff/mtb.limits.toml", "signoff/mtb.sources.toml", "signoff/mtb.common.toml",
           "signoff/mtb.decks.toml"]
name = "mtb-135"
design = "design.json"
patience = 3

# Layouts
# The grade starts from the routed base and writes its own run of the flow.
[vars]
base = "build/flow/results/ihp-sg13g2/mtb/base"
layout = "build/eco_135/results/ihp-sg13g2/mtb/eco_135"

[files]
synth = "build/flow/synth/mtb.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

# Frozen base
# As for the 127.5 MHz ECO, a round may size, buffer and move cells and touch leaf clock buffers. The round
# leaves the whole clock tree alone, leaf buffers included, so the tree is held whole.
[frozen]
start = "$base/6_final.def"
keep = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline"]
reason = "timing ECO on the frozen base: only sizes, buffers and placement of cells may change"

[[mode]]
name = "func"
sdc = ["constraints/func_135.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Workload at 135 MHz
# The testbench takes the first period it is given, so this one comes ahead of design.json's base clock.
[power]
workload = "test=workload +period_ns=7.407"

# Clock of the grade
[[goal]]
figure = "period_ns"
max = 7.407

# Workload power at 135 MHz
# Release 1.1's 99.0 mW at 127.5 MHz scaled to 135 MHz, with 2% for the cells that the rounds add.
[[goal]]
figure = "power_mw"
max = 107.0
