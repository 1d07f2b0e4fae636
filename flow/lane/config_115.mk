# Lane partition of the 115 MHz grade, on the updated kit
include $(FLOW_REPO)/flow/lane/config.mk

export SDC_FILE = $(FLOW_REPO)/constraints/desp_lane_115.sdc
