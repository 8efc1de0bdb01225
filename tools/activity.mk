# Register bank activity

ACTIVITY := build/activity
ACTIVITY_THREADS ?= 4
ACTIVITY_SEED ?= 1
ACTIVITY_TIMEOUT ?= 600
ACTIVITY_LIST := $(ACTIVITY)/files.f
ACTIVITY_LOG := $(ACTIVITY)/workload.log
ACTIVITY_REPORT := $(ACTIVITY)/bank_activity.rpt
ACTIVITY_BIND := scripts/bank_activity.sv

# Commit to measure instead of the working tree, such as HEAD
# Its RTL files are copied into the build folder, and the testbench is taken from the working tree.
ACTIVITY_REVISION ?=

# Rows that the table must hold
# Lane 0 has 92 and every other lane 101, because the first record stage holds one slot and has neither a skid
# register nor a seam to its west. The formatter adds 7.
ACTIVITY_ROWS ?= 503

# Testbench, its cases and the kit's models
ACTIVITY_DESIGN = $(shell $(PYTHON) -c 'import json; design = json.load(open("design.json")); \
  print(design["bench"]["top"], design["bench"]["data"][0], *design["bench"]["files"])')
ACTIVITY_TOP = $(word 1,$(ACTIVITY_DESIGN))
ACTIVITY_CASES = $(word 2,$(ACTIVITY_DESIGN))
ACTIVITY_BENCH_FILES = $(wordlist 3,$(words $(ACTIVITY_DESIGN)),$(ACTIVITY_DESIGN))
ACTIVITY_MACROS = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["macros"]))')
ACTIVITY_SRAM_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
ACTIVITY_CELL_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
ACTIVITY_MODELS = $(foreach macro,$(ACTIVITY_MACROS),$(ACTIVITY_SRAM_MODELS)/$(macro).v) \
                  $(ACTIVITY_SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                  $(ACTIVITY_SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
                  $(ACTIVITY_CELL_MODELS)/sg13g2_udp.v $(ACTIVITY_CELL_MODELS)/sg13g2_stdcell.v

# Simulator command
# The monitor reads each bank's width from the RTL, which poppy accepts with a warning on every such query.
ACTIVITY_SIM = poppy sim -nospecify --timescale 1ns/1ps --threads $(ACTIVITY_THREADS) \
               --build-threads $(ACTIVITY_THREADS) --top $(ACTIVITY_TOP) --seed $(ACTIVITY_SEED)

.PHONY: bank-activity

# Share of core clocks in which each large register bank changes, on the workload run of the testbench
bank-activity:
	@mkdir -p $(ACTIVITY)
	@rm -f $(ACTIVITY_LOG) $(ACTIVITY_REPORT)

	@# Take the RTL from the working tree or from the commit
	@if [ -n "$(ACTIVITY_REVISION)" ]; then \
	  commit=$$(git rev-parse --short $(ACTIVITY_REVISION)) || { echo "bank-activity: no commit $(ACTIVITY_REVISION)"; exit 1; }; \
	  echo "bank-activity: RTL of commit $$commit, copied into $(ACTIVITY)/rtl"; \
	  rm -rf $(ACTIVITY)/rtl; \
	  for file in $(RTL_FILES); do \
	    mkdir -p $(ACTIVITY)/$$(dirname $$file); \
	    git show $(ACTIVITY_REVISION):$$file > $(ACTIVITY)/$$file || { echo "bank-activity: $$file is not in $$commit"; exit 1; }; \
	  done; \
	  for file in $(RTL_FILES); do echo "$(ACTIVITY)/$$file"; done > $(ACTIVITY_LIST); \
	else \
	  echo "bank-activity: RTL of the working tree"; \
	  for file in $(RTL_FILES); do echo "$$file"; done > $(ACTIVITY_LIST); \
	fi

	@# List the kit's models, the testbench and the monitor
	@{ for file in $(ACTIVITY_MODELS); do echo "-v $$file"; done; \
	   for file in $(ACTIVITY_BENCH_FILES) $(ACTIVITY_BIND); do echo "$$file"; done; } >> $(ACTIVITY_LIST)
	@for file in $$(sed 's/^-v //' $(ACTIVITY_LIST)); do \
	   test -f "$$file" || { echo "bank-activity: $$file is missing"; exit 1; }; \
	 done
	@echo "bank-activity: $$(wc -l < $(ACTIVITY_LIST)) files in $(ACTIVITY_LIST)"

	@# Run the workload alone and keep the table
	@echo "bank-activity: workload run, up to $(ACTIVITY_TIMEOUT) s, log in $(ACTIVITY_LOG)"
	@start=$$(date +%s); status=0; \
	timeout $(ACTIVITY_TIMEOUT) $(ACTIVITY_SIM) -f $(ACTIVITY_LIST) +test=workload +cases=$(ACTIVITY_CASES)/ 2>&1 \
	  | tee $(ACTIVITY_LOG) | grep -v '^bank_activity: [^#]' || status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	echo "bank-activity: run ended after $$seconds s with exit $$status"; \
	if [ $$status -eq 124 ]; then echo "bank-activity: the run timed out after $(ACTIVITY_TIMEOUT) s"; exit 1; fi; \
	test $$status -eq 0 || { echo "bank-activity: the run failed (exit $$status)"; exit 1; }; \
	grep -q '^FIGURE pixels_per_clock ' $(ACTIVITY_LOG) || { echo "bank-activity: the workload never finished"; exit 1; }; \
	grep -q '^BENCH PASS$$' $(ACTIVITY_LOG) || { echo "bank-activity: no BENCH PASS verdict in $(ACTIVITY_LOG)"; exit 1; }; \
	{ sed -n 's/^bank_activity: //p' $(ACTIVITY_LOG); \
	  echo "# run time $$seconds s, $(ACTIVITY_THREADS) threads, seed $(ACTIVITY_SEED)"; } > $(ACTIVITY_REPORT)

	@# Check the rows of the table
	@rows=$$(grep -cv '^#' $(ACTIVITY_REPORT) || true); \
	test $$rows -ge $(ACTIVITY_ROWS) || { echo "bank-activity: $$rows rows in $(ACTIVITY_REPORT), $(ACTIVITY_ROWS) expected"; exit 1; }; \
	echo "bank-activity: $$rows rows in $(ACTIVITY_REPORT)"; \
	sed -n 's/^# \([0-9]* core clocks counted\).*/bank-activity: \1/p' $(ACTIVITY_REPORT)
