# Scan shift simulation

SCAN_SIM := build/scan_sim
SCAN_SIM_THREADS ?= 4
SCAN_SIM_SEED ?= 1
SCAN_SIM_TIMEOUT ?= 900
SCAN_CUT_CHAIN ?= 4

# Routed netlist and chain report of the base run
ROUTED_NETLIST ?= $(BUILD)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/base/6_final.v
SCAN_CHAIN_REPORT ?= $(BUILD)/reports/$(PLATFORM)/$(DESIGN_NICKNAME)/base/scan_chains.rpt

# Cell models
# Yosys writes the standard cells from their Liberty functions, flops and latches included, and the SRAMs as
# empty modules with their pins. It leaves out the clock gate, whose statetable it can't express, so the
# testbench brings its own model of that cell.
SCAN_CELL_LIB = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
SCAN_STDCELLS = $(SCAN_SIM)/models/stdcells.v
SCAN_SRAMS = $(SCAN_SIM)/models/srams.v
SCAN_TB_FILES = tb/scan/clock_gate_model.v tb/scan/mtb_scan_tb.sv

$(SCAN_STDCELLS): $(SCAN_CELL_LIB) tools/scan_shift.mk
	@mkdir -p $(dir $@)
	TMPDIR=/tmp yosys -q -p "read_liberty -ignore_miss_func $(SCAN_CELL_LIB); write_verilog -noattr $@"
	@echo "scan-shift: $$(grep -c '^module' $@) cell models in $@"

$(SCAN_SRAMS): $(ADDITIONAL_TYP_LIBS) tools/scan_shift.mk
	@mkdir -p $(dir $@)
	TMPDIR=/tmp yosys -q -p "$(foreach lib,$(ADDITIONAL_TYP_LIBS),read_liberty -lib $(lib);) write_verilog -noattr -blackboxes $@"
	@echo "scan-shift: $$(grep -c '^module' $@) SRAM shells in $@"

# Shift through every chain of a netlist
# Arguments: netlist, name of the run's files, options of the check. The Liberty models update their flops
# in the nonblocking region, so a flop behind a deeper clock tree still samples the old data at the edge.
define scan_shift_run
	@mkdir -p $(SCAN_SIM)
	@rm -f $(SCAN_SIM)/$(2).trace $(SCAN_SIM)/$(2).rpt
	@echo "scan-shift: simulating $(1)"
	cycles=$$($(PYTHON) scripts/scan_shift.py plan --report $(SCAN_CHAIN_REPORT) --chains $(SCAN_CHAINS)); \
	timeout $(SCAN_SIM_TIMEOUT) poppy sim --top mtb_scan_tb --timescale 1ns/1ps --threads $(SCAN_SIM_THREADS) \
	  $(SCAN_STDCELLS) $(SCAN_SRAMS) $(1) $(SCAN_TB_FILES) \
	  +cycles=$$cycles +seed=$(SCAN_SIM_SEED) +trace=$(SCAN_SIM)/$(2).trace 2>&1 | tee $(SCAN_SIM)/$(2).log
	$(PYTHON) scripts/scan_shift.py check --report $(SCAN_CHAIN_REPORT) --chains $(SCAN_CHAINS) \
	  --netlist $(1) --trace $(SCAN_SIM)/$(2).trace --seed $(SCAN_SIM_SEED) --out $(SCAN_SIM)/$(2).rpt $(3)
endef

SCAN_SHIFT_INPUTS = $(ROUTED_NETLIST) $(SCAN_CHAIN_REPORT) $(SCAN_STDCELLS) $(SCAN_SRAMS) $(SCAN_TB_FILES) \
                    scripts/scan_shift.py

.PHONY: scan-shift scan-shift-broken

# Routed netlist
scan-shift: $(SCAN_SHIFT_INPUTS)
	$(call scan_shift_run,$(ROUTED_NETLIST),scan_shift,)

# Copy with one chain cut, which the check must fail
scan-shift-broken: $(SCAN_SHIFT_INPUTS)
	@mkdir -p $(SCAN_SIM)/broken
	$(PYTHON) scripts/scan_shift.py cut --report $(SCAN_CHAIN_REPORT) --chains $(SCAN_CHAINS) \
	  --netlist $(ROUTED_NETLIST) --chain $(SCAN_CUT_CHAIN) --out $(SCAN_SIM)/broken/$(notdir $(ROUTED_NETLIST))
	$(call scan_shift_run,$(SCAN_SIM)/broken/$(notdir $(ROUTED_NETLIST)),scan_shift_broken,--expect-fail $(SCAN_CUT_CHAIN))
