# Tool binding

# Place and route
# The flow scripts run unchanged on laypnr, which reads OpenROAD's commands and variables.
export OPENROAD_EXE := $(shell command -v laypnr)
PNR_RUN = $(OPENROAD_EXE) -exit -no_init -no_splash -threads $(NUM_CORES)

# Synthesis
# The script takes the stage's inputs from the environment; scan flops are barred, since the swap after the floorplan adds them.
SYNTH_SCRIPT_FILE = tools/synth.tcl
SYNTH_RUN = DESIGN_NAME=$(DESIGN_NAME) SYNTH_RESULTS=$(dir $(NETLIST)) SYNTH_THREADS=$(NUM_CORES) \
  SYNTH_DONT_USE="$(DONT_USE_CELLS) sg13g2_sdf*" \
  SYNTH_STDCELL_LIB="$(firstword $(SLOW_LIB_FILES))" SYNTH_MACRO_LIBS="$(ADDITIONAL_SLOW_LIBS)" \
  SYNTH_LEFS="$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)" SYNTH_PARAMETERS="" SYNTH_FILES="$(RTL_FILES)" \
  SYNTH_SDC=$(SDC_FILE) SYNTH_SDC_DIR=/opt/signoff SYNTH_EFFORT=medium \
  gatesyn $(SYNTH_SCRIPT_FILE)

# Versions, part of every stage's stamp
TOOL_VERSIONS := $(shell gatesyn --version 2>&1 | head -1) $(shell laypnr -version 2>&1 | head -1)

# Every tool that the flow binds must be on the machine
.PHONY: tools-check
tools-check:
	@for tool in gatesyn laypnr poppy eqcheck; do \
	  command -v $$tool >/dev/null || { echo "tools-check: $$tool is missing"; exit 1; }; \
	  echo "tools-check: $$tool found"; \
	done
