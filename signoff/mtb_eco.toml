# Sign-off configuration of the mtb timing ECO at 127.5 MHz
include = ["signoff/mtb.limits.toml", "signoff/mtb.sources.toml", "signoff/mtb.common.toml",
           "signoff/mtb.decks.toml"]
name = "mtb-eco"
design = "design.json"
patience = 3

# Layouts
# The ECO starts from the routed base and writes its own run of the flow. Give -D layout=... to judge
# another layout against the same limits, such as the base itself at the ECO clock.
[vars]
base = "build/flow/results/ihp-sg13g2/mtb/base"
layout = "build/eco/results/ihp-sg13g2/mtb/eco"

[files]
synth = "build/flow/synth/mtb.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

# Frozen base
# A round may size, buffer and move cells and touch leaf clock buffers. The netlist's function, the ports,
# the pins and the outline stay as the base has them. Round 1 leaves the whole clock tree alone, leaf buffers
# included, so the tree is held whole; a round that touches leaf buffers lists them under except.
[frozen]
start = "$base/6_final.def"
keep = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline"]
reason = "timing ECO on the frozen base: only sizes, buffers and placement of cells may change"

[[mode]]
name = "func"
sdc = ["constraints/func_eco.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Workload at the ECO clock
# The testbench takes the first period it is given, so the workload's own period comes ahead of the one that
# the sign-off command adds from design.json, which keeps the base clock.
[power]
workload = "test=workload +period_ns=7.843"

# ECO clock
[[goal]]
figure = "period_ns"
max = 7.843

# Workload power of release 1.1 at the ECO clock
# At least 15% below release 1.0's 173.3 mW at 7.843 ns (specification, "Power").
[[goal]]
figure = "power_mw"
max = 147.3
