# Checks of mtb: model, cases, bench and sign-off

SIGNOFF_CONFIG := signoff/$(DESIGN_NAME).toml
SIGNOFF_JOBS ?= 8

include tools/checks.mk
include scripts/targets.mk
include scripts/timing.mk

.PHONY: test model cases check-cases bench early routed signoff ci congestion picture

# Model tests and the committed cases against the model
test: check-cases
	$(PYTHON) -m pytest -q tests

model:
	$(PYTHON) model/brute_force.py --count 2000 --medium 300
	$(PYTHON) model/figures.py --noise 0 1 2

cases:
	$(PYTHON) model/gen_cases.py

check-cases:
	$(PYTHON) model/gen_cases.py --check

# Testbench, coverage and mutants on the RTL through the sign-off command
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff/bench

# Constraints and taps on the placed layout
early: $(EARLY_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(EARLY_DEF) -j $(SIGNOFF_JOBS) --out build/signoff/early

# Routing, timing, electrical limits, structure and crossings of the routed layout
routed: $(GDS)
	signoff run $(SIGNOFF_CONFIG) --only routing,slack,electrical,structure,crossings -j $(SIGNOFF_JOBS) --out build/signoff/routed

# Whole sign-off
signoff:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS)

# Everything that continuous integration runs
# The project's own checks on the layout follow the flow to GDS, each beside the run that shows it failing.
ci: tools-check test bench reset-x reset-x-broken place check-floorplan early routed reset-x-netlist \
    scan-shift scan-shift-broken eqcheck eqcheck-broken targets targets-broken

# Congestion map of the global route, committed for the run records
# The heat map is filled only with the graphical interface, which runs off screen.
CONGESTION_DIR := build/congestion
congestion: $(GLOBAL_ROUTE_DB)
	@mkdir -p $(CONGESTION_DIR) doc/images
	DEF=$(RESULTS)/5_1_grt.def TECH_LEF=$(TECH_LEF) SC_LEF=$(SC_LEF) ADDITIONAL_LEFS="$(ADDITIONAL_LEFS)" \
	GRT_LAYERS_TCL=flow/grt_layers.tcl HEATMAP=$(CONGESTION_DIR)/heatmap.csv QT_QPA_PLATFORM=offscreen \
	openroad -gui -no_init -threads $(NUM_CORES) scripts/congestion_dump.tcl
	$(PYTHON_EXE) scripts/congestion_picture.py $(CONGESTION_DIR)/heatmap.csv -o doc/images/mtb_congestion.png

# Layout picture of the routed design, committed for the README
picture: $(GDS)
	@mkdir -p doc/images
	DEF=$(RESULTS)/6_final.def TECH_LEF=$(TECH_LEF) SC_LEF=$(SC_LEF) ADDITIONAL_LEFS="$(ADDITIONAL_LEFS)" \
	PICTURE=doc/images/mtb_routed.jpg QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_splash scripts/layout_picture.tcl
