# Timing ECO settings of mtb

# Base and ECO layouts
# The ECO starts from the routed base of the flow and finishes in a build folder of its own, as the flow's
# variant eco, so that its results carry the same names as the base's.
ECO_BUILD := build/eco
ECO_RESULTS := $(ECO_BUILD)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/eco
ECO_REPORTS := $(ECO_BUILD)/reports/$(PLATFORM)/$(DESIGN_NICKNAME)/eco
ECO_LOGS := $(ECO_BUILD)/logs/$(PLATFORM)/$(DESIGN_NICKNAME)/eco
ECO_BASE_DB := $(RESULTS)/6_final.odb
ECO_BASE_DEF := $(RESULTS)/6_final.def
ECO_ROUTE_DB := $(ECO_RESULTS)/5_route.odb
ECO_GDS := $(ECO_RESULTS)/6_final.gds
ECO_DEF := $(ECO_RESULTS)/6_final.def
ECO_NETLIST := $(ECO_RESULTS)/6_final.v
ECO_SPEF := $(ECO_RESULTS)/6_final.spef
ECO_SDC := $(ECO_RESULTS)/6_final.sdc

# Constraints at 127.5 MHz
ECO_FUNC_SDC_FILE := constraints/func_eco.sdc

# Repair
# The round extracts its wires with nominal capacitance, as the flow does, so it keeps the setup margin of the
# flow's repairs after the tree. Hold keeps the flow's margin, which the SRAM inputs need at the slow corner.
ECO_SETUP_MARGIN = $(TREE_SETUP_MARGIN)
ECO_ROUTE_ARGS = -droute_end_iter 64 -verbose 1

# Touched instances
# Added, removed, resized and moved instances count against the base's, fill aside. The macros are frozen.
ECO_TOUCHED_LIMIT = 4
ECO_FILL_PATTERNS = sg13g2_fill_* sg13g2_decap_*
ECO_FROZEN_PATTERNS = $(SRAM_MASTERS)
