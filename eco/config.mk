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

# Repair margins
# The round extracts its wires with nominal capacitance, as the flow does, while sign-off extracts each corner
# on its own. On the routed base of release 1.1 the flow's extraction read the worst register path 0.344 ns
# better than sign-off's at the slow corner, and the worst hold end up to 0.025 ns better at the fast corner
# (run record runs/w2_release_1_1.rst). Each margin adds that offset to what sign-off must keep: 0 for setup,
# the flow's 0.1 ns for hold.
ECO_SETUP_MARGIN = 0.35
ECO_HOLD_MARGIN = 0.13
ECO_ROUTE_ARGS = -droute_end_iter 64 -verbose 1

# Touched instances
# Added, removed, resized and moved instances count against the base's, fill aside. The macros are frozen.
ECO_TOUCHED_LIMIT = 4
ECO_FILL_PATTERNS = sg13g2_fill_* sg13g2_decap_*
ECO_FROZEN_PATTERNS = $(SRAM_MASTERS)

# 135 MHz speed grade
# A third revision: the same round on the same routed base, under the constraints at 7.407 ns. It keeps the 127.5
# MHz margins, which the extraction offsets of the base set (ECO document, "135 MHz grade").
ECO_135_BUILD := build/eco_135
ECO_135_RESULTS := $(ECO_135_BUILD)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/eco_135
ECO_135_REPORTS := $(ECO_135_BUILD)/reports/$(PLATFORM)/$(DESIGN_NICKNAME)/eco_135
ECO_135_LOGS := $(ECO_135_BUILD)/logs/$(PLATFORM)/$(DESIGN_NICKNAME)/eco_135
ECO_135_ROUND := eco/round_1.tcl
ECO_135_ROUTE_DB := $(ECO_135_RESULTS)/5_route.odb
ECO_135_GDS := $(ECO_135_RESULTS)/6_final.gds
ECO_135_DEF := $(ECO_135_RESULTS)/6_final.def
ECO_135_NETLIST := $(ECO_135_RESULTS)/6_final.v
ECO_135_SPEF := $(ECO_135_RESULTS)/6_final.spef
ECO_135_SDC := $(ECO_135_RESULTS)/6_final.sdc
ECO_135_FUNC_SDC_FILE := constraints/func_135.sdc
ECO_135_SETUP_MARGIN = $(ECO_SETUP_MARGIN)
ECO_135_HOLD_MARGIN = $(ECO_HOLD_MARGIN)
