export PLATFORM        = asap7
export DESIGN_NAME     = nebo_mlse
export DESIGN_NICKNAME = nebo_mlse

FLOW_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
ROOT_DIR := $(abspath $(FLOW_DIR)/../..)
TILE_VIEWS := $(ROOT_DIR)/build/mlse_tile/views

# SOURCES
export VERILOG_FILES   = $(ROOT_DIR)/build/nebo_mlse/synth/nebo_mlse.v
export SDC_FILE        = $(ROOT_DIR)/constraints/nebo_mlse.sdc
export PROJECT_SDC     = $(SDC_FILE)

# LIBRARIES
# The tiles come in as their abstract and one timing view a corner.
export CORNER          = WC
export CORNERS         = slow fast
export ASAP7_USE_VT    = LVT
export ADDITIONAL_LEFS = $(TILE_VIEWS)/mlse_tile.lef
export ADDITIONAL_LIBS = $(TILE_VIEWS)/mlse_tile_slow.lib
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(TILE_VIEWS)/mlse_tile_slow.lib
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(TILE_VIEWS)/mlse_tile_fast.lib
export GDS_ALLOW_EMPTY = fakeregfile.*

# FLOORPLAN
-include $(ROOT_DIR)/build/nebo_mlse/floorplan/size.mk
export FOOTPRINT_TCL       = $(FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL  = $(ROOT_DIR)/flow/common/scan_swap.tcl
export MACRO_ROWS_HALO_X   = 0.864
export MACRO_ROWS_HALO_Y   = 0.54
export PDN_TCL             = $(FLOW_DIR)/pdn.tcl

# LAYERS
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7
export FASTROUTE_TCL         = $(ROOT_DIR)/flow/common/fastroute.tcl

# PLACEMENT
export PLACE_DENSITY          = 0.70
export POST_GLOBAL_PLACE_TCL  = $(FLOW_DIR)/scan_stitch.tcl
export PORT_BUFFERS_TCL      = $(ROOT_DIR)/flow/common/port_buffers.tcl
export SCAN_CHAINS            = 17
export SCAN_SEPARATE_CLOCK    = reg_clk* 16

# SPARES
# Placed with the chains after global placement (doc/plan.rst, Spare cells).
export SPARES_TCL             = $(FLOW_DIR)/spares.tcl
export SPARE_CELLS_TCL        = $(ROOT_DIR)/flow/common/spare_cells.tcl
export SPARE_STRIP_GROUPS     = 11
export SPARE_PORT_GROUPS      = 2
# The hold margin covers the gaps between the repair's estimate, the routed
# extraction and sign-off (doc/plan.rst, Hold margin).
export HOLD_SLACK_MARGIN      = 6
export SETUP_SLACK_MARGIN     = 0
export SKIP_REPORT_METRICS    = 1

# TILE QUERY
export TILE_INSTANCE_REGEX = g_tile\[([0-9]+)\]\.u_tile

# LATER STAGES
include $(FLOW_DIR)/clock_tree.mk
include $(FLOW_DIR)/route.mk
