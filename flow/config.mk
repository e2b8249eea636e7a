FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(FLOW_ROOT)/..)

# DESIGN
export DESIGN_NAME = woodrush_psd
export DESIGN_NICKNAME = woodrush_psd
export PLATFORM = asap7
export VERILOG_FILES = $(PROJECT_ROOT)/build/synth/woodrush_psd.v
export SDC_FILE ?= $(PROJECT_ROOT)/constraints/flow.sdc

# LIBRARIES AND CORNERS
# LVT comes first, so flops and the default cells are LVT. SLVT is left for
# the clock tree's buffer list and for repairs.
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast

MACRO_NAMES = fakeram_256x128 fakeram_256x64 fakeram7_256x32
export ADDITIONAL_LEFS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
# The constraints drive every input from an RVT buffer, so the RVT buffer
# library is read for timing alone. No RVT cell is placed.
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz

# FLOORPLAN
# The outline holds cells and macros at 54% on a core 1.3 times as tall as
# wide. scripts/outline.py derives it from the synthesized netlist: 19,014 um2
# of cells (scan flops counted as SDFHx1) and 8,076 um2 of macros.
export DIE_AREA = 0 0 200.772 259.74
export CORE_AREA = 2.16 2.16 198.612 257.58

export POST_FLOORPLAN_TCL = $(FLOW_ROOT)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_ROOT)/macro_place.tcl
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 1.08
export POST_TAPCELL_TCL = $(FLOW_ROOT)/clock_mux_place.tcl
export PDN_TCL = $(FLOW_ROOT)/pdn.tcl

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# PLACEMENT
export PLACE_DENSITY = 0.55
export POST_GLOBAL_PLACE_TCL = $(FLOW_ROOT)/global_place_done.tcl
export FLOW_DIR_HOOKS = $(FLOW_ROOT)

# SPARE CELLS
# Groups on an 8 x 10 grid over the core, less the points on macros
export SPARE_COLUMNS = 8
export SPARE_ROWS = 10

# FINAL REPORT
export PRE_FINAL_REPORT_TCL = $(FLOW_ROOT)/layer_rc.tcl

# CLOCK TREE
# The tree is built of SLVT buffers, which keeps its insertion delay short
# while the registers stay LVT. CTS_TOOL_ARGS holds the options that only the
# team's router knows (tools/).
export MIN_CLK_ROUTING_LAYER = M5
export CTS_BUF_LIST = BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
export CTS_ROOT_BUFFER = BUFx16f_ASAP7_75t_SL
export CTS_ARGS = -buf_list {$(CTS_BUF_LIST)} -root_buf $(CTS_ROOT_BUFFER) \
  -sink_clustering_enable -repair_clock_nets $(CTS_TOOL_ARGS)
export PRE_CTS_TCL = $(FLOW_ROOT)/cts_prepare.tcl

# Port delays follow the tree, so the constraints are read again once it is
# built, and setup and hold are repaired after that in the hook. The flow
# erases SDC_FILE before the hook runs, so the path goes under its own name.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_ROOT)/cts_repair.tcl
export LAYOUT_SDC_FILE = $(SDC_FILE)
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 10

# ROUTING
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_ROOT)/route_layers.tcl
