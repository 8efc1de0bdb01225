# Build of mtb

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := place

PYTHON ?= python3
BUILD := build/flow
STAMPS := $(BUILD)/stamps

# Installed flow scripts and kit
ifeq ($(wildcard $(FLOW_HOME)/Makefile),)
$(error FLOW_HOME does not point at the OpenROAD flow scripts)
endif
ifeq ($(wildcard $(PDK_ROOT)/ihp-sg13g2),)
$(error PDK_ROOT holds no ihp-sg13g2 kit)
endif

include flow/config.mk
export PLATFORM_DIR := $(FLOW_HOME)/platforms/$(PLATFORM)
include $(PLATFORM_DIR)/config.mk
include tools/tools.mk

# Design sources
# design.json lists the sources once it exists; until then every file in rtl/ is read.
ifneq ($(wildcard design.json),)
RTL_FILES ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
DESIGN_JSON := design.json
else
RTL_FILES ?= $(wildcard rtl/*.sv)
endif

# Flow locations
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
       WORK_HOME=$(CURDIR)/$(BUILD) FLOW_VARIANT=base
RESULTS := $(BUILD)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/base
NETLIST := $(BUILD)/synth/$(DESIGN_NAME).v
FLOORPLAN_DB := $(RESULTS)/2_floorplan.odb
PLACE_DB := $(RESULTS)/3_place.odb
CTS_DB := $(RESULTS)/4_cts.odb
GLOBAL_ROUTE_DB := $(RESULTS)/5_1_grt.odb
ROUTE_DB := $(RESULTS)/5_route.odb
GDS := $(RESULTS)/6_final.gds
EARLY_DEF := $(BUILD)/early/$(DESIGN_NAME).def

# Stage inputs
SYNTH_INPUTS = $(RTL_FILES) $(DESIGN_JSON) $(SDC_FILE) $(SYNTH_SCRIPT_FILE) tools/tools.mk
FLOORPLAN_INPUTS = $(NETLIST) $(SDC_FILE) flow/config.mk tools/tools.mk flow/write_def.tcl \
                   $(PRE_FLOORPLAN_TCL) $(POST_FLOORPLAN_TCL) $(MAKE_TRACKS) $(FASTROUTE_TCL) \
                   $(MACRO_PLACEMENT_TCL) $(POST_MACRO_PLACE_TCL) $(PIN_ORDER_FILE) $(TAPCELL_TCL) $(PDN_TCL)
PLACE_INPUTS = $(FLOORPLAN_DB) $(RESULTS)/2_floorplan.sdc flow/config.mk tools/tools.mk flow/write_def.tcl \
               $(POST_GLOBAL_PLACE_TCL) flow/read_flops.tcl flow/reset_flops.tcl flow/scan_stitch.tcl flow/spares.tcl $(POST_RESIZE_TCL) $(POST_DETAIL_PLACE_TCL)
CTS_INPUTS = $(PLACE_DB) $(RESULTS)/3_place.sdc $(FUNC_SDC_FILE) $(SHIFT_SDC_FILE) flow/config.mk tools/tools.mk \
             flow/write_def.tcl $(PRE_CTS_TCL) $(POST_CTS_TCL) flow/clock_arrival.tcl flow/modes.tcl flow/stage_report.tcl \
             scripts/clock_report.tcl
GLOBAL_ROUTE_INPUTS = $(CTS_DB) $(RESULTS)/4_cts.sdc $(FUNC_SDC_FILE) $(SHIFT_SDC_FILE) flow/config.mk tools/tools.mk \
                      flow/write_def.tcl flow/modes.tcl flow/grt_layers.tcl \
                      $(PRE_GLOBAL_ROUTE_TCL) $(POST_GLOBAL_ROUTE_TCL) flow/clock_arrival.tcl flow/stage_report.tcl \
                      scripts/clock_report.tcl
ROUTE_INPUTS = $(GLOBAL_ROUTE_DB) $(RESULTS)/5_1_grt.sdc $(FUNC_SDC_FILE) $(SHIFT_SDC_FILE) flow/config.mk tools/tools.mk \
               flow/write_def.tcl $(POST_FILLCELL_TCL) flow/modes.tcl flow/stage_report.tcl scripts/clock_report.tcl
GDS_INPUTS = $(ROUTE_DB) $(RESULTS)/5_route.sdc flow/config.mk tools/tools.mk

# Rewrite a stage's stamp only when the hash of its inputs changes
# Make then redoes a stage after a change of content, never after a mere change of date.
# Command-line variables that a stage's result depends on
# Thread counts and the settings of the sign-off command and of the project's checks change no layout. A filter
# pattern takes only one wildcard, so each setting is matched by its name.
CHECK_SETTINGS = %_THREADS SIGNOFF_% TIMING_% TARGETS_% EQCHECK_% RESET_X_% SCAN_SHIFT_% ACTIVITY_% CHECK_DEF
STAGE_OVERRIDES = $(strip $(foreach override,$(MAKEOVERRIDES),\
  $(if $(filter $(CHECK_SETTINGS),$(firstword $(subst =, ,$(override)))),,$(override))))

define stamp
	@mkdir -p $(STAMPS)
	@hash=$$( { sha256sum $(1); echo '$(2)'; } | sha256sum | cut -c1-64 ); \
	if [ "$$hash" != "$$(cat $@ 2>/dev/null)" ]; then echo "$$hash" > $@; echo "stamp: $(notdir $@) inputs changed"; fi
endef

.PHONY: synth floorplan place cts global-route route gds views early-def check-floorplan pin-order floorplan-report clean FORCE
FORCE:

# Synthesis
synth: $(NETLIST)

$(STAMPS)/synth: FORCE
	$(call stamp,$(SYNTH_INPUTS),$(TOOL_VERSIONS) $(RTL_FILES) $(SLOW_LIB_FILES) $(ADDITIONAL_LEFS))

$(NETLIST): $(STAMPS)/synth
	@echo "synth: $(words $(RTL_FILES)) sources"
	@test -n "$(RTL_FILES)" || { echo "synth: no RTL sources"; exit 1; }
	$(SYNTH_RUN) 2>&1 | tee $(BUILD)/synth.log
	@cat $(BUILD)/synth/synth_units.rpt

# Floorplan, macros, pins, scan swap and power grid
floorplan: $(FLOORPLAN_DB)

$(STAMPS)/floorplan: $(NETLIST) FORCE
	$(call stamp,$(FLOORPLAN_INPUTS),$(TOOL_VERSIONS) $(STAGE_OVERRIDES))

$(FLOORPLAN_DB): $(STAMPS)/floorplan
	@mkdir -p $(RESULTS)
	cp $(NETLIST) $(RESULTS)/1_2_yosys.v
	cp $(SDC_FILE) $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth do-floorplan
	ODB=$(FLOORPLAN_DB) DEF=$(RESULTS)/2_floorplan.def $(PNR_RUN) flow/write_def.tcl

# Global placement, scan stitching, repair and detailed placement
place: $(PLACE_DB)

$(STAMPS)/place: $(FLOORPLAN_DB) FORCE
	$(call stamp,$(PLACE_INPUTS),$(TOOL_VERSIONS) $(STAGE_OVERRIDES))

$(PLACE_DB): $(STAMPS)/place
	$(ORFS) do-place
	ODB=$(PLACE_DB) DEF=$(RESULTS)/3_place.def $(PNR_RUN) flow/write_def.tcl

# Clock tree, SRAM clock branches, constraints on the tree and repair at both corners
cts: $(CTS_DB)

$(STAMPS)/cts: $(PLACE_DB) FORCE
	$(call stamp,$(CTS_INPUTS),$(TOOL_VERSIONS) $(STAGE_OVERRIDES))

$(CTS_DB): $(STAMPS)/cts
	$(ORFS) do-cts
	ODB=$(CTS_DB) DEF=$(RESULTS)/4_cts.def $(PNR_RUN) flow/write_def.tcl

# Global route
global-route: $(GLOBAL_ROUTE_DB)

$(STAMPS)/global-route: $(CTS_DB) FORCE
	$(call stamp,$(GLOBAL_ROUTE_INPUTS),$(TOOL_VERSIONS) $(STAGE_OVERRIDES))

$(GLOBAL_ROUTE_DB): $(STAMPS)/global-route
	$(ORFS) do-5_1_grt
	ODB=$(GLOBAL_ROUTE_DB) DEF=$(RESULTS)/5_1_grt.def $(PNR_RUN) flow/write_def.tcl

# Detailed route with antenna repair, then fill cells
route: $(ROUTE_DB)

$(STAMPS)/route: $(GLOBAL_ROUTE_DB) FORCE
	$(call stamp,$(ROUTE_INPUTS),$(TOOL_VERSIONS) $(STAGE_OVERRIDES))

$(ROUTE_DB): $(STAMPS)/route
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	ODB=$(RESULTS)/5_2_route.odb DEF=$(RESULTS)/5_2_route.def $(PNR_RUN) flow/write_def.tcl
	ODB=$(ROUTE_DB) DEF=$(RESULTS)/5_route.def $(PNR_RUN) flow/write_def.tcl

# Final report, netlist and merged GDS
gds: $(GDS)

$(STAMPS)/gds: $(ROUTE_DB) FORCE
	$(call stamp,$(GDS_INPUTS),$(TOOL_VERSIONS) $(STAGE_OVERRIDES))

$(GDS): $(STAMPS)/gds
	$(ORFS) do-finish
	$(ORFS) do-gds

# Hand-off views
# The timing models come from a copy of the functional constraints without the port drivers, which would
# otherwise enter every arc of the model. The functional SDC is the one that the flow writes with every budget
# resolved on the routed tree, and the shift SDC is written from the routed layout in the same way.
VIEWS := build/views
views: $(GDS)
	@mkdir -p $(VIEWS)
	grep -v '^set_driving_cell' $(FUNC_SDC_FILE) > $(VIEWS)/view_func.sdc
	VIEW_LIBS="$(SLOW_LIB_FILES)" VIEW_ODB=$(RESULTS)/6_final.odb VIEW_SDC=$(VIEWS)/view_func.sdc \
	VIEW_SPEF=$(RESULTS)/6_final.spef VIEW_NAME=$(DESIGN_NAME)_slow VIEW_LIB=$(VIEWS)/$(DESIGN_NAME)_slow.lib \
	VIEW_LEF=$(VIEWS)/$(DESIGN_NAME).lef $(PNR_RUN) flow/views.tcl
	VIEW_LIBS="$(FAST_LIB_FILES)" VIEW_ODB=$(RESULTS)/6_final.odb VIEW_SDC=$(VIEWS)/view_func.sdc \
	VIEW_SPEF=$(RESULTS)/6_final.spef VIEW_NAME=$(DESIGN_NAME)_fast VIEW_LIB=$(VIEWS)/$(DESIGN_NAME)_fast.lib \
	$(PNR_RUN) flow/views.tcl
	cp $(GDS) $(RESULTS)/6_final.v $(RESULTS)/6_final.spef $(VIEWS)/
	cp $(RESULTS)/6_final.sdc $(VIEWS)/$(DESIGN_NAME)_func.sdc
	VIEW_ODB=$(RESULTS)/6_final.odb VIEW_SPEF=$(RESULTS)/6_final.spef VIEW_SDC=$(SHIFT_SDC_FILE) \
	VIEW_OUT=$(VIEWS)/$(DESIGN_NAME)_shift.sdc $(PNR_RUN) flow/shift_view.tcl
	@ls -l $(VIEWS)

# Placed layout for the early sign-off run
early-def: $(EARLY_DEF)

$(STAMPS)/early-def: $(PLACE_DB) FORCE
	$(call stamp,$(RESULTS)/3_place.def,)

$(EARLY_DEF): $(STAMPS)/early-def
	@mkdir -p $(dir $@)
	cp $(RESULTS)/3_place.def $@
	@echo "early-def: signoff run signoff/$(DESIGN_NAME).toml --early $@"

# Floorplan and scan targets on the placed layout
# CHECK_DEF names another layout to hold to the same targets.
CHECK_DEF ?= $(EARLY_DEF)
CHECK_FLOORPLAN_RUN = TECH_LEF=$(TECH_LEF) SC_LEF=$(SC_LEF) ADDITIONAL_LEFS="$(ADDITIONAL_LEFS)" \
  openroad -exit -no_init -no_splash scripts/check_floorplan.tcl
check-floorplan: $(CHECK_DEF)
	DEF=$(CHECK_DEF) $(CHECK_FLOORPLAN_RUN)

# The check on a copy of the placed layout without the spares of one kind in the west of the core
# Both the count and the reach of that kind must fail. The placed layout may miss the reach by a little on its
# own, so the copy must miss it by more than twice. A check that stops before its verdict fails this target.
CHECK_BROKEN_DIR := build/check_floorplan/broken
CHECK_BROKEN_KIND := xor2_1
CHECK_BROKEN_WEST := 1000
.PHONY: check-floorplan-broken
check-floorplan-broken: $(CHECK_DEF)
	@mkdir -p $(CHECK_BROKEN_DIR)
	@echo "check-floorplan-broken: copying $(CHECK_DEF) without the $(CHECK_BROKEN_KIND) spares west of $(CHECK_BROKEN_WEST) um"
	awk -v kind=$(CHECK_BROKEN_KIND) -v west=$(CHECK_BROKEN_WEST) ' \
	  FNR == NR { \
	    if ($$1 == "UNITS") limit = west * $$4; \
	    if ($$1 == "COMPONENTS") inside = 1; \
	    if ($$1 == "END" && $$2 == "COMPONENTS") inside = 0; \
	    if (inside && $$2 ~ "^spare_c[0-9]+_" kind "_[0-9]+$$") \
	      for (field = 3; field < NF; field++) if ($$field == "(") { if ($$(field + 1) < limit) { gone[$$2] = 1; removed++ } break } \
	    next } \
	  $$1 == "COMPONENTS" { print "COMPONENTS " $$2 - removed " ;"; next } \
	  $$1 == "-" && $$2 in gone { next } \
	  /spare_c/ { for (name in gone) gsub("[(] " name " [A-Za-z0-9_]+ [)] ?", "") } \
	  { print }' \
	  $(CHECK_DEF) $(CHECK_DEF) > $(CHECK_BROKEN_DIR)/placed.def
	@removed=$$(( $$(grep -c '^ *- spare_c[0-9]*_$(CHECK_BROKEN_KIND)_[0-9]* ' $(CHECK_DEF)) \
	              - $$(grep -c '^ *- spare_c[0-9]*_$(CHECK_BROKEN_KIND)_[0-9]* ' $(CHECK_BROKEN_DIR)/placed.def || true) )); \
	  test $$removed -gt 0 || { echo "check-floorplan-broken: the copy lost no $(CHECK_BROKEN_KIND) spare"; exit 1; }; \
	  echo "check-floorplan-broken: the copy lost $$removed $(CHECK_BROKEN_KIND) spares"
	@status=0; DEF=$(CHECK_BROKEN_DIR)/placed.def $(CHECK_FLOORPLAN_RUN) 2>&1 | tee $(CHECK_BROKEN_DIR)/check.log || status=$$?; \
	  if [ $$status -eq 0 ]; then echo "check-floorplan-broken: the check passed a layout with spares missing"; exit 1; fi; \
	  grep -q '^check: [0-9]* checks, ' $(CHECK_BROKEN_DIR)/check.log || \
	    { echo "check-floorplan-broken: the check stopped with status $$status before its verdict"; exit 1; }; \
	  grep -q '^check: FAIL  [0-9]* spares in ' $(CHECK_BROKEN_DIR)/check.log || \
	    { echo "check-floorplan-broken: the count of the spares did not fail"; exit 1; }; \
	  grep '^check: FAIL  $(CHECK_BROKEN_KIND) spares reach ' $(CHECK_BROKEN_DIR)/check.log \
	    | awk -v bound=$$(( 2 * $(SPARE_REACH) )) '{ for (field = 1; field < NF; field++) if ($$field == "worst") found = $$(field + 1) > bound } \
	      END { exit !found }' || \
	    { echo "check-floorplan-broken: the reach of the $(CHECK_BROKEN_KIND) spares did not fail by more than twice"; exit 1; }; \
	  echo "check-floorplan-broken: the check failed on the missing $(CHECK_BROKEN_KIND) spares, as it must"

# Pin order from the logic band of the floorplan
# The table is committed and read by the floorplan. Write it again only when the macro rows move.
pin-order: $(FLOORPLAN_DB)
	ODB=$(RESULTS)/2_2_floorplan_macro.odb PIN_ORDER=$(PIN_ORDER_FILE) $(PNR_RUN) scripts/pin_order.tcl

# Readable description of the floorplan, committed in doc/
floorplan-report: $(FLOORPLAN_DB)
	ODB=$(FLOORPLAN_DB) FLOORPLAN_RST=doc/floorplan.rst $(PNR_RUN) scripts/floorplan_report.tcl

clean:
	rm -rf $(BUILD)/synth $(BUILD)/synth.log $(BUILD)/results $(BUILD)/logs $(BUILD)/objects \
	       $(BUILD)/reports $(BUILD)/early $(STAMPS)
include checks.mk
include tools/eco.mk
