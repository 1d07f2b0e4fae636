# Top level, markab_desp, with the lanes as hardened blocks

export DESIGN_NAME = markab_desp
export PLATFORM = sky130hd
export SDC_FILE = $(FLOW_REPO)/constraints/markab_desp.sdc

# Macros
# The SRAMs have a typical view only, which serves both corners.
export ADDITIONAL_LEFS = $(FLOW_SRAM_LEFS) $(FLOW_LANE_LEF)
export ADDITIONAL_GDS = $(FLOW_SRAM_GDS) $(FLOW_LANE_GDS)

# Corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(FLOW_SLOW_LIB) $(FLOW_SRAM_SLOW_LIBS) $(FLOW_LANE_SLOW_LIB)
export FAST_LIB_FILES = $(FLOW_FAST_LIB) $(FLOW_SRAM_FAST_LIBS) $(FLOW_LANE_FAST_LIB)
export LIB_FILES = $(SLOW_LIB_FILES)

# Floorplan
include $(FLOW_LEVEL_BUILD)/floorplan/floorplan.mk
export MACRO_PLACEMENT_TCL = $(FLOW_REPO)/flow/macro_place.tcl
export MACRO_SLOTS_TCL = $(FLOW_LEVEL_BUILD)/floorplan/macro_slots.tcl
export MACRO_ROLES = \
  frame:sky130_sram_2kbyte*:*u_frame* \
  fft_work:sky130_sram_2kbyte*:*u_fft*work* \
  fft_code:sky130_sram_2kbyte*:*u_fft*spec* \
  fft_acc:sky130_sram_2kbyte*:*u_fft*acc* \
  users:sky130_sram_1kbyte*:*u_users* \
  lane:desp_lane:*
export UNIT_REGIONS = \
  ingest_strip:u_ingest/* \
  user_table:u_users/* \
  fabric:u_regs/*,u_cdc/*
export MACRO_HALO = 10
export MACRO_PLACE_HALO = 10 10
export IO_CONSTRAINTS = $(FLOW_REPO)/flow/pins_top.tcl
export TAPCELL_TCL = $(FLOW_REPO)/flow/tapcell.tcl
export PDN_TCL = $(FLOW_REPO)/flow/pdn_top.tcl
export POST_PDN_TCL = $(FLOW_REPO)/flow/hooks/supply_pins.tcl
export SUPPLY_PIN_LAYER = met5
export SUPPLY_PIN_LENGTH = 3.2
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4

# Scan
# Chain 15 is the hclk domain. Each of the 15 core chains carries one of the
# lanes' chains, five to a lane, and begins and ends beside its scan pins.
export POST_FLOORPLAN_TCL = $(FLOW_REPO)/flow/hooks/scan_swap.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_REPO)/flow/hooks/scan_stitch_top.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_REPO)/flow/hooks/detail_place_setup.tcl
export SCAN_CHAINS = 16
export SCAN_CLOCKS = core_clk:15 hclk:1
export SCAN_BLOCK_CHAINS = $(FLOW_LANE_SCAN_CHAINS)
export SCAN_REPORT = $(FLOW_LEVEL_BUILD)/scan/chains.json
export SCAN_SYNC_FIRST_STAGE = *stage1*

# Placement
export PLACE_DENSITY = 0.60
export HOLD_SLACK_MARGIN = 0.15
# Routed wires load the SRAMs' read-data pins by a fifth more than the
# placement estimate, so repair keeps that much of their capacitance limit free.
export CAP_MARGIN = 20
# Repair trees that span the die came out of routing with 1.9 ns of slew
# against the SDC's 1.5 ns, read by sign-off's extraction, while the router's
# repair read them within it.
export SLEW_MARGIN = 50
# Nets that the router's repair held to 1.2 ns still read up to 1.52 ns at
# sign-off, so from the tree on the flow repairs to 1.0 ns of slew.
export FLOW_MAX_TRANSITION = 1.0

# The scan enable tree is repaired for slew after the tree is built with
# these ports' constants lifted, since sign-off judged one of its pins 6 ps
# over the 1.5 ns limit while the flow never saw it
export FLOW_FREE_CONSTANTS = scan_en test_mode
# Routed clock wires in the FFT's gated branch came out up to 0.7 ns later
# than their estimate after the tree, so repair before routing aims higher.
export SETUP_SLACK_MARGIN = 0.3

# Clock tree
# The tree builder spends skew on timing unless it is bounded. The lanes'
# views carry their own insertion delay, which the tree allows for. Repair
# waits for the post-tree hook, which first reads the constraints again.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 0.2
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_REPO)/flow/hooks/post_cts.tcl
export FLOW_REPAIR_SDC = $(SDC_FILE)

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_REPO)/flow/hooks/global_route_setup.tcl
export SKIP_ANTENNA_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(FLOW_REPO)/flow/hooks/antenna_repair.tcl
export POST_FILLCELL_TCL = $(FLOW_REPO)/flow/hooks/fill_connect.tcl
