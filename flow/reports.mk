# Reports on routed databases: the top's crossbar hops. They read databases
# and views and build nothing, so a missing input fails.

REPORTS_THREADS ?= 4

.PHONY: crossbar-report

# Input build
# The databases and views are read from INPUT_BUILD, which is the build
# folder unless given, and the reports are written under the build folder.
INPUT_BUILD        ?= $(FLOW_BUILD)
INPUT_LANE_RESULTS  = $(abspath $(INPUT_BUILD))/flow_lane/results/sky130hd/desp_lane/base
INPUT_TOP_RESULTS   = $(abspath $(INPUT_BUILD))/flow_top/results/sky130hd/markab_desp/base
input_top_libs      = $(call corner_lib,$(1)) \
  $(foreach sram,$(FLOW_SRAMS),$(abspath $(INPUT_BUILD))/flow_top/views/$(sram)_$(1).lib) \
  $(abspath $(INPUT_BUILD))/flow_lane/views/desp_lane_$(1).lib

# Crossbar hops
# Bank read register to read crossbar register, and lane residual pins to
# write crossbar register, in functional mode at one corner. A given SPEF is
# read in place of extraction.
CROSSBAR_CORNER    ?= slow
CROSSBAR_DB        ?= $(INPUT_TOP_RESULTS)/6_final.odb
CROSSBAR_SDC       ?= $(call TOP_MODE_SDC,func)
CROSSBAR_LIB_FILES ?= $(call input_top_libs,$(CROSSBAR_CORNER))
CROSSBAR_RULES     ?= $(call corner_rules,$(CROSSBAR_CORNER))
CROSSBAR_SPEF      ?=
CROSSBAR_REPORT    ?= $(TOP_BUILD)/reports/crossbar_$(CROSSBAR_CORNER)

crossbar-report:
	mkdir -p $(dir $(CROSSBAR_REPORT))
	rm -f $(CROSSBAR_REPORT).rpt $(CROSSBAR_REPORT).json
	REPORT_DB=$(CROSSBAR_DB) REPORT_SDC=$(CROSSBAR_SDC) REPORT_LIB_FILES='$(CROSSBAR_LIB_FILES)' \
	REPORT_RULES=$(CROSSBAR_RULES) REPORT_SPEF=$(CROSSBAR_SPEF) REPORT_CORNER=$(CROSSBAR_CORNER) \
	REPORT_OUT=$(CROSSBAR_REPORT) FLOW_PLATFORM_DIR=$(FLOW_PLATFORM_DIR) \
	$(call layout-script,flow/report_crossbar.tcl,$(CROSSBAR_REPORT).log,$(REPORTS_THREADS))
	sed -n '/^Worst setup path/,/^Paths$$/p' $(CROSSBAR_REPORT).rpt | sed '$$d'
