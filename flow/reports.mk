# Reports on routed databases: the top's crossbar hops, and the clock arrival
# at every sink of a frozen database against an ECO database of one level.
# They read databases and views and build nothing, so a missing input fails.

REPORTS_THREADS ?= 4

.PHONY: crossbar-report leaf-arrival leaf-arrival-fault

# Input build
# The databases and views are read from INPUT_BUILD, which is the build
# folder unless given, and the reports are written under the build folder.
INPUT_BUILD        ?= $(FLOW_BUILD)
INPUT_LANE_RESULTS  = $(abspath $(INPUT_BUILD))/flow_lane/results/sky130hd/desp_lane/base
INPUT_TOP_RESULTS   = $(abspath $(INPUT_BUILD))/flow_top/results/sky130hd/markab_desp/base
input_lane_libs     = $(call corner_lib,$(1))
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

# Clock arrival at the leaves
# Each side and corner is timed in a session of its own and writes the
# arrival at every sink, and the comparison then reads both sides. Per corner,
# LEAF_LIB_FILES_slow and LEAF_RULES_slow (and _fast) replace the defaults,
# and LEAF_FROZEN_SPEF_slow or LEAF_ECO_SPEF_slow a side's extraction.
LEAF_LEVEL        ?= top
LEAF_TOLERANCE_NS ?= 0.010
LEAF_CORNERS      ?= slow fast
LEAF_STATIC_PORTS ?= scan_en test_mode
LEAF_FROZEN_DB    ?= $(INPUT_$(if $(filter lane,$(LEAF_LEVEL)),LANE,TOP)_RESULTS)/6_final.odb
LEAF_ECO_DB       ?=
LEAF_SDC          ?= $(if $(filter lane,$(LEAF_LEVEL)),$(call LANE_MODE_SDC,func),$(call TOP_MODE_SDC,func))
LEAF_BUILD        := $(abspath $(BUILD))/checks/leaf_arrival/$(LEAF_LEVEL)
LEAF_FAULT_BUILD  := $(abspath $(BUILD))/checks/leaf_arrival_fault/$(LEAF_LEVEL)

leaf_libs  = $(or $(LEAF_LIB_FILES_$(1)),$(call input_$(LEAF_LEVEL)_libs,$(1)))
leaf_rules = $(or $(LEAF_RULES_$(1)),$(call corner_rules,$(1)))

# $(call leaf_session,OUT,SIDE,DB,CORNER,SPEF,FAULT)
define leaf_session
	LEAF_LEVEL=$(LEAF_LEVEL) LEAF_SIDE=$(2) LEAF_DB=$(3) LEAF_CORNER=$(4) LEAF_SPEF=$(5) LEAF_FAULT=$(6) \
	LEAF_LIB_FILES='$(call leaf_libs,$(4))' LEAF_RULES=$(call leaf_rules,$(4)) LEAF_SDC=$(LEAF_SDC) \
	LEAF_STATIC_PORTS='$(LEAF_STATIC_PORTS)' \
	LEAF_OUT=$(1)/$(2)_$(4).tsv FLOW_PLATFORM_DIR=$(FLOW_PLATFORM_DIR) \
	$(call layout-script,scripts/leaf_arrival.tcl,$(1)/$(2)_$(4).log,$(REPORTS_THREADS))

endef

# $(call leaf_sessions,OUT,ECO_DB,FAULT)
leaf_sessions = $(foreach corner,$(LEAF_CORNERS), \
  $(call leaf_session,$(1),frozen,$(LEAF_FROZEN_DB),$(corner),$(LEAF_FROZEN_SPEF_$(corner)),) \
  $(call leaf_session,$(1),eco,$(2),$(corner),$(LEAF_ECO_SPEF_$(corner)),$(3)))

LEAF_ARGS ?=
leaf_compare = $(PYTHON) scripts/leaf_arrival.py --dir $(1) --corners $(LEAF_CORNERS) \
  --tolerance $(LEAF_TOLERANCE_NS) $(LEAF_ARGS)

leaf-arrival:
	@test -n "$(LEAF_ECO_DB)" || { echo "FAIL leaf-arrival: LEAF_ECO_DB names no database"; exit 1; }
	rm -rf $(LEAF_BUILD)
	mkdir -p $(LEAF_BUILD)
	$(call leaf_sessions,$(LEAF_BUILD),$(LEAF_ECO_DB),)
	$(call leaf_compare,$(LEAF_BUILD))

# The fault resizes one leaf cell of the clock tree in the ECO sessions,
# on the frozen database unless LEAF_ECO_DB names another. It passes only
# when the comparison fails on every sink of that cell.
leaf-arrival-fault:
	rm -rf $(LEAF_FAULT_BUILD)
	mkdir -p $(LEAF_FAULT_BUILD)
	$(call leaf_sessions,$(LEAF_FAULT_BUILD),$(or $(LEAF_ECO_DB),$(LEAF_FROZEN_DB)),1)
	$(call leaf_compare,$(LEAF_FAULT_BUILD)) --expect-fault
