# Flow settings for mtb

FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_DIR := $(patsubst %/,%,$(dir $(FLOW_DIR)))

# Design
export PLATFORM = ihp-sg13g2
export DESIGN_NAME = mtb
export DESIGN_NICKNAME = mtb
export SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc
export SYNTH_NETLIST_FILES = $(PROJECT_DIR)/build/flow/synth/mtb.v
export NUM_CORES = 8

# SRAM views, the flow platform's copy first where it has one
SRAM_MASTERS = RM_IHPSG13_2P_512x16_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist \
               RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist
SRAM_DIRS = $(FLOW_HOME)/platforms/ihp-sg13g2 $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
sram_view = $(foreach master,$(SRAM_MASTERS),$(firstword $(wildcard $(foreach dir,$(SRAM_DIRS),$(dir)/$(1)/$(master)$(2)))))
export ADDITIONAL_LEFS = $(call sram_view,lef,.lef)
export ADDITIONAL_GDS = $(call sram_view,gds,.gds)

# SRAM timing views, the kit's first
# The platform's copy of the node table's view gives the read bus's max_capacitance in farads in a library
# of picofarads (6.4e-14 for 0.064), a limit that no load meets. The kit's views are otherwise the same.
SRAM_LIB_DIRS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram $(FLOW_HOME)/platforms/ihp-sg13g2
sram_lib = $(foreach master,$(SRAM_MASTERS),$(firstword $(wildcard $(foreach dir,$(SRAM_LIB_DIRS),$(dir)/lib/$(master)$(1)))))
export ADDITIONAL_SLOW_LIBS = $(call sram_lib,_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(call sram_lib,_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(call sram_lib,_typ_1p20V_25C.lib)

# Corners
# Setup is closed at the slow corner; the fast corner is loaded for the later hold repair.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
export FAST_LIB_FILES = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(ADDITIONAL_FAST_LIBS)

# Outline
# The core was sized from the synthesized area at the target utilization, under the outline limit in um2, and the
# die is held at that size since the RTL freeze (run P8, 62% routed utilization).
# The placed design may stray from the target by the tolerance in points, which covers port buffers and repair.
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/outline.tcl
export FLOORPLAN_UTILIZATION = 62
# From the scan netlist to the routed layout, run P3 grew the cell area by 6.47% (2,364,688 to 2,517,645 um2).
export FLOORPLAN_GROWTH_PERCENT = 6.47
export FLOORPLAN_UTILIZATION_TOLERANCE = 3
export FLOORPLAN_ASPECT_RATIO = 3.5
export FLOORPLAN_MAX_DIE_AREA = 6810000
export FLOORPLAN_DIE_SIZE = 4882.08 1394.82

# Floorplan
export MAKE_TRACKS = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/layers.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/pins.tcl
export PIN_ORDER_FILE = $(FLOW_DIR)/pin_order.csv
export TAPCELL_TCL = $(FLOW_DIR)/rows.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# Macro keep-out
# One row around every macro, for the flow's macro step and the project's scripts alike.
export MACRO_KEEP_OUT = 3.78
export MACRO_PLACE_HALO = $(MACRO_KEEP_OUT) $(MACRO_KEEP_OUT)


# Scan flop swap, after the floorplan and ahead of the grid
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export SCAN_FLOP_PAIRS = sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2 \
                         sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2
export SCAN_CHAINS = 10

# Placement
# The target density sits a twentieth above the even spread, whatever the outline leaves, so cells stay spread for the ECO.
export PLACE_DENSITY_LB_ADDON = 0.05
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export FLOW_DIR
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/global_place_post.tcl

# Spare cells
# Each cluster holds this mix, every input tied low; the lattice and the reach are derived in the
# specification, section "Spare cells".
export SPARE_CELLS = sg13g2_inv_1:2 sg13g2_buf_2:1 sg13g2_nand2_1:2 sg13g2_nor2_1:2 sg13g2_and2_1:1 sg13g2_or2_1:1 \
                     sg13g2_a21oi_1:1 sg13g2_o21ai_1:1 sg13g2_mux2_1:1 sg13g2_xor2_1:1 sg13g2_xnor2_1:1 \
                     sg13g2_sdfrbpq_1:2
export SPARE_TIE_CELL = sg13g2_tielo
export SPARE_TIE_FANOUT = 8
export SPARE_PITCH = 200
export SPARE_CLEARANCE = 10
export SPARE_REACH = 250
export POST_RESIZE_TCL = $(FLOW_DIR)/place_repair.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_report.tcl

# Repair after the tree
# Hold into the SRAMs needs a margin at the slow corner.
export HOLD_SLACK_MARGIN = 0.1
export TNS_END_PERCENT = 100

# Clock tree
# Liberty's fanout limit of 8 binds the tree's leaves too. A bound on skew keeps the builder from spending skew on timing.
# The tree is built of buffers alone: the SRAM branches hang on buffer outputs, and an inverting root left them no point.
export CTS_ARGS = -sink_clustering_size 8 -max_skew 0.15 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
export PRE_CTS_TCL = $(FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_post.tcl
export PROJECT_DIR

# SRAM clock branches
# Each SRAM's clock leads the registers around it, which gives its read path the time and its inputs the hold.
export SRAM_CLOCK_OFFSET = 0.8
export SRAM_CLOCK_BUFFER = sg13g2_buf_8
export SRAM_CLOCK_TOLERANCE = 0.1
export SRAM_CLOCK_DELAY_BUFFER = sg13g2_buf_1
export CLOCK_MAX_FANOUT = 8
export SRAM_CLOCK_GATE = sg13g2_slgcp_1

# Port buffers that the stitched scan inputs lack
export PORT_BUFFER = sg13g2_buf_2

# Constraints after the tree
# The flow's own repair is skipped, since the port budgets must first follow the built tree. The flow drops SDC_FILE
# by then, so the hooks read each mode's constraints under names of their own.
export SKIP_CTS_REPAIR_TIMING = 1
export FUNC_SDC_FILE = $(SDC_FILE)
export SHIFT_SDC_FILE = $(PROJECT_DIR)/constraints/shift.sdc

# Setup margin after the tree
# Sign-off extracts the slow corner with maximum RC, about 11% over the flow's estimates, which cost a 3 mm reset path
# 0.3 ns. The repairs after the tree keep that much in hand; the stages before it keep the flow's own margin.
export TREE_SETUP_MARGIN = 0.3

# Global route
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt_post.tcl

# Detailed route, antennas and fill
# Decap cells break Metal1 spacing here, so the rows are filled with plain fill cells only.
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
export POST_FILLCELL_TCL = $(FLOW_DIR)/route_post.tcl
