# Flat timing of the top with the lanes' own netlist and parasitics, from
# the whole sign-off runs of both levels. A missing input fails the check.

FLAT_THREADS        ?= 2
FLAT_LANE_DIR       ?= $(BUILD)/signoff/desp_lane
FLAT_TOP_DIR        ?= $(BUILD)/signoff/markab_desp
FLAT_LANE_INSTANCES ?= u_lane0 u_lane1 u_lane2
FLAT_PENDING        ?= signoff/pending
FLAT_LANE_VIEWS     ?= $(LANE_VIEWS)
FLAT_BUILD          ?= $(abspath $(BUILD))/checks/flat
FLAT_FAULT_BUILD    := $(abspath $(BUILD))/checks/flat_fault

FLAT_MODES   := func shift
FLAT_CORNERS := slow fast
FLAT_SRAM_LIBS := $(foreach sram,$(FLOW_SRAMS),$(FLOW_KIT)/sky130_sram_macros/lib/$(sram)_TT_1p8V_25C.lib)
flat_spef = $(if $(filter slow,$(1)),ss_100C_1v60,ff_n40C_1v95).spef

.PHONY: flat-timing flat-timing-fault

# $(call flat_session,OUT,MODE,CORNER,LANE_INSTANCES)
# A first session on the top alone, with the lanes' timing views, finds the
# register that its port budgets count from. The flat session then counts
# from that register too. The first session runs in OpenSTA, as sign-off's
# timing does, because the layout tool lacks the timer's inner commands and
# the budget helper then takes its mean over a different set of clock pins.
FLAT_REFERENCE_STA ?= sta
define flat_session
	FLAT_STEP=reference FLAT_MODE=$(2) FLAT_CORNER=$(3) FLAT_LIB_FILES='$(call corner_lib,$(3)) $(FLAT_SRAM_LIBS)' \
	FLAT_LANE_LIB=$(FLAT_LANE_VIEWS)/desp_lane_$(3).lib FLAT_REFERENCE=$(1)/$(2)_$(3).reference \
	FLAT_TOP_NETLIST=$(abspath $(FLAT_TOP_DIR))/layout/final.v \
	FLAT_TOP_SPEF=$(abspath $(FLAT_TOP_DIR))/parasitics/$(call flat_spef,$(3)) FLAT_SDC=$(call TOP_MODE_SDC,$(2)) \
	$(FLAT_REFERENCE_STA) -no_init -no_splash -threads $(FLAT_THREADS) -exit scripts/flat_timing.tcl \
	  > $(1)/$(2)_$(3).reference.log 2>&1 || { tail -20 $(1)/$(2)_$(3).reference.log; exit 1; }
	FLAT_STEP=flat FLAT_REFERENCE=$(1)/$(2)_$(3).reference \
	FLAT_MODE=$(2) FLAT_CORNER=$(3) FLAT_LIB_FILES='$(call corner_lib,$(3)) $(FLAT_SRAM_LIBS)' \
	FLAT_LANE_NETLIST=$(abspath $(FLAT_LANE_DIR))/layout/final.v FLAT_TOP_NETLIST=$(abspath $(FLAT_TOP_DIR))/layout/final.v \
	FLAT_LANE_SPEF=$(abspath $(FLAT_LANE_DIR))/parasitics/$(call flat_spef,$(3)) \
	FLAT_TOP_SPEF=$(abspath $(FLAT_TOP_DIR))/parasitics/$(call flat_spef,$(3)) \
	FLAT_LANE_INSTANCES='$(4)' FLAT_SDC=$(call TOP_MODE_SDC,$(2)) \
	$(call layout-script,scripts/flat_timing.tcl,$(1)/$(2)_$(3).rpt,$(FLAT_THREADS))

endef

flat_sessions = $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(call flat_session,$(1),$(mode),$(corner),$(2))))
flat_summary = $(PYTHON) scripts/flat_timing.py --reports $(1) --modes $(FLAT_MODES) --corners $(FLAT_CORNERS) \
  --pending $(FLAT_PENDING) --out $(1)

flat-timing:
	rm -rf $(FLAT_BUILD)
	mkdir -p $(FLAT_BUILD)
	$(call flat_sessions,$(FLAT_BUILD),$(FLAT_LANE_INSTANCES))
	$(call flat_summary,$(FLAT_BUILD))

# The fault leaves the last lane's parasitics out. It passes only when the
# check fails and names that lane.
FLAT_FAULT_LANE := $(lastword $(FLAT_LANE_INSTANCES))

flat-timing-fault:
	rm -rf $(FLAT_FAULT_BUILD)
	mkdir -p $(FLAT_FAULT_BUILD)
	$(call flat_sessions,$(FLAT_FAULT_BUILD),$(filter-out $(FLAT_FAULT_LANE),$(FLAT_LANE_INSTANCES)))
	if $(call flat_summary,$(FLAT_FAULT_BUILD)); then \
	  echo "FAIL flat-timing-fault: planted fault not caught"; exit 1; \
	elif grep -q '^FAIL .*$(FLAT_FAULT_LANE) has no parasitics read' $(FLAT_FAULT_BUILD)/summary.txt \
	  && grep -q '^FAIL .*drivers with loads have no parasitics' $(FLAT_FAULT_BUILD)/summary.txt; then \
	  echo "PASS flat-timing-fault: planted fault caught, $(FLAT_FAULT_LANE) without parasitics"; \
	else \
	  echo "FAIL flat-timing-fault: the check failed, but not on the missing parasitics of $(FLAT_FAULT_LANE)"; exit 1; \
	fi
