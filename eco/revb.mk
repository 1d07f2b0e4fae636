# Revision B of the production tops: the fixed AHB slave as a functional
# ECO on each base's signed-off routed database. Without GRADE the base is
# the 105 MHz kit-update ECO top, with GRADE=115 the grade's top after its
# timing ECO. The lanes are not touched.

.PHONY: revb revb-synth revb-eco

REVB_BUILD    := $(TOP_BUILD)/revb
REVB_FILELIST := $(ECO_RTL)/revb/files$(GRADE_SUFFIX).f
REVB_RTL       = $(shell sed -e 's|#.*||' -e 's|//.*||' $(REVB_FILELIST) 2>/dev/null | grep -v '^ *+')
REVB_SYNTH    := $(REVB_BUILD)/synth/markab_desp.v
REVB_RESULTS  := $(TOP_BUILD)/results/sky130hd/markab_desp/revb
REVB_FINAL    := $(TOP_BUILD)/final_revb

# Base database and the views it was timed with
ifeq ($(GRADE),)
REVB_BASE_RESULTS := $(ECO_TOP_RESULTS)
REVB_LANE_VIEWS   := $(ECO_LANE_VIEWS)
REVB_LANE_GDS     := $(ECO_LANE_FINAL)/desp_lane.gds
else
REVB_BASE_RESULTS := $(GRADE_ECO_RESULTS)
REVB_LANE_VIEWS   := $(LANE_VIEWS)
REVB_LANE_GDS     := $(LANE_BUILD)/final/desp_lane.gds
endif

# Synthesis of the fixed RTL on the updated kit, with its banned cells
$(REVB_BUILD)/synth/inputs.sha: $(ECO_RTL)/revb/files.f $(FLOW_SRAM_SLOW_LIBS) $(REVB_LANE_VIEWS)/desp_lane_slow.lib $(KIT_MANIFEST) FORCE
	$(call stamp,$(REVB_FILELIST) $(REVB_RTL) $(TOP_SYNTH_SDC) $(SYNTH_SCRIPT) $(FLOW_SLOW_LIB) $(FLOW_SRAM_SLOW_LIBS) \
	  $(REVB_LANE_VIEWS)/desp_lane_slow.lib $(KIT_TECH_LEF) $(KIT_DONT_USE),$(SYNTH_EFFORT))

$(REVB_SYNTH): private export SYNTH_DONT_USE = $(shell cat $(KIT_DONT_USE))
$(REVB_SYNTH): private FLOW_TECH_LEF = $(KIT_TECH_LEF)
$(REVB_SYNTH): $(REVB_BUILD)/synth/inputs.sha
	$(call synthesize,markab_desp,$(REVB_FILELIST),$(TOP_SYNTH_SDC),$@,$(FLOW_SLOW_LIB) $(FLOW_SRAM_SLOW_LIBS) $(REVB_LANE_VIEWS)/desp_lane_slow.lib,desp_lane,,$(FLOW_THREADS))

revb-synth: $(REVB_SYNTH)

# Registers whose next state the fix changes, and the new ones. The others
# of the slave, hresp and h_req among them, keep their logic.
REVB_REGISTERS = u_regs/u_ahb/state* u_regs/u_ahb/hreadyout* u_regs/u_ahb/addr_q* u_regs/u_ahb/write_q* \
  u_regs/u_ahb/legal_q* u_regs/u_ahb/core_q* u_regs/u_ahb/cmd_q* u_regs/u_ahb/started*

# The new registers follow this one in chain 15
REVB_CHAIN_AFTER = u_regs/u_ahb/legal_q$$_DFFE_PP_

# Fillers give way this far around the new cells
REVB_WINDOW_UM ?= 10

# Slew and capacitance margin of the patch's repair, in percent
REVB_REPAIR_MARGIN ?= 30

REVB_SLOW_LIBS = $(FLOW_SLOW_LIB) $(FLOW_SRAM_SLOW_LIBS) $(REVB_LANE_VIEWS)/desp_lane_slow.lib
REVB_FAST_LIBS = $(FLOW_FAST_LIB) $(FLOW_SRAM_FAST_LIBS) $(REVB_LANE_VIEWS)/desp_lane_fast.lib
REVB_SOURCES   = eco/revb_extract.tcl eco/revb.tcl eco/revb_route.tcl eco/revb_final.tcl scripts/def_splice.py \
  tools/eco_check.tcl tools/extract.tcl flow/hooks/detail_place_setup.tcl

REVB_ENV = REVB_TECH_LEF=$(KIT_TECH_LEF) REVB_CELL_LEF=$(FLOW_SC_LEF) \
  REVB_MACRO_LEFS='$(FLOW_SRAM_LAYOUT_LEFS) $(LANE_VIEWS)/desp_lane.lef' \
  ECO_SLOW_LIB_FILES='$(REVB_SLOW_LIBS)' ECO_FAST_LIB_FILES='$(REVB_FAST_LIBS)' \
  ECO_SDC=$(TOP_SDC) KIT_SETRC=$(KIT_SETRC) KIT_RCX_MAX=$(KIT_RCX_MAX) \
  ECO_CHECK_TCL=$(CURDIR)/tools/eco_check.tcl ECO_EXTRACT_TCL=$(CURDIR)/tools/extract.tcl \
  ECO_FILL_CELLS='$(ECO_FILL_CELLS)' FLOW_REPO=$(CURDIR)

$(REVB_BUILD)/eco.sha: $(REVB_SYNTH) $(REVB_BASE_RESULTS)/6_final.odb $(REVB_LANE_VIEWS)/desp_lane_fast.lib FORCE
	$(call stamp,$(REVB_SYNTH) $(REVB_BASE_RESULTS)/6_final.odb $(REVB_SOURCES) $(TOP_SDC) $(REVB_SLOW_LIBS) $(REVB_FAST_LIBS) \
	  $(LANE_VIEWS)/desp_lane.lef $(FLOW_SRAM_LAYOUT_LEFS) $(KIT_MANIFEST),$(REVB_REGISTERS) $(REVB_CHAIN_AFTER) $(REVB_WINDOW_UM) $(REVB_REPAIR_MARGIN) $(FLOW_THREADS))

# Patch, placement, routing with the rest held, splice and the routed
# database, each step's files kept in the revision's folder
$(REVB_RESULTS)/6_1_fill.odb: $(REVB_BUILD)/eco.sha
	mkdir -p $(REVB_BUILD) $(REVB_RESULTS)
	$(REVB_ENV) REVB_SYNTH=$(REVB_SYNTH) REVB_LIB_FILES='$(REVB_SLOW_LIBS)' REVB_REGISTERS='$(REVB_REGISTERS)' \
	REVB_PATCH=$(REVB_BUILD)/patch.txt \
	$(call layout-script,eco/revb_extract.tcl,$(REVB_BUILD)/extract.log,$(FLOW_THREADS))
	$(REVB_ENV) ECO_DB_IN=$(REVB_BASE_RESULTS)/6_final.odb REVB_PATCH=$(REVB_BUILD)/patch.txt \
	REVB_CHAIN_AFTER='$(REVB_CHAIN_AFTER)' REVB_WINDOW_UM=$(REVB_WINDOW_UM) REVB_REPAIR_MARGIN=$(REVB_REPAIR_MARGIN) REVB_CHANGES=$(REVB_BUILD)/changes.txt \
	REVB_DB_OUT=$(REVB_BUILD)/patched.odb REVB_DEF_OUT=$(REVB_BUILD)/patched.def \
	$(call layout-script,eco/revb.tcl,$(REVB_BUILD)/patch.log,$(FLOW_THREADS))
	$(REVB_ENV) REVB_DEF_IN=$(REVB_BUILD)/patched.def REVB_CHANGES=$(REVB_BUILD)/changes.txt \
	REVB_DEF_OUT=$(REVB_BUILD)/routed.def REVB_DRC_REPORT=$(REVB_BUILD)/route_drc.rpt REVB_ROUTED=$(REVB_BUILD)/routed.txt \
	$(call layout-script,eco/revb_route.tcl,$(REVB_BUILD)/route.log,$(FLOW_THREADS))
	$(PYTHON) scripts/def_splice.py --target $(REVB_BUILD)/patched.def --routed $(REVB_BUILD)/routed.def \
	  --nets $(REVB_BUILD)/routed.txt --out $(REVB_BUILD)/spliced.def
	$(REVB_ENV) REVB_DEF_IN=$(REVB_BUILD)/spliced.def ECO_DB_OUT=$@ ECO_SDC_OUT=$(REVB_RESULTS)/6_1_fill.sdc \
	$(call layout-script,eco/revb_final.tcl,$(REVB_BUILD)/final.log,$(FLOW_THREADS))

revb-eco: $(REVB_RESULTS)/6_1_fill.odb

# Final report and GDS of the revision, with the updated kit's rules
ifeq ($(GRADE),)
REVB_CONFIG    := flow/top/config.mk
REVB_ORFS_VARS  = RCX_RULES=$(KIT_RCX_MAX) FLOW_LANE_GDS=$(ECO_LANE_FINAL)/desp_lane.gds \
  FLOW_LANE_SLOW_LIB=$(ECO_LANE_VIEWS)/desp_lane_slow.lib FLOW_LANE_FAST_LIB=$(ECO_LANE_VIEWS)/desp_lane_fast.lib
else
REVB_CONFIG    := $(TOP_CONFIG)
REVB_ORFS_VARS  =
endif

$(REVB_RESULTS)/6_final.odb: $(REVB_RESULTS)/6_1_fill.odb $(REVB_LANE_GDS)
	mkdir -p $(TOP_BUILD)/logs
	cd $(TOP_BUILD) && $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(CURDIR)/$(REVB_CONFIG) WORK_HOME=$(TOP_BUILD) FLOW_VARIANT=revb \
	  NUM_CORES=$(FLOW_THREADS) FLOW_LEVEL_BUILD=$(TOP_BUILD) \
	  $(FLOW_ORFS_VARS) $(LAYOUT_MAKE_VARS) $(FLOW_GRADE_VARS) $(REVB_ORFS_VARS) do-6_report do-gds > $(TOP_BUILD)/logs/revb_final.log 2>&1 \
	  || { tail -30 $(TOP_BUILD)/logs/revb_final.log; exit 1; }
	cp $(REVB_RESULTS)/6_1_fill.sdc $(REVB_RESULTS)/6_final.sdc

$(REVB_FINAL)/markab_desp.gds: $(REVB_RESULTS)/6_final.odb flow/gds_pins.py
	mkdir -p $(dir $@)
	$(GDS_PYTHON) flow/gds_pins.py --gds $(REVB_RESULTS)/6_final.gds --top markab_desp --out $@

$(REVB_FINAL)/markab_desp.def: $(REVB_RESULTS)/6_final.odb
	mkdir -p $(dir $@)
	cp $(REVB_RESULTS)/6_final.def $@

revb: $(REVB_FINAL)/markab_desp.gds $(REVB_FINAL)/markab_desp.def

# The configuration's [frozen] table, written from the change list; the
# check fails when the committed table no longer matches the ECO
.PHONY: revb-frozen revb-frozen-check
REVB_FROZEN_TOML := signoff/revb/markab_desp$(GRADE_SUFFIX)_revb.frozen.toml
ifeq ($(GRADE),)
REVB_FROZEN_ARGS = --start build/flow_top/final_eco/markab_desp.def --base "the kit-update ECO top"
else
REVB_FROZEN_ARGS = --start build/flow_top_115/final_timing/markab_desp.def --base "the 115 MHz grade's top after its timing ECO"
endif

revb-frozen: $(REVB_FINAL)/markab_desp.def
	$(PYTHON) scripts/revb_frozen.py --changes $(REVB_BUILD)/changes.txt --routed $(REVB_BUILD)/routed.txt \
	  --base-def $(REVB_BASE_DEF) --revised-def $(REVB_FINAL)/markab_desp.def $(REVB_FROZEN_ARGS) --out $(REVB_FROZEN_TOML)

revb-frozen-check: $(REVB_FINAL)/markab_desp.def
	$(PYTHON) scripts/revb_frozen.py --changes $(REVB_BUILD)/changes.txt --routed $(REVB_BUILD)/routed.txt \
	  --base-def $(REVB_BASE_DEF) --revised-def $(REVB_FINAL)/markab_desp.def $(REVB_FROZEN_ARGS) --out $(REVB_FROZEN_TOML) --check

# Own checks
# As on the grade: no banned cell, scan flush through every chain from func
# mode, the four-state run on the routed netlists (with a key of its own, so
# that it must pass), equivalence with the fixed RTL, the AHB probe, macro
# and pin places and clock arrival at every leaf against the base, the
# floorplan and scan check, flat timing and the [frozen] table's source.
.PHONY: revb-chains checks-revb checks-revb-ci checks-revb-layout
REVB_NAME        := markab_desp$(GRADE_SUFFIX)_revb
REVB_CHECK_BUILD := $(abspath $(BUILD))/checks_$(REVB_NAME)
REVB_CHAINS      := $(REVB_BUILD)/chains.json
REVB_XCHECK_FILES = tests/xcheck/files$(GRADE_SUFFIX)_revb.f
ifeq ($(GRADE),)
REVB_LANE_DB      = $(ECO_LANE_RESULTS)/6_final.odb
REVB_BASE_DEF     = $(ECO_TOP_FINAL)/markab_desp.def
REVB_LANE_SIGNOFF = $(BUILD)/signoff/desp_lane_eco
else
REVB_LANE_DB      = $(LANE_RESULTS)/6_final.odb
REVB_BASE_DEF     = $(GRADE_ECO_FINAL)/markab_desp.def
REVB_LANE_SIGNOFF = $(BUILD)/signoff/desp_lane_115
endif
REVB_CHECK_VARS = CHECK_BUILD=$(REVB_CHECK_BUILD) CHECK_LANE_DB=$(REVB_LANE_DB) CHECK_TOP_DB=$(REVB_RESULTS)/6_final.odb \
  SCAN_TOP_CHAINS=$(REVB_CHAINS) XCHECK_FILES=$(REVB_XCHECK_FILES) XCHECK_GATES_KEY=xcheck_gates_revb \
  EQUIV_TOP_FILELIST=$(REVB_FILELIST)
REVB_LAYOUT_VARS = ECO_LEVELS=top ECO_TOP_DEF=$(REVB_FINAL)/markab_desp.def FROZEN_TOP_DEF=$(REVB_BASE_DEF) \
  CENSUS_BUILD=$(REVB_CHECK_BUILD)

$(REVB_CHAINS): $(REVB_RESULTS)/6_1_fill.odb $(TOP_BUILD)/scan/chains.json scripts/revb_chains.py
	$(PYTHON) scripts/revb_chains.py --base $(TOP_BUILD)/scan/chains.json --changes $(REVB_BUILD)/changes.txt \
	  --chain 15 --out $@

revb-chains: $(REVB_CHAINS)

checks-revb-ci: $(REVB_CHAINS) $(REVB_FINAL)/markab_desp.def
	$(MAKE) --no-print-directory xcheck xcheck-gates scanflush equiv-top $(REVB_CHECK_VARS)
	$(CHECK_TOOL_ENV) $(PYTHON) scripts/xcheck.py --files $(REVB_XCHECK_FILES) --out $(REVB_CHECK_BUILD)/xcheck_probe \
	  --probe --expect-idle
	$(MAKE) --no-print-directory eco-no-banned $(REVB_LAYOUT_VARS)
	$(MAKE) --no-print-directory revb-frozen-check

checks-revb-layout: $(REVB_CHAINS) $(REVB_FINAL)/markab_desp.def
	failed=0; \
	$(MAKE) --no-print-directory macro-placement $(REVB_LAYOUT_VARS) || failed=1; \
	$(MAKE) --no-print-directory leaf-arrival LEAF_LEVEL=top LEAF_FROZEN_DB=$(REVB_BASE_RESULTS)/6_final.odb \
	  LEAF_ECO_DB=$(REVB_RESULTS)/6_final.odb LEAF_BUILD=$(REVB_CHECK_BUILD)/leaf_arrival \
	  LEAF_LIB_FILES_slow='$(REVB_SLOW_LIBS)' LEAF_LIB_FILES_fast='$(REVB_FAST_LIBS)' $(ECO_LEAF_RULES) \
	  LEAF_ARGS='--added u_regs/u_ahb/started*' || failed=1; \
	$(FLOW_PYTHON) scripts/floorplan_against_base.py --base-def $(REVB_BASE_DEF) --def $(REVB_FINAL)/markab_desp.def \
	  --base-scan $(TOP_BUILD)/scan/chains.json --scan $(REVB_CHAINS) -- \
	  --floorplan $(TOP_BUILD)/floorplan/floorplan.json --lane-scan $(LANE_BUILD)/scan/chains.json \
	  --cells $(TOP_BUILD)/cells_placed.json --config $(TOP_CONFIG) \
	  --lef $(FLOW_TECH_LEF) $(FLOW_SC_LEF) $(FLOW_SRAM_LEFS) $(LANE_VIEWS)/desp_lane.lef || failed=1; \
	exit $$failed

# Flat timing reads the revision's whole sign-off run
# Each part runs whatever the others give, so that a listed miss in one
# does not leave the rest unrun; the target fails if any part does.
checks-revb:
	failed=0; \
	$(MAKE) --no-print-directory checks-revb-ci || failed=1; \
	$(MAKE) --no-print-directory checks-revb-layout || failed=1; \
	$(MAKE) --no-print-directory flat-timing FLAT_BUILD=$(REVB_CHECK_BUILD)/flat \
	  FLAT_LANE_DIR=$(REVB_LANE_SIGNOFF) FLAT_TOP_DIR=$(BUILD)/signoff/$(REVB_NAME) FLAT_LANE_VIEWS=$(REVB_LANE_VIEWS) || failed=1; \
	exit $$failed

# Masks that the revision changes, layer by layer, from the two GDS files
.PHONY: revb-masks revb-masks-fault
REVB_MASK_THREADS ?= 4
ifeq ($(GRADE),)
REVB_BASE_GDS = $(ECO_TOP_FINAL)/markab_desp.gds
else
REVB_BASE_GDS = $(GRADE_ECO_FINAL)/markab_desp.gds
endif

revb-masks: $(REVB_FINAL)/markab_desp.gds
	$(GDS_PYTHON) scripts/mask_diff.py --base $(REVB_BASE_GDS) --revised $(REVB_FINAL)/markab_desp.gds \
	  --top markab_desp --out $(REVB_BUILD)/mask_diff --threads $(REVB_MASK_THREADS)

# A top cell that is not in the file must fail the report
revb-masks-fault: $(REVB_FINAL)/markab_desp.gds
	$(GDS_PYTHON) scripts/mask_diff.py --base $(REVB_BASE_GDS) --revised $(REVB_FINAL)/markab_desp.gds \
	  --top markab_desp_missing --out $(REVB_BUILD)/mask_diff_fault --threads 1 2>&1 \
	  | grep "has no cell markab_desp_missing"
