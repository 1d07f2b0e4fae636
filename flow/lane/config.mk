# Lane partition, desp_lane

export DESIGN_NAME = desp_lane
export PLATFORM = sky130hd
export SDC_FILE = $(FLOW_REPO)/constraints/desp_lane.sdc

# Corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(FLOW_SLOW_LIB)
export FAST_LIB_FILES = $(FLOW_FAST_LIB)
export LIB_FILES = $(SLOW_LIB_FILES)

# Floorplan
include $(FLOW_LEVEL_BUILD)/floorplan/floorplan.mk
export IO_CONSTRAINTS = $(FLOW_REPO)/flow/pins_lane.tcl
export TAPCELL_TCL = $(FLOW_REPO)/flow/tapcell.tcl
export MACRO_HALO = 10
export PDN_TCL = $(FLOW_REPO)/flow/pdn_lane.tcl
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4

# Scan
export POST_FLOORPLAN_TCL = $(FLOW_REPO)/flow/hooks/scan_swap.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_REPO)/flow/hooks/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_REPO)/flow/hooks/detail_place_setup.tcl
export SCAN_CHAINS = 5
export SCAN_CLOCKS = core_clk
export SCAN_REPORT = $(FLOW_LEVEL_BUILD)/scan/chains.json
export SCAN_SYNC_FIRST_STAGE = *stage1*

# Placement
export PLACE_DENSITY = 0.65
export HOLD_SLACK_MARGIN = 0.15
export SETUP_SLACK_MARGIN = 0.0

# Clock tree
# The tree builder spends skew on timing unless it is bounded. Repair waits
# for the post-tree hook, which first reads the constraints again.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 0.15
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_REPO)/flow/hooks/post_cts.tcl
export FLOW_REPAIR_SDC = $(SDC_FILE)

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_REPO)/flow/hooks/global_route_setup.tcl
export SKIP_ANTENNA_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(FLOW_REPO)/flow/hooks/antenna_repair.tcl
export POST_FILLCELL_TCL = $(FLOW_REPO)/flow/hooks/fill_connect.tcl
