# Top level of the 115 MHz grade, on the updated kit
include $(FLOW_REPO)/flow/top/config.mk

export SDC_FILE = $(FLOW_REPO)/constraints/markab_desp_115.sdc

# Floorplan
# Every signal pin stands where the 105 MHz top has it, so that the grade
# drops into the chip's wiring.
export IO_CONSTRAINTS = $(FLOW_REPO)/flow/pins_frozen.tcl
export FLOW_PIN_PLACES = $(FLOW_LEVEL_BUILD)/floorplan/pins.txt

# The output unit stays in the strip east of the lanes. At 8.70 ns the
# report FIFO's output registers, left west of the lane column, missed the
# east port budget by up to 2.3 ns over a 1 mm detour through its channels.
export UNIT_REGIONS += output_strip:u_out/*

# Routing
# Clock trunks get a wide rule before global routing and are routed first.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_REPO)/flow/hooks/global_route_trunks.tcl
export PRE_DETAIL_ROUTE_TCL = $(FLOW_REPO)/flow/hooks/detail_route_trunks.tcl
