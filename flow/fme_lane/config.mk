LANE_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
FLOW_DIR := $(abspath $(LANE_DIR)..)

export DESIGN_NAME = fme_lane
export PLATFORM = asap7
export SDC_FILE = $(FLOW_DIR)/constraints/fme_lane_func.sdc

# LIBRARIES
# LVT for registers and most logic, SLVT where repair needs it. The RVT sequential
# library is read for the clock gate cell of fme_clock_gate alone.
export ASAP7_USE_VT = LVT SLVT
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) \
                        $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
                        $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                        $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) \
                        $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_RVT_FF_nldm_220123.lib \
                        $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                        $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib
# The typical set serves the block's typical timing view alone.
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) \
                           $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib \
                           $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                           $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_128x64.lef \
                         $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef
# The clock gates are RVT, so their layout and the RVT fillers beside them come too.
export ADDITIONAL_GDS = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds
export FILL_CELLS = $(foreach vt,L R,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt) \
                    $(foreach size,1 2 4 6 10,DECAPx$(size)_ASAP7_75t_$(vt)))

# FLOORPLAN
# The outline is sized from the netlist so that the finished lane, with scan flops and
# 15% for clock tree, repair and hold buffers, fills 53% of its core.
export PLANNED_UTILIZATION = 53
export PLANNED_GROWTH = 1.15
export PLANNED_ASPECT = 0.73
export PRE_FLOORPLAN_TCL = $(LANE_DIR)/outline.tcl
# Release 1.4 holds release 1.3's core, so that the top's outline, its pins and the chip's
# floorplan stay as they were; its netlist alone gives 159.732 x 116.640 um.
export HELD_CORE_SIZE = 159.948 116.910
export FOOTPRINT_TCL = $(LANE_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(LANE_DIR)/macros.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(LANE_DIR)/pdn.tcl

# SPARE CELLS
# Full groups of 32 spares on a grid of at most 42 um pitch, so that a group stands
# within 30 um of every row.
export POST_PDN_TCL = $(FLOW_DIR)/scripts/spare_cells.tcl
export SPARE_MIX = full
export SPARE_PITCH = 42
export SPARE_REACH = 30
export LAYER_PARASITICS_FILE = $(LANE_DIR)/layer_rc.tcl

# SCAN
export SCAN_CHAINS = core_clk:0-7
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scripts/scan_swap.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scripts/scan_stitch.tcl
export PRE_RESIZE_TCL = $(LANE_DIR)/pre_resize.tcl
export PORT_BUFFER_SKIP = scan_in*
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(FLOW_DIR)/scripts/dont_use.tcl
export FME_SCAN_EN_FREE = 1

# CLOCK TREE
# The skew bound keeps the tree from spending skew on setup, which the scan shift paths
# would pay back in hold buffers. SLVT buffers bring the insertion delay from about 320
# to 260 ps at the slow corner. The lane's clock nets get no double-width rule. The
# detailed router wrote the rule's M4 and M5 wires at minimum width without its spacing
# (DRT-9973), so the rule only took global-route tracks from the crowded M4.
export CTS_ARGS = -max_skew 25 -apply_ndr none \
                  -buf_list "BUFx4f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL"
export PRE_CTS_TCL = $(FLOW_DIR)/scripts/pre_cts.tcl
export CLOCK_NDR_LAYERS =
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/scripts/post_cts.tcl
export FLOW_SDC = $(SDC_FILE)

# PLACEMENT AND ROUTING
# Global placement swells cells until the routes it foresees use 85% of the adjusted
# capacity, not 100%, leaving room for the tree and the repairs at global route. On the
# release 1.2 floorplan 90% left single M2 edges a track over, spread over the read
# region's logic, and 85% cleared them on all three seeds.
export PLACE_DENSITY = 0.62
export GLOBAL_PLACEMENT_ARGS = -routability_target_rc_metric 0.85
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M5
export HOLD_SLACK_MARGIN = 10
