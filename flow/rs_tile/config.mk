FLOW_DIR := $(abspath $(dir $(DESIGN_CONFIG))/..)
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

# DESIGN
export DESIGN_NAME = rs_tile
export PLATFORM = asap7
export SDC_FILE = $(PROJECT_DIR)/constraints/rs_tile.func.sdc
export SCAN_ENABLE_FREE = 1

# LIBRARIES AND CORNERS
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# FLOORPLAN
export TILE_UTILIZATION = 52
export TILE_ASPECT = 2.2
export TILE_MARGIN = 1.08
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/rs_tile/outline.tcl
export FOOTPRINT_TCL = $(FLOW_DIR)/rs_tile/pins.tcl
# The pins are placed with the floorplan. Later stages must still see
# FOOTPRINT_TCL, or the flow places them again with its own settings.
export KEEP_VARS = 1
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export PDN_TCL = $(FLOW_DIR)/rs_tile/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5

# PLACEMENT
export PLACE_DENSITY = 0.62
export SCAN_CHAINS = core_clk scan_in[0] scan_out[0] core_clk scan_in[1] scan_out[1]
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl

# CLOCK TREE
export PRE_CTS_TCL = $(FLOW_DIR)/rs_tile/pre_cts.tcl
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 20 -max_slew 60 \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/rs_tile/post_cts.tcl
export TREE_REPAIR_TCL = $(FLOW_DIR)/tree_repair.tcl
export TREE_SDC_FILE = $(SDC_FILE)
export SETUP_SLACK_MARGIN = 5
export HOLD_SLACK_MARGIN = 5
