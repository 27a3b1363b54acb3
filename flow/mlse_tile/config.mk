export PLATFORM        = asap7
export DESIGN_NAME     = mlse_tile
export DESIGN_NICKNAME = mlse_tile

FLOW_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
ROOT_DIR := $(abspath $(FLOW_DIR)/../..)

# SOURCES
# The synthesized netlist is put in place as 1_2_yosys.v before the flow starts.
export VERILOG_FILES   = $(ROOT_DIR)/build/mlse_tile/synth/mlse_tile.v
export SDC_FILE        = $(ROOT_DIR)/constraints/mlse_tile.sdc
export PROJECT_SDC     = $(SDC_FILE)

# LIBRARIES
export CORNER          = WC
export CORNERS         = slow fast
export ASAP7_USE_VT    = LVT
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export GDS_ALLOW_EMPTY = fakeregfile.*

# FLOORPLAN
-include $(ROOT_DIR)/build/mlse_tile/floorplan/size.mk
export FOOTPRINT_TCL       = $(FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL  = $(ROOT_DIR)/flow/common/scan_swap.tcl
export MACRO_ROWS_HALO_X   = 0.864
export MACRO_ROWS_HALO_Y   = 0.54

export PDN_TCL             = $(FLOW_DIR)/pdn.tcl

# LAYERS
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M3
export MAX_ROUTING_LAYER     = M5
export FASTROUTE_TCL         = $(ROOT_DIR)/flow/common/fastroute.tcl

# PLACEMENT
export PLACE_DENSITY          = 0.68
export DONT_BUFFER_PORTS      = 0
export POST_GLOBAL_PLACE_TCL  = $(ROOT_DIR)/flow/common/scan_stitch.tcl
export PORT_BUFFERS_TCL      = $(ROOT_DIR)/flow/common/port_buffers.tcl
export SCAN_CHAINS            = 16

# SPARES
# Placed with the chains after global placement (doc/plan.rst, Spare cells).
export SPARES_TCL             = $(FLOW_DIR)/spares.tcl
export SPARE_CELLS_TCL        = $(ROOT_DIR)/flow/common/spare_cells.tcl
export SPARE_BANDS            = 4
export SPARE_COLUMNS          = 3
# The hold margin covers the gaps between the repair's estimate, the routed
# extraction and sign-off (doc/plan.rst, Hold margin).
export HOLD_SLACK_MARGIN      = 6
export SETUP_SLACK_MARGIN     = 0
export SKIP_REPORT_METRICS    = 1

# MACRO QUERY
export MACRO_ENGINE_REGEX = g_engine\[([0-9]+)\]
export MACRO_SLOTS        = A0 *u_bank0_low* B0 *u_bank1_low* A1 *u_bank0_high* B1 *u_bank1_high*

# LATER STAGES
include $(FLOW_DIR)/clock_tree.mk
include $(FLOW_DIR)/route.mk
