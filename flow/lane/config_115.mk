# Lane partition of the 115 MHz grade, on the updated kit
include $(FLOW_REPO)/flow/lane/config.mk

export SDC_FILE = $(FLOW_REPO)/constraints/desp_lane_115.sdc

# Floorplan
# Every signal pin stands where the 105 MHz lane has it, so that the top's
# floorplan and the chip's wiring hold.
export IO_CONSTRAINTS = $(FLOW_REPO)/flow/pins_frozen.tcl
export FLOW_PIN_PLACES = $(FLOW_LEVEL_BUILD)/floorplan/pins.txt
