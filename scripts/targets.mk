# Utilization and clock targets

TARGETS_DIR := build/targets
TARGETS_REPORT := $(TARGETS_DIR)/targets.rpt
TARGETS_PLACED_DEF ?= $(RESULTS)/3_place.def
TARGETS_ROUTED_DEF ?= $(RESULTS)/6_final.def
TARGETS_SPEF ?= $(RESULTS)/6_final.spef
TARGETS_SDC ?= constraints/func.sdc
TARGETS_THREADS ?= 4

# Measurement of one layout
# LAYOUT_STAGE, DEF, SPEF and REPORT are given by each target; the script appends its table to REPORT.
TARGETS_RUN = TECH_LEF=$(TECH_LEF) SC_LEF=$(SC_LEF) ADDITIONAL_LEFS="$(ADDITIONAL_LEFS)" \
  SLOW_LIB_FILES="$(SLOW_LIB_FILES)" FAST_LIB_FILES="$(FAST_LIB_FILES)" SDC=$(TARGETS_SDC) \
  openroad -exit -no_init -no_splash -threads $(TARGETS_THREADS) scripts/measure_targets.tcl

.PHONY: targets targets-placed targets-broken

# Utilization of the placed layout, reported without failing on its bound
targets-placed:
	@mkdir -p $(TARGETS_DIR)
	@rm -f $(TARGETS_REPORT)
	LAYOUT_STAGE=placed DEF=$(TARGETS_PLACED_DEF) REPORT=$(TARGETS_REPORT) $(TARGETS_RUN)

# Utilization and clock tree of the routed layout, after the placed figure
targets: targets-placed
	LAYOUT_STAGE=routed DEF=$(TARGETS_ROUTED_DEF) SPEF=$(TARGETS_SPEF) REPORT=$(TARGETS_REPORT) $(TARGETS_RUN)
	@echo "targets: every bound met, table in $(TARGETS_REPORT)"

# The check on a routed layout with one SRAM clock pin taken off its net
# The check must fail, and the row of that pin must read as not measured rather than fall back on another figure.
TARGETS_BROKEN_DIR := $(TARGETS_DIR)/broken
TARGETS_BROKEN_PIN := gen_lane[0].u_lane.u_merge.u_node_table.u_macro/A_CLK
# The DEF escapes the brackets of the instance name, and sed's pattern escapes each escape again.
TARGETS_BROKEN_CONNECTION := ( gen_lane\\\[0\\\].u_lane.u_merge.u_node_table.u_macro A_CLK )
targets-broken:
	@mkdir -p $(TARGETS_BROKEN_DIR)
	@rm -f $(TARGETS_BROKEN_DIR)/targets.rpt
	@echo "targets-broken: copying $(TARGETS_ROUTED_DEF) with $(TARGETS_BROKEN_PIN) taken off its net"
	sed 's/ $(TARGETS_BROKEN_CONNECTION)//' $(TARGETS_ROUTED_DEF) > $(TARGETS_BROKEN_DIR)/broken.def
	@removed=$$(( $$(grep -c ' $(TARGETS_BROKEN_CONNECTION)' $(TARGETS_ROUTED_DEF)) \
	              - $$(grep -c ' $(TARGETS_BROKEN_CONNECTION)' $(TARGETS_BROKEN_DIR)/broken.def || true) )); \
	  test $$removed -eq 1 || { echo "targets-broken: the copy lost $$removed connections, not one"; exit 1; }
	@status=0; LAYOUT_STAGE=routed DEF=$(TARGETS_BROKEN_DIR)/broken.def SPEF=$(TARGETS_SPEF) \
	  REPORT=$(TARGETS_BROKEN_DIR)/targets.rpt $(TARGETS_RUN) || status=$$?; \
	  if [ $$status -eq 0 ]; then echo "targets-broken: the check passed a layout with a loose SRAM clock"; exit 1; fi; \
	  if [ $$status -ne 1 ]; then echo "targets-broken: the check stopped with status $$status before it measured"; exit 1; fi; \
	  grep -F 'sram $(TARGETS_BROKEN_PIN) lead' $(TARGETS_BROKEN_DIR)/targets.rpt | grep -q 'FAIL, not measured' || \
	    { echo "targets-broken: the loose pin's row did not fail"; exit 1; }; \
	  echo "targets-broken: the check failed on the loose SRAM clock pin, as it must"
