# Top level of the 115 MHz grade, on the updated kit
include $(FLOW_REPO)/flow/top/config.mk

export SDC_FILE = $(FLOW_REPO)/constraints/markab_desp_115.sdc

# Floorplan
# Every signal pin stands where the 105 MHz top has it, so that the grade
# drops into the chip's wiring.
export IO_CONSTRAINTS = $(FLOW_REPO)/flow/pins_frozen.tcl
export FLOW_PIN_PLACES = $(FLOW_LEVEL_BUILD)/floorplan/pins.txt

# Routing
# Clock trunks are routed first in detailed routing.
export PRE_DETAIL_ROUTE_TCL = $(FLOW_REPO)/tools/detail_route_trunks.tcl
