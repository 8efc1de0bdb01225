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
EARLY_DEF := $(BUILD)/early/$(DESIGN_NAME).def

# Stage inputs
SYNTH_INPUTS = $(RTL_FILES) $(DESIGN_JSON) $(SDC_FILE) $(SYNTH_SCRIPT_FILE) tools/tools.mk
FLOORPLAN_INPUTS = $(NETLIST) $(SDC_FILE) flow/config.mk tools/tools.mk flow/write_def.tcl \
                   $(PRE_FLOORPLAN_TCL) $(POST_FLOORPLAN_TCL) $(MAKE_TRACKS) $(FASTROUTE_TCL) \
                   $(MACRO_PLACEMENT_TCL) $(POST_MACRO_PLACE_TCL) $(TAPCELL_TCL) $(PDN_TCL)
PLACE_INPUTS = $(FLOORPLAN_DB) $(RESULTS)/2_floorplan.sdc flow/config.mk tools/tools.mk flow/write_def.tcl \
               $(POST_GLOBAL_PLACE_TCL) flow/read_flops.tcl flow/scan_stitch.tcl $(POST_RESIZE_TCL) $(POST_DETAIL_PLACE_TCL)

# Rewrite a stage's stamp only when the hash of its inputs changes
# Make then redoes a stage after a change of content, never after a mere change of date.
define stamp
	@mkdir -p $(STAMPS)
	@hash=$$( { sha256sum $(1); echo '$(2)'; } | sha256sum | cut -c1-64 ); \
	if [ "$$hash" != "$$(cat $@ 2>/dev/null)" ]; then echo "$$hash" > $@; echo "stamp: $(notdir $@) inputs changed"; fi
endef

.PHONY: synth floorplan place early-def check-floorplan clean FORCE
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
	$(call stamp,$(FLOORPLAN_INPUTS),$(TOOL_VERSIONS) $(MAKEOVERRIDES))

$(FLOORPLAN_DB): $(STAMPS)/floorplan
	@mkdir -p $(RESULTS)
	cp $(NETLIST) $(RESULTS)/1_2_yosys.v
	cp $(SDC_FILE) $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth do-floorplan
	ODB=$(FLOORPLAN_DB) DEF=$(RESULTS)/2_floorplan.def $(PNR_RUN) flow/write_def.tcl

# Global placement, scan stitching, repair and detailed placement
place: $(PLACE_DB)

$(STAMPS)/place: $(FLOORPLAN_DB) FORCE
	$(call stamp,$(PLACE_INPUTS),$(TOOL_VERSIONS) $(MAKEOVERRIDES))

$(PLACE_DB): $(STAMPS)/place
	$(ORFS) do-place
	ODB=$(PLACE_DB) DEF=$(RESULTS)/3_place.def $(PNR_RUN) flow/write_def.tcl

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
check-floorplan: $(CHECK_DEF)
	DEF=$(CHECK_DEF) TECH_LEF=$(TECH_LEF) SC_LEF=$(SC_LEF) ADDITIONAL_LEFS="$(ADDITIONAL_LEFS)" \
	openroad -exit -no_init -no_splash scripts/check_floorplan.tcl

clean:
	rm -rf $(BUILD)/synth $(BUILD)/synth.log $(BUILD)/results $(BUILD)/logs $(BUILD)/objects \
	       $(BUILD)/reports $(BUILD)/early $(STAMPS)
include checks.mk
