# Checks of mtb: model, cases, bench and sign-off

SIGNOFF_CONFIG := signoff/$(DESIGN_NAME).toml
SIGNOFF_JOBS ?= 8

include tools/checks.mk

.PHONY: test model cases check-cases bench early routed signoff ci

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

# Testbench on the RTL through the sign-off command
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants -j $(SIGNOFF_JOBS) --out build/signoff/bench

# Constraints and taps on the placed layout
early: $(EARLY_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(EARLY_DEF) -j $(SIGNOFF_JOBS) --out build/signoff/early

# Routing and timing of the routed layout
routed: $(GDS)
	signoff run $(SIGNOFF_CONFIG) --only routing,slack -j $(SIGNOFF_JOBS) --out build/signoff/routed

# Whole sign-off
signoff:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS)

# Everything that continuous integration runs
ci: tools-check test bench place check-floorplan early routed

# Layout picture of the placed design, committed for the README
picture: $(EARLY_DEF)
	@mkdir -p doc/images
	DEF=$(EARLY_DEF) TECH_LEF=$(TECH_LEF) SC_LEF=$(SC_LEF) ADDITIONAL_LEFS="$(ADDITIONAL_LEFS)" \
	PICTURE=doc/images/mtb_placed.jpg QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_splash scripts/layout_picture.tcl
