FLOW_DIR := $(abspath $(dir $(DESIGN_CONFIG))/..)
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

# DESIGN
export DESIGN_NAME = duckweed_rs
export PLATFORM = asap7
export SDC_FILE = $(PROJECT_DIR)/constraints/duckweed_rs.func.sdc
export SCAN_ENABLE_FREE = 1

# LIBRARIES, CORNERS AND TILE VIEWS
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(TILE_VIEWS)/rs_tile.lef
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TILE_VIEWS)/rs_tile_ss.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TILE_VIEWS)/rs_tile_ff.lib

# FLOORPLAN
export TILE_CHANNEL = 10.8
export TOP_MARGIN_X = 5.184
export TOP_MARGIN_Y = 5.4
export SPINE_LOGIC_HEIGHT = 9.72
export SPINE_TRACK_USE = 0.6
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/duckweed_rs/outline.tcl
export FOOTPRINT_TCL = $(FLOW_DIR)/duckweed_rs/floorplan.tcl
# The tiles and pins are placed with the floorplan. Later stages must still
# see FOOTPRINT_TCL, or the flow places the pins again with its own settings.
export KEEP_VARS = 1
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export PDN_TCL = $(FLOW_DIR)/duckweed_rs/pdn.tcl
export BUMP_PITCH = 50
export BUMP_PAD = 16
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# PLACEMENT
export PLACE_DENSITY = 0.55
export SCAN_CHAINS = core_clk scan_in[16] scan_out[16] core_clk scan_in[17] scan_out[17] core_clk scan_in[18] scan_out[18] fabric_clk scan_in[19] scan_out[19]
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
