# Checks of mtb: model, cases, bench and sign-off

SIGNOFF_CONFIG := signoff/$(DESIGN_NAME).toml
SIGNOFF_JOBS ?= 8

include tools/checks.mk
include tools/activity.mk
include eco/config.mk
include scripts/targets.mk
include scripts/timing.mk

.PHONY: test model cases check-cases bench early routing routed signoff ci ci-layout congestion picture \
        signoff-eco eco-touched eco-touched-broken targets-eco signoff-135 eco-touched-135 targets-eco-135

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

# Router rules, opens and shorts of the routed layout
# The routing check runs alone, because in one run with slack and electrical its strips wait for the memory
# that those two hold, and its strips already run one after another.
routing: $(GDS)
	signoff run $(SIGNOFF_CONFIG) --only routing -j $(SIGNOFF_JOBS) --out build/signoff/routing

# Timing, electrical limits, structure and crossings of the routed layout
routed: $(GDS)
	signoff run $(SIGNOFF_CONFIG) --only slack,electrical,structure,crossings -j $(SIGNOFF_JOBS) --out build/signoff/routed

# Whole sign-off
# Hand-off views of the three revisions
views: views-eco views-eco-135

# Whole sign-off of the three revisions, one run at a time, after the project's own checks on each layout
# SIGNOFF_RECORD=--record renews runs/signoff.csv from these runs, after a change that moves the figures.
signoff: reset-x reset-x-netlist scan-shift eqcheck targets eco-touched reset-x-eco scan-shift-eco eqcheck-eco targets-eco \
         eco-touched-135 reset-x-eco-135 scan-shift-eco-135 eqcheck-eco-135 targets-eco-135
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD)
	signoff run signoff/mtb_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD)
	signoff run signoff/mtb_135.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD)

# Everything that continuous integration runs
# The testbench, coverage and mutants need only the RTL, so they run beside the flow, and their log is
# printed once both have ended. The project's own checks on the layout follow the flow to GDS, each beside
# the run that shows it failing.
CI_BENCH_LOG := build/ci/bench.log
ci: tools-check test
	@mkdir -p $(dir $(CI_BENCH_LOG))
	@echo "ci: bench, coverage and mutants beside the flow, log in $(CI_BENCH_LOG)"
	@$(MAKE) --no-print-directory bench > $(CI_BENCH_LOG) 2>&1 & bench=$$!; \
	$(MAKE) --no-print-directory ci-layout; layout=$$?; \
	wait $$bench; bench_status=$$?; \
	echo "ci: bench log follows"; cat $(CI_BENCH_LOG); \
	echo "ci: bench exit $$bench_status, layout exit $$layout"; \
	test $$bench_status -eq 0 && test $$layout -eq 0

ci-layout: reset-x reset-x-broken place check-floorplan early routing routed reset-x-netlist \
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

# Timing ECO at 127.5 MHz
ECO_TOUCHED_DIR := $(ECO_BUILD)/touched
ECO_TOUCHED_RUN = $(PYTHON) scripts/eco_touched.py --base $(ECO_BASE_DEF) --limit $(ECO_TOUCHED_LIMIT) \
  $(foreach pattern,$(ECO_FILL_PATTERNS),--fill '$(pattern)') $(foreach pattern,$(ECO_FROZEN_PATTERNS),--frozen '$(pattern)')

# Whole sign-off of the ECO database
signoff-eco:
	signoff run signoff/mtb_eco.toml -j $(SIGNOFF_JOBS)

# Instances that the ECO touched, against the limit
eco-touched: $(ECO_BASE_DEF) $(ECO_DEF)
	@mkdir -p $(ECO_TOUCHED_DIR)
	$(ECO_TOUCHED_RUN) --eco $(ECO_DEF) --report $(ECO_TOUCHED_DIR)/touched.tsv

# A copy of the ECO layout with every twentieth placed cell moved by one site, which the count must fail
# Fill and fixed macros stay, so the copy moves about 5% of the base's instances on top of the ECO's own.
ECO_TOUCHED_BROKEN_DEF := $(ECO_TOUCHED_DIR)/broken/moved.def
eco-touched-broken: $(ECO_BASE_DEF) $(ECO_DEF)
	@mkdir -p $(dir $(ECO_TOUCHED_BROKEN_DEF))
	awk '/^COMPONENTS/ { inside = 1 } /^END COMPONENTS/ { inside = 0 } \
	  inside && /^ *- / && !/sg13g2_fill_/ && / PLACED \( / && ++count % 20 == 0 { \
	    for (field = 1; field < NF; field++) if ($$field == "(") { $$(field + 1) += 480; break } \
	    $$0 = "    " $$0; moved++ } \
	  { print } END { print "eco-touched-broken: moved " moved " cells" > "/dev/stderr" }' \
	  $(ECO_DEF) > $(ECO_TOUCHED_BROKEN_DEF)
	@status=0; $(ECO_TOUCHED_RUN) --eco $(ECO_TOUCHED_BROKEN_DEF) 2>&1 | tee $(ECO_TOUCHED_DIR)/broken/touched.log \
	  || status=$$?; \
	  if [ $$status -eq 0 ]; then echo "eco-touched-broken: the count passed a layout with 5% more cells moved"; exit 1; fi; \
	  grep -q 'FAIL, .* over the limit' $(ECO_TOUCHED_DIR)/broken/touched.log || \
	    { echo "eco-touched-broken: the count stopped without judging the share (exit $$status)"; exit 1; }; \
	  echo "eco-touched-broken: the count failed on the moved cells, as it must"

# Utilization and clock targets of the ECO layout, after the base's placed figure
targets-eco: TARGETS_REPORT = $(ECO_BUILD)/targets/targets.rpt
targets-eco: TARGETS_ROUTED_DEF = $(ECO_DEF)
targets-eco: TARGETS_SPEF = $(ECO_SPEF)
targets-eco: TARGETS_SDC = $(ECO_FUNC_SDC_FILE)
# The placed figure and then the routed layout, into one table; the target-specific settings name the layout.
define targets_layout_run
	@mkdir -p $(dir $(TARGETS_REPORT))
	@rm -f $(TARGETS_REPORT)
	LAYOUT_STAGE=placed DEF=$(TARGETS_PLACED_DEF) REPORT=$(TARGETS_REPORT) $(TARGETS_RUN)
	LAYOUT_STAGE=routed DEF=$(TARGETS_ROUTED_DEF) SPEF=$(TARGETS_SPEF) REPORT=$(TARGETS_REPORT) $(TARGETS_RUN)
	@echo "$@: every bound met, table in $(TARGETS_REPORT)"
endef

targets-eco: $(ECO_DEF) $(ECO_SPEF)
	$(targets_layout_run)

# 135 MHz speed grade
signoff-135:
	signoff run signoff/mtb_135.toml -j $(SIGNOFF_JOBS)

# Instances that the 135 MHz rounds touched, against the base's
eco-touched-135: $(ECO_BASE_DEF) $(ECO_135_DEF)
	@mkdir -p $(ECO_135_BUILD)/touched
	$(ECO_TOUCHED_RUN) --eco $(ECO_135_DEF) --report $(ECO_135_BUILD)/touched/touched.tsv

targets-eco-135: TARGETS_REPORT = $(ECO_135_BUILD)/targets/targets.rpt
targets-eco-135: TARGETS_ROUTED_DEF = $(ECO_135_DEF)
targets-eco-135: TARGETS_SPEF = $(ECO_135_SPEF)
targets-eco-135: TARGETS_SDC = $(ECO_135_FUNC_SDC_FILE)
targets-eco-135: $(ECO_135_DEF) $(ECO_135_SPEF)
	$(targets_layout_run)
