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
# The tiles are timed with their views written with derates, whose setup
# and hold checks hold the OCV of the tile's inner paths as flat timing does.
# Timed with the views without derates, which sign-off reads, layout H passed
# sign-off's setup by 4.1 ps and missed flat timing by 15.8 ps into the tiles.
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TILE_VIEWS)/ocv/rs_tile_ss.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TILE_VIEWS)/ocv/rs_tile_ff.lib

# FLOORPLAN
export TILE_CHANNEL = 11.664
export TOP_MARGIN_X = 5.184
export TOP_MARGIN_Y = 5.4
export SPINE_LOGIC_HEIGHT = 9.72
export SPINE_TRACK_USE = 0.55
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
export FASTROUTE_TCL = $(FLOW_DIR)/duckweed_rs/fastroute.tcl

# PLACEMENT
# Repair settings of the layout tool, kept with the tool's own files, are
# stored in the database before the first placement.
export PLACE_DENSITY = 0.55
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/tools/top_repair.tcl
export SCAN_CHAINS = core_clk scan_in[16] scan_out[16] core_clk scan_in[17] scan_out[17] core_clk scan_in[18] scan_out[18] fabric_clk scan_in[19] scan_out[19]
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl

# CLOCK TREE
# The tree is balanced against the clock latency in the tile's timing views.
# The skew bar is tight because the grant broadcasts run from every tile's
# register to every other tile's in one cycle, and each tile's clock pin
# ends that path on one side or the other.
export PRE_CTS_TCL = $(FLOW_DIR)/duckweed_rs/pre_cts.tcl
export CTS_ARGS = -repair_clock_nets -max_skew 10 -max_slew 60 \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/duckweed_rs/post_cts.tcl
export TREE_REPAIR_TCL = $(FLOW_DIR)/tree_repair.tcl
export GRANT_TREE_TCL = $(FLOW_DIR)/duckweed_rs/grant_tree.tcl
export ISSUE_DRIVER_TCL = $(FLOW_DIR)/duckweed_rs/issue_drivers.tcl
export ISSUE_DRIVER_CELL = BUFx4_ASAP7_75t_R
export TREE_SDC_FILE = $(SDC_FILE)
export SETUP_SLACK_MARGIN = 5
export HOLD_SLACK_MARGIN = 5

# ROUTING
# The global route leaves about a hundred gcell edges over their adjusted
# capacity, all of them with free tracks, most at the tiles' pin edges where
# each pin has its own track from the spine. The detailed router takes them.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 50 -congestion_report_iter_step 10 -allow_congestion -verbose

# FINISH
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/duckweed_rs/final_report.tcl
export ADDITIONAL_GDS = $(TILE_GDS)
