# Checks of mtb: model, cases, bench and sign-off

SIGNOFF_CONFIG := signoff/$(DESIGN_NAME).toml
SIGNOFF_JOBS ?= 8

include tools/checks.mk
include tools/activity.mk
include eco/config.mk
include scripts/targets.mk
include scripts/timing.mk

.PHONY: test model cases check-cases bench early routing routed signoff ci ci-steps congestion picture \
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
# Each step is one target, made by a serial make of its own, with its log in build/ci/. The steps wait only
# for the steps whose results they read, and the rest run side by side.
CI_FOLDER := build/ci
CI_PARALLEL_STEPS := 10
CI_STEPS := test bench reset-x reset-x-broken synth reset-x-netlist floorplan place early-def check-floorplan \
            check-floorplan-broken early \
            cts global-route route gds routing routed scan-shift scan-shift-broken eqcheck eqcheck-broken \
            targets targets-broken

# Steps that keep normal priority
# The flow and the routing check set the wall time, so every other step runs at a lower priority and takes the
# cores that they leave. The equivalence proofs keep normal priority, because their budget is in wall time.
CI_PRIORITY_STEPS := synth floorplan place early-def cts global-route route gds routing eqcheck eqcheck-broken

ci: tools-check
	@mkdir -p $(CI_FOLDER)
	@: > $(CI_FOLDER)/steps.txt
	@start=$$(date +%s); status=0; \
	echo "ci: $(words $(CI_STEPS)) steps, at most $(CI_PARALLEL_STEPS) side by side, started $$(date +%T)"; \
	$(MAKE) -j $(CI_PARALLEL_STEPS) --no-print-directory ci-steps || status=$$?; \
	echo "ci: steps by start time"; \
	sort -n $(CI_FOLDER)/steps.txt | awk '{ printf "ci:   %-18s started %s  %5d s  exit %d\n", $$2, $$3, $$4, $$5 }'; \
	for step in $(CI_STEPS); do grep -q " $$step " $(CI_FOLDER)/steps.txt || echo "ci:   $$step not run"; done; \
	echo "ci: ended after $$(( $$(date +%s) - start )) s, exit $$status"; \
	exit $$status

ci-steps: $(addprefix ci-step-,$(CI_STEPS))

.PHONY: $(addprefix ci-step-,$(CI_STEPS))

# Time each step, and make it serially
# A stage's recipe hands several goals to the flow scripts' make, which must take them in order, so no step's
# make may draw on the job slots of the steps around it.
$(addprefix ci-step-,$(CI_STEPS)): ci-step-%:
	@scripts/ci_step.sh $* $(if $(filter $*,$(CI_PRIORITY_STEPS)),,nice -n 10) $(MAKE) -j1 --no-print-directory $*

# Order of the steps
ci-step-floorplan ci-step-reset-x-netlist: ci-step-synth
ci-step-place: ci-step-floorplan
ci-step-early-def ci-step-cts: ci-step-place
ci-step-check-floorplan ci-step-check-floorplan-broken ci-step-early: ci-step-early-def
ci-step-global-route: ci-step-cts
ci-step-route: ci-step-global-route
ci-step-gds: ci-step-route
ci-step-routing ci-step-routed ci-step-scan-shift ci-step-eqcheck ci-step-eqcheck-broken: ci-step-gds

# Run the scan shift's broken copy after it, because both write the same cell models
ci-step-scan-shift-broken: ci-step-scan-shift

# Hold the target checks until slack and electrical end, so that the routed layout's checks fit in memory
ci-step-targets ci-step-targets-broken: ci-step-routed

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

# Table of the spare cells by region, committed for the integration notes
# It reads the routed DEF as it stands and has no prerequisite, so that it never starts the flow.
.PHONY: spare-table
spare-table:
	$(PYTHON) scripts/spare_table.py --def $(RESULTS)/6_final.def --lef $(SC_LEF) --mix "$(SPARE_CELLS)" \
	  --tie-cell $(SPARE_TIE_CELL) --tie-fanout $(SPARE_TIE_FANOUT) --out doc/spares.rst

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
