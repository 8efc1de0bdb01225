# Timing ECO rules

include eco/config.mk

# Repair options of laypnr's own
# They keep the netlist's logic cones and every cell where it stands, so that a round only sizes cells and adds
# buffers, and the clock tree is left alone. Setup repair changes the cells of failing paths alone. Hold repair
# pads only the ends under the margin: without that it padded 79 such ends with 1,147 buffers, against 115.
ECO_REPAIR_ARGS = -few_cells -skip_size_down -skip_remap -skip_cell_moves -skip_placing_again -copy_registers off
ECO_HOLD_ARGS = -hold_missed_only

# Flow steps in the ECO's folder
ECO_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
           WORK_HOME=$(CURDIR)/$(ECO_BUILD) FLOW_VARIANT=eco
ECO_STAMPS := $(ECO_BUILD)/stamps
ECO_ROUND_INPUTS = $(ECO_BASE_DB) eco/round_1.tcl eco/config.mk tools/eco.mk tools/tools.mk flow/config.mk \
                   $(ECO_FUNC_SDC_FILE) $(SHIFT_SDC_FILE) flow/modes.tcl flow/stage_report.tcl flow/layers.tcl \
                   flow/grt_layers.tcl flow/clock_arrival.tcl scripts/clock_report.tcl

.PHONY: eco views-eco eqcheck-eco scan-shift-eco reset-x-eco

# Routed ECO database and its GDS, after the base
eco: $(ECO_GDS)

$(ECO_STAMPS)/round_1: $(GDS) FORCE
	@mkdir -p $(ECO_STAMPS)
	$(call stamp,$(ECO_ROUND_INPUTS),$(TOOL_VERSIONS) $(STAGE_OVERRIDES))

# Round 1 from the routed base
$(ECO_ROUTE_DB): $(ECO_STAMPS)/round_1
	@mkdir -p $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_LOGS)
	@echo "eco: round 1 from $(ECO_BASE_DB)"
	ECO_BASE_ODB=$(ECO_BASE_DB) FUNC_SDC_FILE=$(CURDIR)/$(ECO_FUNC_SDC_FILE) RESULTS_DIR=$(ECO_RESULTS) \
	REPORTS_DIR=$(ECO_REPORTS) LOG_DIR=$(ECO_LOGS) RCX_RULES=$(RCX_RULES) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	ECO_REPAIR_ARGS="$(ECO_REPAIR_ARGS)" ECO_HOLD_ARGS="$(ECO_HOLD_ARGS)" ECO_ROUTE_ARGS="$(ECO_ROUTE_ARGS)" \
	$(PNR_RUN) eco/round_1.tcl 2>&1 | tee $(ECO_LOGS)/round_1.log

# Final report, netlist, parasitics and merged GDS of the ECO, by the flow's own finishing steps
$(ECO_GDS): $(ECO_ROUTE_DB)
	$(ECO_ORFS) do-finish
	$(ECO_ORFS) do-gds

$(ECO_DEF) $(ECO_NETLIST) $(ECO_SPEF) $(ECO_SDC): $(ECO_GDS)

# The base's final DEF comes with its GDS
$(ECO_BASE_DEF): $(GDS)

# Hand-off views of the ECO database
# As for the base, the timing models come from the ECO's functional constraints without the port drivers.
# Arguments: views folder, functional SDC, results folder, SPEF, GDS, netlist, SDC of the routed database.
# Each corner's Liberty view is written in a session of its own.
define views_run
	@mkdir -p $(1)
	grep -v '^set_driving_cell' $(2) > $(1)/view_func.sdc
	VIEW_LIBS="$(SLOW_LIB_FILES)" VIEW_ODB=$(3)/6_final.odb VIEW_SDC=$(1)/view_func.sdc \
	VIEW_SPEF=$(4) VIEW_NAME=$(DESIGN_NAME)_slow VIEW_LIB=$(1)/$(DESIGN_NAME)_slow.lib \
	VIEW_LEF=$(1)/$(DESIGN_NAME).lef $(PNR_RUN) flow/views.tcl
	VIEW_LIBS="$(FAST_LIB_FILES)" VIEW_ODB=$(3)/6_final.odb VIEW_SDC=$(1)/view_func.sdc \
	VIEW_SPEF=$(4) VIEW_NAME=$(DESIGN_NAME)_fast VIEW_LIB=$(1)/$(DESIGN_NAME)_fast.lib \
	$(PNR_RUN) flow/views.tcl
	cp $(5) $(6) $(4) $(1)/
	cp $(7) $(1)/$(DESIGN_NAME)_func.sdc
	VIEW_ODB=$(3)/6_final.odb VIEW_SPEF=$(4) VIEW_SDC=$(SHIFT_SDC_FILE) VIEW_OUT=$(1)/$(DESIGN_NAME)_shift.sdc \
	$(PNR_RUN) flow/shift_view.tcl
	@ls -l $(1)
endef

ECO_VIEWS := build/views/eco
views-eco: $(ECO_GDS)
	$(call views_run,$(ECO_VIEWS),$(ECO_FUNC_SDC_FILE),$(ECO_RESULTS),$(ECO_SPEF),$(ECO_GDS),$(ECO_NETLIST),$(ECO_SDC))

# ECO netlist against the RTL
# The proof runs in build/eqcheck/eco, named after the ECO's results folder.
eqcheck-eco: EQCHECK_NETLIST = $(ECO_NETLIST)
eqcheck-eco: $(ECO_NETLIST)
	$(call eqcheck_prove,$(EQCHECK_NETLIST),$(EQCHECK_NAME),)
	@code=$$(cat $(EQCHECK_ROOT)/$(EQCHECK_NAME)/exit_code); \
	if [ "$$code" != 0 ]; then echo "eqcheck-eco: FAIL, exit code $$code"; exit 1; fi
	@echo "eqcheck-eco: PASS"

# Scan shift through every chain of the ECO netlist
# The ECO keeps the base's chains, so the base's chain report holds.
scan-shift-eco: ROUTED_NETLIST = $(ECO_NETLIST)
scan-shift-eco: $(ECO_NETLIST) $(filter-out $(ROUTED_NETLIST),$(SCAN_SHIFT_INPUTS))
	$(call scan_shift_run,$(ROUTED_NETLIST),scan_shift_eco,)

# ECO netlist from an unknown state, both release orders
reset-x-eco: RESET_X_NETLIST = $(ECO_NETLIST)
reset-x-eco: $(ECO_NETLIST)
	$(call reset_x_list,$(RESET_X)/eco_netlist.f,$(RESET_X_NETLIST))
	$(call reset_x_runs,$(RESET_X)/eco_netlist.f,eco_netlist,$(RESET_X_NETLIST_TIMEOUT))

# 135 MHz speed grade
ECO_135_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
               WORK_HOME=$(CURDIR)/$(ECO_135_BUILD) FLOW_VARIANT=eco_135
ECO_135_STAMPS := $(ECO_135_BUILD)/stamps
ECO_135_ROUND_INPUTS = $(filter-out eco/round_1.tcl $(ECO_FUNC_SDC_FILE),$(ECO_ROUND_INPUTS)) $(ECO_135_ROUND) \
                       $(ECO_135_FUNC_SDC_FILE)

.PHONY: eco-135 views-eco-135 eqcheck-eco-135 scan-shift-eco-135 reset-x-eco-135

# Routed 135 MHz database and its GDS, after the base
eco-135: $(ECO_135_GDS)

$(ECO_135_STAMPS)/round: $(GDS) FORCE
	@mkdir -p $(ECO_135_STAMPS)
	$(call stamp,$(ECO_135_ROUND_INPUTS),$(TOOL_VERSIONS) $(STAGE_OVERRIDES) $(ECO_135_SETUP_MARGIN) $(ECO_135_HOLD_MARGIN))

$(ECO_135_ROUTE_DB): $(ECO_135_STAMPS)/round
	@mkdir -p $(ECO_135_RESULTS) $(ECO_135_REPORTS) $(ECO_135_LOGS)
	@echo "eco-135: $(ECO_135_ROUND) from $(ECO_BASE_DB)"
	ECO_BASE_ODB=$(ECO_BASE_DB) FUNC_SDC_FILE=$(CURDIR)/$(ECO_135_FUNC_SDC_FILE) RESULTS_DIR=$(ECO_135_RESULTS) \
	REPORTS_DIR=$(ECO_135_REPORTS) LOG_DIR=$(ECO_135_LOGS) RCX_RULES=$(RCX_RULES) \
	ECO_SETUP_MARGIN=$(ECO_135_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_135_HOLD_MARGIN) \
	ECO_REPAIR_ARGS="$(ECO_REPAIR_ARGS)" ECO_HOLD_ARGS="$(ECO_HOLD_ARGS)" ECO_ROUTE_ARGS="$(ECO_ROUTE_ARGS)" \
	$(PNR_RUN) $(ECO_135_ROUND) 2>&1 | tee $(ECO_135_LOGS)/round.log

$(ECO_135_GDS): $(ECO_135_ROUTE_DB)
	$(ECO_135_ORFS) do-finish
	$(ECO_135_ORFS) do-gds

$(ECO_135_DEF) $(ECO_135_NETLIST) $(ECO_135_SPEF) $(ECO_135_SDC): $(ECO_135_GDS)

# Hand-off views of the 135 MHz database
ECO_135_VIEWS := build/views/eco_135
views-eco-135: $(ECO_135_GDS)
	$(call views_run,$(ECO_135_VIEWS),$(ECO_135_FUNC_SDC_FILE),$(ECO_135_RESULTS),$(ECO_135_SPEF),$(ECO_135_GDS),$(ECO_135_NETLIST),$(ECO_135_SDC))

# 135 MHz netlist against the RTL, in build/eqcheck/eco_135
eqcheck-eco-135: EQCHECK_NETLIST = $(ECO_135_NETLIST)
eqcheck-eco-135: $(ECO_135_NETLIST)
	$(call eqcheck_prove,$(EQCHECK_NETLIST),$(EQCHECK_NAME),)
	@code=$$(cat $(EQCHECK_ROOT)/$(EQCHECK_NAME)/exit_code); \
	if [ "$$code" != 0 ]; then echo "eqcheck-eco-135: FAIL, exit code $$code"; exit 1; fi
	@echo "eqcheck-eco-135: PASS"

# Scan shift and the four-state reset check on the 135 MHz netlist
scan-shift-eco-135: ROUTED_NETLIST = $(ECO_135_NETLIST)
scan-shift-eco-135: $(ECO_135_NETLIST) $(filter-out $(ROUTED_NETLIST),$(SCAN_SHIFT_INPUTS))
	$(call scan_shift_run,$(ROUTED_NETLIST),scan_shift_eco_135,)

reset-x-eco-135: RESET_X_NETLIST = $(ECO_135_NETLIST)
reset-x-eco-135: $(ECO_135_NETLIST)
	$(call reset_x_list,$(RESET_X)/eco_135_netlist.f,$(RESET_X_NETLIST))
	$(call reset_x_runs,$(RESET_X)/eco_135_netlist.f,eco_135_netlist,$(RESET_X_NETLIST_TIMEOUT))
