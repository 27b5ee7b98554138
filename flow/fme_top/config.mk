TOP_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
FLOW_DIR := $(abspath $(TOP_DIR)..)
LANE_VIEWS ?= $(abspath $(FLOW_DIR)/../build/flow/lane/views)
LANE_RESULTS ?= $(abspath $(FLOW_DIR)/../build/flow/lane/results/asap7/fme_lane/base)

export DESIGN_NAME = fme_top
export PLATFORM = asap7
export SDC_FILE = $(FLOW_DIR)/constraints/fme_top_func.sdc

# LIBRARIES
# The lanes are hardened blocks, read as their routed abstract and one timing view a
# corner.
export ASAP7_USE_VT = LVT SLVT
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) \
                        $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
                        $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                        $(LANE_VIEWS)/fme_lane_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) \
                        $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_RVT_FF_nldm_220123.lib \
                        $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                        $(LANE_VIEWS)/fme_lane_fast.lib
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(LANE_VIEWS)/fme_lane_slow.lib
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
                         $(LANE_VIEWS)/fme_lane.lef
export LAYER_PARASITICS_FILE = $(TOP_DIR)/layer_rc.tcl
# The lanes' routed layout is merged into the top's, with the RVT cells of the clock
# gates and the RVT fillers beside them.
export ADDITIONAL_GDS = $(LANE_RESULTS)/6_final.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds
export FILL_CELLS = $(foreach vt,L R,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt) \
                    $(foreach size,1 2 4 6 10,DECAPx$(size)_ASAP7_75t_$(vt)))

# FLOORPLAN
# Four lanes in a 2x2 array around a 70 um spine, with a 10 um plain channel between
# the rows.
export SPINE_WIDTH = 70
export CHANNEL_HEIGHT = 10
export FIFO_BAND = 16
export PRE_FLOORPLAN_TCL = $(TOP_DIR)/outline.tcl
export FOOTPRINT_TCL = $(TOP_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(TOP_DIR)/macros.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(TOP_DIR)/pdn.tcl

# SPARE CELLS
# The top's rows are narrow channels where the reach sets the count, so its groups
# hold half the lane's mix.
export POST_PDN_TCL = $(FLOW_DIR)/scripts/spare_cells.tcl
export SPARE_MIX = half
export SPARE_PITCH = 42
export SPARE_REACH = 30

# SCAN
export SCAN_CHAINS = core_clk:32-37 fabric_clk:38-39
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scripts/scan_swap.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scripts/scan_stitch.tcl
export PRE_RESIZE_TCL = $(FLOW_DIR)/scripts/port_buffers.tcl
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(TOP_DIR)/pre_repair.tcl
export FME_SCAN_EN_FREE = 1

# CLOCK TREE
# The lanes are sinks whose views carry their own insertion delay, so the tree reaches
# their pins early and balances the window macros and the top's flops to the lanes'
# flops. The window macros join the register tree after it is built, as in the lane.
export CTS_ARGS = -max_skew 25 -apply_ndr none \
                  -buf_list "BUFx4f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL"
export PRE_CTS_TCL = $(FLOW_DIR)/scripts/pre_cts.tcl
export CLOCK_NDR_LAYERS = M6:M7
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/scripts/post_cts.tcl
export FLOW_SDC = $(SDC_FILE)

# PLACEMENT AND ROUTING
export PLACE_DENSITY = 0.62
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M6
export MAX_ROUTING_LAYER = M7
export HOLD_SLACK_MARGIN = 10
# Hold is repaired once more on the routed and extracted top, with the port budgets
# taken from the routed tree.
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/../tools/post_route.tcl

# Release 1.3's metal-only change routes on these layers and their vias alone.
export METAL_BOTTOM_LAYER = M2
export METAL_TOP_LAYER = M4
