# Timing by path group

TIMING_DIR := build/timing
TIMING_GROUPS_REPORT := $(TIMING_DIR)/groups.txt
TIMING_SIGNOFF_PARASITICS := build/signoff/$(DESIGN_NAME)/parasitics
TIMING_DEF ?= $(RESULTS)/6_final.def
TIMING_SDC ?= constraints/func.sdc
TIMING_NEAR_SLACK ?= 0.32
TIMING_THREADS ?= 4
TIMING_FLOW_SPEF ?= $(RESULTS)/6_final.spef

# Parasitics of each corner
# The sign-off command's own extraction is taken where it is newer than the layout, else the flow's.
timing_spef = $(or $(shell test -f $(TIMING_SIGNOFF_PARASITICS)/$(1).spef && \
  test $(TIMING_SIGNOFF_PARASITICS)/$(1).spef -nt $(TIMING_DEF) && echo $(TIMING_SIGNOFF_PARASITICS)/$(1).spef),$(TIMING_FLOW_SPEF))
TIMING_SLOW_SPEF ?= $(call timing_spef,slow_1p08V_125C)
TIMING_FAST_SPEF ?= $(call timing_spef,fast_1p32V_m40C)

TIMING_RUN = DEF=$(TIMING_DEF) SDC=$(TIMING_SDC) NEAR_SLACK=$(TIMING_NEAR_SLACK) REPORT=$(TIMING_GROUPS_REPORT).partial \
  TECH_LEF=$(TECH_LEF) SC_LEF=$(SC_LEF) ADDITIONAL_LEFS="$(ADDITIONAL_LEFS)" \
  openroad -exit -no_init -no_splash -threads $(TIMING_THREADS) scripts/timing_groups.tcl

.PHONY: timing-groups timing-groups-135

# Setup and hold at the slow corner, then hold at the fast corner, into one table
# The table takes its name only once both corners are in it.
define timing_groups_run
	@mkdir -p $(dir $(TIMING_GROUPS_REPORT))
	@rm -f $(TIMING_GROUPS_REPORT) $(TIMING_GROUPS_REPORT).partial
	CORNER=slow CHECKS="setup hold" LIB_FILES="$(SLOW_LIB_FILES)" SPEF=$(TIMING_SLOW_SPEF) $(TIMING_RUN)
	CORNER=fast CHECKS=hold LIB_FILES="$(FAST_LIB_FILES)" SPEF=$(TIMING_FAST_SPEF) $(TIMING_RUN)
	mv $(TIMING_GROUPS_REPORT).partial $(TIMING_GROUPS_REPORT)
	@echo "$@: table in $(TIMING_GROUPS_REPORT)"
endef

timing-groups:
	$(timing_groups_run)

# The 135 MHz revision, with the parasitics of its own whole sign-off run
timing-groups-135: TIMING_GROUPS_REPORT = $(TIMING_DIR)/eco_135/groups.txt
timing-groups-135: TIMING_DEF = $(ECO_135_DEF)
timing-groups-135: TIMING_SDC = $(ECO_135_FUNC_SDC_FILE)
timing-groups-135: TIMING_SIGNOFF_PARASITICS = build/signoff/$(DESIGN_NAME)-135/parasitics
timing-groups-135: TIMING_FLOW_SPEF = $(ECO_135_SPEF)
timing-groups-135: $(ECO_135_DEF)
	$(timing_groups_run)
