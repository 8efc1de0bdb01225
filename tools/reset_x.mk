# Four-state reset check

RESET_X := build/reset_x
RESET_X_THREADS ?= 4
RESET_X_SEED ?= 1
RESET_X_RTL_TIMEOUT ?= 120
RESET_X_NETLIST_TIMEOUT ?= 600
RESET_X_ORDERS := core ring

# Synthesized netlist
# The Makefile sets NETLIST after it reads this file, too late for a prerequisite, so the path is spelled out.
RESET_X_NETLIST ?= $(BUILD)/synth/$(DESIGN_NAME).v
RESET_X_PATCHES = $(sort $(wildcard tests/cases/reset_x/*.patch))
RESET_X_TB_FILES = tb/reset/mtb_reset_x_pkg.sv tb/reset/mtb_reset_x_port_check.sv tb/reset/mtb_reset_x_memory_check.sv \
                   tb/reset/mtb_reset_x_gate_check.sv tb/reset/mtb_reset_x_tb.sv

# Kit models, read in place
# The macros come from design.json. Both memory cores are listed, since every macro model instantiates one.
RESET_X_SRAM_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
RESET_X_CELL_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
RESET_X_MACROS = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["macros"]))')
RESET_X_MODELS = $(foreach macro,$(RESET_X_MACROS),$(RESET_X_SRAM_MODELS)/$(macro).v) \
                 $(RESET_X_SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                 $(RESET_X_SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
                 $(RESET_X_CELL_MODELS)/sg13g2_udp.v $(RESET_X_CELL_MODELS)/sg13g2_stdcell.v

# Simulator command
# Every register and memory starts unknown, which is the simulator's default, so no start value is given.
# The kit's models run without their specify blocks, since the check is about values and not timing.
RESET_X_SIM = poppy sim -nospecify --timescale 1ns/1ps --threads $(RESET_X_THREADS) --build-threads $(RESET_X_THREADS) \
              --top mtb_reset_x_tb --seed $(RESET_X_SEED)

# Write a file list and check that every file in it exists
# Arguments: list, design sources. The kit's models go in with -v, so none of their modules becomes a top.
define reset_x_list
	@mkdir -p $(dir $(1))
	@{ for file in $(2); do echo "$$file"; done; \
	   for file in $(RESET_X_MODELS); do echo "-v $$file"; done; \
	   for file in $(RESET_X_TB_FILES); do echo "$$file"; done; } > $(1)
	@for file in $$(sed 's/^-v //' $(1)); do \
	   test -f "$$file" || { echo "reset-x: $$file is missing"; exit 1; }; \
	 done
	@echo "reset-x: $$(wc -l < $(1)) files in $(1)"
endef

# Run the bench once for each release order and require its PASS verdict
# Arguments: list, name of the run, seconds a run. A crash, a timeout or a run without a verdict fails.
define reset_x_runs
	@set -o pipefail; \
	for order in $(RESET_X_ORDERS); do \
	  log=$(RESET_X)/$(2)_$$order.log; \
	  echo "reset-x: $(2), $$order reset released first, log in $$log"; \
	  timeout $(3) $(RESET_X_SIM) -f $(1) +first=$$order 2>&1 | tee $$log | grep -v '^ *Time:' \
	    || { echo "reset-x: $(2) run with $$order first failed or timed out"; exit 1; }; \
	  grep -q '^reset_x: PASS$$' $$log || { echo "reset-x: no PASS verdict in $$log"; exit 1; }; \
	done
endef

.PHONY: reset-x reset-x-netlist reset-x-broken

# RTL from an unknown state, both release orders
reset-x:
	$(call reset_x_list,$(RESET_X)/rtl.f,$(RTL_FILES))
	$(call reset_x_runs,$(RESET_X)/rtl.f,rtl,$(RESET_X_RTL_TIMEOUT))

# Synthesized netlist with the kit's cell models
reset-x-netlist: $(RESET_X_NETLIST)
	$(call reset_x_list,$(RESET_X)/netlist.f,$(RESET_X_NETLIST))
	$(call reset_x_runs,$(RESET_X)/netlist.f,netlist,$(RESET_X_NETLIST_TIMEOUT))

# Patched copies of the RTL, each of which the bench must fail
# A copy only counts as failed when the bench reaches its FAIL verdict on an unknown value. A patch that
# doesn't apply, a compile error or a timeout fails this target instead.
reset-x-broken:
	@test -n "$(RESET_X_PATCHES)" || { echo "reset-x-broken: no patch in tests/cases/reset_x"; exit 1; }
	@set -o pipefail; \
	for patch in $(RESET_X_PATCHES); do \
	  name=$$(basename $$patch .patch); \
	  copy=$(RESET_X)/broken/$$name; \
	  log=$(RESET_X)/broken_$$name.log; \
	  echo "reset-x-broken: $$name"; \
	  rm -rf $$copy; \
	  mkdir -p $$copy; \
	  cp --parents $(RTL_FILES) $$copy; \
	  patch --quiet --forward -p1 -d $$copy < $$patch || { echo "reset-x-broken: $$patch does not apply"; exit 1; }; \
	  { for file in $(RTL_FILES); do echo "$$copy/$$file"; done; \
	    for file in $(RESET_X_MODELS); do echo "-v $$file"; done; \
	    for file in $(RESET_X_TB_FILES); do echo "$$file"; done; } > $$copy/files.f; \
	  status=0; \
	  timeout $(RESET_X_RTL_TIMEOUT) $(RESET_X_SIM) -f $$copy/files.f +first=core 2>&1 | tee $$log \
	    | grep -v '^ *Time:' || status=$$?; \
	  if grep -q '^reset_x: PASS$$' $$log; then \
	    echo "reset-x-broken: $$name passes, so the check misses its fault"; exit 1; \
	  fi; \
	  grep -q '^reset_x: FAIL' $$log || { echo "reset-x-broken: $$name ended without a verdict (exit $$status)"; exit 1; }; \
	  grep -q ' is unknown ' $$log || { echo "reset-x-broken: $$name failed without an unknown value"; exit 1; }; \
	  test $$status -ne 0 || { echo "reset-x-broken: $$name gave FAIL but exit 0"; exit 1; }; \
	  echo "reset-x-broken: $$name fails as it must (exit $$status): $$(grep '^reset_x: FAIL' $$log)"; \
	done
