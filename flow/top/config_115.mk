# Top level of the 115 MHz grade, on the updated kit
include $(FLOW_REPO)/flow/top/config.mk

export SDC_FILE = $(FLOW_REPO)/constraints/markab_desp_115.sdc
