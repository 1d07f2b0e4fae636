# Revision D of the production tops: the stop rule at the west port and the
# core's reset copy of lock_threshold, as a functional ECO on each grade's
# revision B database, with the nets into the SRAMs' address and mask pins
# brought within the views' 0.5 ns. Without GRADE the base is the 105 MHz
# revision B top, with GRADE=115 the grade's. The lanes are not touched.
# Routing is revision C's, in rounds that release held nets in the way.

.PHONY: revd revd-synth revd-eco revd-views

REVD_BUILD    := $(TOP_BUILD)/revd
REVD_FILELIST := $(ECO_RTL)/revd/files$(GRADE_SUFFIX).f
REVD_RTL       = $(shell sed -e 's|#.*||' -e 's|//.*||' $(REVD_FILELIST) 2>/dev/null | grep -v '^ *+')
REVD_SYNTH    := $(REVD_BUILD)/synth/markab_desp.v
REVD_RESULTS  := $(TOP_BUILD)/results/sky130hd/markab_desp/revd
REVD_FINAL    := $(TOP_BUILD)/final_revd
REVD_NAME     := markab_desp$(GRADE_SUFFIX)_revd

# SRAM views of the ECO
# The flow's copies drop the 0.04 ns limit of addr0, addr1 and wmask0,
# which leaves those pins held to the SDC's 1.5 ns. These copies give them
# 0.5 ns, the views' default_max_transition, which their other inputs have.
REVD_SRAM_SLOW_LIBS := $(foreach sram,$(FLOW_SRAMS),$(TOP_BUILD)/views_revd/$(sram)_slow.lib)
REVD_SRAM_FAST_LIBS := $(foreach sram,$(FLOW_SRAMS),$(TOP_BUILD)/views_revd/$(sram)_fast.lib)

$(TOP_BUILD)/views_revd/%_slow.lib: $(FLOW_KIT)/sky130_sram_macros/lib/%_TT_1p8V_25C.lib
	mkdir -p $(dir $@)
	sed -e 's/max_transition *: *0\.04 *;/max_transition : 0.5 ;/' -e 's/^library *(\([^)]*\))/library (\1_slow)/' $< > $@
	test $$(grep -c 'max_transition : 0.5 ;' $@) -eq 3

$(TOP_BUILD)/views_revd/%_fast.lib: $(FLOW_KIT)/sky130_sram_macros/lib/%_TT_1p8V_25C.lib
	mkdir -p $(dir $@)
	sed -e 's/max_transition *: *0\.04 *;/max_transition : 0.5 ;/' -e 's/^library *(\([^)]*\))/library (\1_fast)/' $< > $@
	test $$(grep -c 'max_transition : 0.5 ;' $@) -eq 3

revd-views: $(REVD_SRAM_SLOW_LIBS) $(REVD_SRAM_FAST_LIBS)

# Synthesis of the patched RTL on the updated kit, as for revision B
$(REVD_BUILD)/synth/inputs.sha: $(ECO_RTL)/revd/files.f $(FLOW_SRAM_SLOW_LIBS) $(REVB_LANE_VIEWS)/desp_lane_slow.lib $(KIT_MANIFEST) FORCE
	$(call stamp,$(REVD_FILELIST) $(REVD_RTL) $(TOP_SYNTH_SDC) $(SYNTH_SCRIPT) $(FLOW_SLOW_LIB) $(FLOW_SRAM_SLOW_LIBS) \
	  $(REVB_LANE_VIEWS)/desp_lane_slow.lib $(KIT_TECH_LEF) $(KIT_DONT_USE),$(SYNTH_EFFORT))

$(REVD_SYNTH): private export SYNTH_DONT_USE = $(shell cat $(KIT_DONT_USE))
$(REVD_SYNTH): private FLOW_TECH_LEF = $(KIT_TECH_LEF)
$(REVD_SYNTH): $(REVD_BUILD)/synth/inputs.sha
	$(call synthesize,markab_desp,$(REVD_FILELIST),$(TOP_SYNTH_SDC),$@,$(FLOW_SLOW_LIB) $(FLOW_SRAM_SLOW_LIBS) $(REVB_LANE_VIEWS)/desp_lane_slow.lib,desp_lane,,$(FLOW_THREADS))

revd-synth: $(REVD_SYNTH)

# Registers whose next state the patch changes, and the new one
REVD_REGISTERS = u_seq/state* u_seq/clr_addr* u_seq/clear_held* u_ingest/s_axis_tready* u_cdc/cfg_lock_thr*7*

# Registers that the patch drops
REVD_DROPPED = u_seq/started* ingest_beat*

# Sources whose fan-out the patch must build itself: the units that it
# changes. Outside it, a net that the base has already is reused.
REVD_CHANGED = 'u_seq/*' 'u_ingest/*' 'ingest_beat*' 'u_cdc/cfg_lock_thr*'

# The new register follows this one in its chain
REVD_CHAIN_AFTER = u_seq/running$$_SDFF_PP0_

REVD_WINDOW_UM ?= 10
REVD_REPAIR_MARGIN ?= 30
REVD_SETUP_MARGIN ?= 0.3

# Margins of the repair on the routed database
REVD_ROUTED_SETUP_MARGIN ?= 0.05
REVD_ROUTED_HOLD_MARGIN ?= 0.03

# SRAM address and mask pins slower than this in the base get a buffer
REVD_SRAM_SLEW ?= 0.35

REVD_SLOW_LIBS = $(FLOW_SLOW_LIB) $(REVD_SRAM_SLOW_LIBS) $(REVB_LANE_VIEWS)/desp_lane_slow.lib
REVD_FAST_LIBS = $(FLOW_FAST_LIB) $(REVD_SRAM_FAST_LIBS) $(REVB_LANE_VIEWS)/desp_lane_fast.lib
REVD_SOURCES   = eco/revd_netlist.tcl scripts/write_netlist.tcl scripts/eco_match.py eco/revd_extract.tcl eco/revd.tcl eco/revc_route.tcl tools/eco_route.tcl scripts/route_release.py \
  eco/revd_final.tcl eco/revd_timing.tcl tools/eco_steps.tcl eco/revc_supplies.tcl scripts/def_splice.py \
  tools/eco_check.tcl tools/extract.tcl flow/hooks/detail_place_setup.tcl

REVD_MACRO_LEFS = $(FLOW_SRAM_LAYOUT_LEFS) $(LANE_VIEWS)/desp_lane.lef
REVD_ENV = REVD_TECH_LEF=$(KIT_TECH_LEF) REVD_CELL_LEF=$(FLOW_SC_LEF) REVD_MACRO_LEFS='$(REVD_MACRO_LEFS)' \
  REVB_TECH_LEF=$(KIT_TECH_LEF) REVB_CELL_LEF=$(FLOW_SC_LEF) REVB_MACRO_LEFS='$(REVD_MACRO_LEFS)' \
  ECO_SLOW_LIB_FILES='$(REVD_SLOW_LIBS)' ECO_FAST_LIB_FILES='$(REVD_FAST_LIBS)' \
  ECO_SDC=$(TOP_SDC) KIT_SETRC=$(KIT_SETRC) KIT_RCX_MAX=$(KIT_RCX_MAX) \
  ECO_CHECK_TCL=$(CURDIR)/tools/eco_check.tcl ECO_EXTRACT_TCL=$(CURDIR)/tools/extract.tcl \
  ECO_FILL_CELLS='$(ECO_FILL_CELLS)' FLOW_REPO=$(CURDIR)

$(REVD_BUILD)/eco.sha: $(REVD_SYNTH) $(REVB_RESULTS)/6_final.odb $(REVB_LANE_VIEWS)/desp_lane_fast.lib \
  $(REVD_SRAM_SLOW_LIBS) $(REVD_SRAM_FAST_LIBS) FORCE
	$(call stamp,$(REVD_SYNTH) $(REVB_RESULTS)/6_final.odb $(REVD_SOURCES) $(TOP_SDC) $(REVD_SLOW_LIBS) $(REVD_FAST_LIBS) \
	  $(LANE_VIEWS)/desp_lane.lef $(FLOW_SRAM_LAYOUT_LEFS) $(KIT_MANIFEST),$(REVD_REGISTERS) $(REVD_DROPPED) $(REVD_CHANGED) $(REVD_CHAIN_AFTER) \
	  $(REVD_WINDOW_UM) $(REVD_REPAIR_MARGIN) $(REVD_SETUP_MARGIN) $(REVD_SRAM_SLEW) $(REVD_ROUTED_SETUP_MARGIN) $(REVD_ROUTED_HOLD_MARGIN) $(REVC_ROUTE_ROUNDS) $(FLOW_THREADS))

# Patch, placement and repair, routing with the rest held, splice, repair on
# extracted wires and the routed database, each step's files kept in the
# revision's folder. The database comes back from DEF with no global
# connection rules, so the supply pins of new cells and fillers join their
# nets by revision C's supply step.
REVD_ROUTE_ENV = REVC_TECH_LEF=$(KIT_TECH_LEF) REVC_CELL_LEF=$(FLOW_SC_LEF) REVC_MACRO_LEFS='$(REVD_MACRO_LEFS)' \
  ECO_ROUTE_TCL=$(CURDIR)/tools/eco_route.tcl REVC_PROTECTED= REVC_HOLD_TREES=0

$(REVD_RESULTS)/6_1_fill.odb: $(REVD_BUILD)/eco.sha
	mkdir -p $(REVD_BUILD) $(REVD_RESULTS)
	NETLIST_DB=$(REVB_RESULTS)/6_final.odb NETLIST_OUT=$(REVD_BUILD)/base.v \
	$(call layout-script,scripts/write_netlist.tcl,$(REVD_BUILD)/base_netlist.log,$(FLOW_THREADS))
	$(REVD_ENV) REVD_SYNTH=$(REVD_SYNTH) REVD_LIB_FILES='$(REVD_SLOW_LIBS)' REVD_NETLIST_OUT=$(REVD_BUILD)/patched.v \
	$(call layout-script,eco/revd_netlist.tcl,$(REVD_BUILD)/patched_netlist.log,$(FLOW_THREADS))
	$(PYTHON) scripts/eco_match.py --base $(REVD_BUILD)/base.v --patched $(REVD_BUILD)/patched.v \
	  --liberty $(REVD_SLOW_LIBS) --changed $(REVD_CHANGED) --out $(REVD_BUILD)/matches.txt
	$(REVD_ENV) REVD_MATCHES=$(REVD_BUILD)/matches.txt REVD_SYNTH=$(REVD_SYNTH) REVD_LIB_FILES='$(REVD_SLOW_LIBS)' REVD_REGISTERS='$(REVD_REGISTERS)' \
	REVD_PATCH=$(REVD_BUILD)/patch.txt REVD_REGISTER_LIST=$(REVD_BUILD)/registers.txt \
	$(call layout-script,eco/revd_extract.tcl,$(REVD_BUILD)/extract.log,$(FLOW_THREADS))
	$(REVD_ENV) ECO_DB_IN=$(REVB_RESULTS)/6_final.odb REVD_PATCH=$(REVD_BUILD)/patch.txt \
	REVD_REGISTER_LIST=$(REVD_BUILD)/registers.txt REVD_CHAIN_AFTER='$(REVD_CHAIN_AFTER)' REVD_DROPPED='$(REVD_DROPPED)' REVD_WINDOW_UM=$(REVD_WINDOW_UM) \
	REVD_REPAIR_MARGIN=$(REVD_REPAIR_MARGIN) REVD_SETUP_MARGIN=$(REVD_SETUP_MARGIN) REVD_SRAM_SLEW=$(REVD_SRAM_SLEW) REVD_CHANGES=$(REVD_BUILD)/changes.txt \
	REVD_DB_OUT=$(REVD_BUILD)/patched.odb REVD_DEF_OUT=$(REVD_BUILD)/patched.def \
	$(call layout-script,eco/revd.tcl,$(REVD_BUILD)/patch.log,$(FLOW_THREADS))
	$(call revc-route,$(REVD_BUILD),$(REVD_ENV) $(REVD_ROUTE_ENV))
	$(REVD_ENV) REVB_DEF_IN=$(REVD_BUILD)/spliced.def ECO_DB_OUT=$(REVD_BUILD)/spliced.odb ECO_SDC_OUT=$(REVD_BUILD)/spliced.sdc \
	$(call layout-script,eco/revd_final.tcl,$(REVD_BUILD)/final.log,$(FLOW_THREADS))
	$(REVD_ENV) ECO_DB_IN=$(REVD_BUILD)/spliced.odb REVD_CHANGES=$(REVD_BUILD)/changes.txt REVD_ROUTED=$(REVD_BUILD)/routed.txt \
	KIT_DONT_USE=$(KIT_DONT_USE) ECO_STEPS_TCL=$(CURDIR)/tools/eco_steps.tcl \
	ECO_SETUP_MARGIN=$(REVD_ROUTED_SETUP_MARGIN) ECO_HOLD_MARGIN=$(REVD_ROUTED_HOLD_MARGIN) \
	ECO_DB_OUT=$(REVD_BUILD)/timed.odb ECO_SDC_OUT=$(REVD_RESULTS)/6_1_fill.sdc \
	$(call layout-script,eco/revd_timing.tcl,$(REVD_BUILD)/timing.log,$(FLOW_THREADS))
	SUPPLY_DB_IN=$(REVD_BUILD)/timed.odb SUPPLY_DB_OUT=$@ SUPPLY_DEF_OUT=$(REVD_BUILD)/supplied.def \
	$(call layout-script,eco/revc_supplies.tcl,$(REVD_BUILD)/supplies.log,$(FLOW_THREADS))

revd-eco: $(REVD_RESULTS)/6_1_fill.odb

# Final report and GDS of the revision, with the updated kit's rules
$(REVD_RESULTS)/6_final.odb: $(REVD_RESULTS)/6_1_fill.odb $(REVB_LANE_GDS)
	mkdir -p $(TOP_BUILD)/logs
	cd $(TOP_BUILD) && $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(CURDIR)/$(REVB_CONFIG) WORK_HOME=$(TOP_BUILD) FLOW_VARIANT=revd \
	  NUM_CORES=$(FLOW_THREADS) FLOW_LEVEL_BUILD=$(TOP_BUILD) \
	  $(FLOW_ORFS_VARS) $(LAYOUT_MAKE_VARS) $(FLOW_GRADE_VARS) $(REVB_ORFS_VARS) do-6_report do-gds > $(TOP_BUILD)/logs/revd_final.log 2>&1 \
	  || { tail -30 $(TOP_BUILD)/logs/revd_final.log; exit 1; }
	cp $(REVD_RESULTS)/6_1_fill.sdc $(REVD_RESULTS)/6_final.sdc

$(REVD_FINAL)/markab_desp.gds: $(REVD_RESULTS)/6_final.odb flow/gds_pins.py
	mkdir -p $(dir $@)
	$(GDS_PYTHON) flow/gds_pins.py --gds $(REVD_RESULTS)/6_final.gds --top markab_desp --out $@

$(REVD_FINAL)/markab_desp.def: $(REVD_RESULTS)/6_final.odb
	mkdir -p $(dir $@)
	cp $(REVD_RESULTS)/6_final.def $@

revd: $(REVD_FINAL)/markab_desp.gds $(REVD_FINAL)/markab_desp.def

# The configuration's [frozen] table, written from the change list; the
# check fails when the committed table no longer matches the ECO
.PHONY: revd-frozen revd-frozen-check
REVD_FROZEN_TOML := signoff/revd/$(REVD_NAME).frozen.toml
ifeq ($(GRADE),)
REVD_BASE_LABEL = the 105 MHz revision B top
REVD_LANE_DB      = $(ECO_LANE_RESULTS)/6_final.odb
REVD_LANE_SIGNOFF = $(BUILD)/signoff/desp_lane_eco
else
REVD_BASE_LABEL = the grade's revision B top
REVD_LANE_DB      = $(LANE_RESULTS)/6_final.odb
REVD_LANE_SIGNOFF = $(BUILD)/signoff/desp_lane_115
endif
REVD_FROZEN_ARGS = --start build/flow_top$(GRADE_SUFFIX)/final_revb/markab_desp.def --base "$(REVD_BASE_LABEL)" --revision D --every-changed-net \
  --reason "the stop rule and the lock threshold's reset copy on $(REVD_BASE_LABEL), with the SRAM pins' nets repaired: the cells that its patch removed, the registers that it added to a leaf net of core_clk or took off one, and the nets that it rerouted"

revd-frozen: $(REVD_FINAL)/markab_desp.def
	$(PYTHON) scripts/revb_frozen.py --changes $(REVD_BUILD)/changes.txt --routed $(REVD_BUILD)/routed.txt \
	  --base-def $(REVB_FINAL)/markab_desp.def --revised-def $(REVD_FINAL)/markab_desp.def $(REVD_FROZEN_ARGS) --out $(REVD_FROZEN_TOML)

revd-frozen-check: $(REVD_FINAL)/markab_desp.def
	$(PYTHON) scripts/revb_frozen.py --changes $(REVD_BUILD)/changes.txt --routed $(REVD_BUILD)/routed.txt \
	  --base-def $(REVB_FINAL)/markab_desp.def --revised-def $(REVD_FINAL)/markab_desp.def $(REVD_FROZEN_ARGS) --out $(REVD_FROZEN_TOML) --check

# Own checks, as for revision B: no banned cell, scan flush through every
# chain from func mode, the four-state run on the routed netlists, our own
# equivalence run, macro and pin places, clock arrival at every leaf against
# the base, the floorplan and scan check, flat timing and the [frozen]
# table's source
.PHONY: revd-chains checks-revd checks-revd-ci checks-revd-layout
REVD_CHECK_BUILD := $(abspath $(BUILD))/checks_$(REVD_NAME)
REVD_CHAINS      := $(REVD_BUILD)/chains.json
REVD_XCHECK_FILES = tests/xcheck/files$(GRADE_SUFFIX)_revd.f
REVD_CHECK_VARS = CHECK_BUILD=$(REVD_CHECK_BUILD) CHECK_LANE_DB=$(REVD_LANE_DB) CHECK_TOP_DB=$(REVD_RESULTS)/6_final.odb \
  SCAN_TOP_CHAINS=$(REVD_CHAINS) XCHECK_FILES=$(REVD_XCHECK_FILES) XCHECK_GATES_KEY=xcheck_gates_revd \
  EQUIV_TOP_FILELIST=$(REVD_FILELIST)
REVD_LAYOUT_VARS = ECO_LEVELS=top ECO_TOP_DEF=$(REVD_FINAL)/markab_desp.def FROZEN_TOP_DEF=$(REVB_FINAL)/markab_desp.def \
  CENSUS_BUILD=$(REVD_CHECK_BUILD)

$(REVD_CHAINS): $(REVD_RESULTS)/6_1_fill.odb $(REVB_CHAINS) scripts/revb_chains.py
	$(PYTHON) scripts/revb_chains.py --base $(REVB_CHAINS) --changes $(REVD_BUILD)/changes.txt --chain 15 --out $@

revd-chains: $(REVD_CHAINS)

checks-revd-ci: $(REVD_CHAINS) $(REVD_FINAL)/markab_desp.def
	$(MAKE) --no-print-directory xcheck xcheck-gates scanflush equiv-top $(REVD_CHECK_VARS)
	$(MAKE) --no-print-directory eco-no-banned $(REVD_LAYOUT_VARS)
	$(MAKE) --no-print-directory revd-frozen-check

# The clock sinks that the patch adds and takes out; the two registers
# renamed with their type are paired by signal
REVD_LEAF_ARGS = --added u_seq/clear_held* --dropped u_seq/started* --dropped ingest_beat* --same-signal

checks-revd-layout: $(REVD_CHAINS) $(REVD_FINAL)/markab_desp.def $(TOP_BUILD)/cells_placed.json
	failed=0; \
	$(MAKE) --no-print-directory macro-placement $(REVD_LAYOUT_VARS) || failed=1; \
	$(MAKE) --no-print-directory leaf-arrival LEAF_LEVEL=top LEAF_FROZEN_DB=$(REVB_RESULTS)/6_final.odb \
	  LEAF_ECO_DB=$(REVD_RESULTS)/6_final.odb LEAF_BUILD=$(REVD_CHECK_BUILD)/leaf_arrival \
	  LEAF_LIB_FILES_slow='$(REVD_SLOW_LIBS)' LEAF_LIB_FILES_fast='$(REVD_FAST_LIBS)' $(ECO_LEAF_RULES) \
	  LEAF_ARGS='$(REVD_LEAF_ARGS)' || failed=1; \
	$(FLOW_PYTHON) scripts/floorplan_against_base.py --base-def $(REVB_FINAL)/markab_desp.def --def $(REVD_FINAL)/markab_desp.def \
	  --base-scan $(REVB_CHAINS) --scan $(REVD_CHAINS) -- \
	  --floorplan $(TOP_BUILD)/floorplan/floorplan.json --lane-scan $(LANE_BUILD)/scan/chains.json \
	  --cells $(TOP_BUILD)/cells_placed.json --config $(TOP_CONFIG) \
	  --lef $(FLOW_TECH_LEF) $(FLOW_SC_LEF) $(FLOW_SRAM_LEFS) $(LANE_VIEWS)/desp_lane.lef || failed=1; \
	exit $$failed

# Flat timing reads the revision's whole sign-off run
# Each part runs whatever the others give, so that a listed miss in one
# does not leave the rest unrun; the target fails if any part does.
checks-revd:
	failed=0; \
	$(MAKE) --no-print-directory checks-revd-ci || failed=1; \
	$(MAKE) --no-print-directory checks-revd-layout || failed=1; \
	$(MAKE) --no-print-directory flat-timing FLAT_BUILD=$(REVD_CHECK_BUILD)/flat \
	  FLAT_LANE_DIR=$(REVD_LANE_SIGNOFF) FLAT_TOP_DIR=$(BUILD)/signoff/$(REVD_NAME) FLAT_LANE_VIEWS=$(REVB_LANE_VIEWS) || failed=1; \
	exit $$failed

# Masks that the revision changes, layer by layer, from the two GDS files
.PHONY: revd-masks
revd-masks: $(REVD_FINAL)/markab_desp.gds
	$(GDS_PYTHON) scripts/mask_diff.py --base $(REVB_FINAL)/markab_desp.gds --revised $(REVD_FINAL)/markab_desp.gds \
	  --top markab_desp --out $(REVD_BUILD)/mask_diff --threads $(REVB_MASK_THREADS)

# Picture of the routed revision, as the flow draws its tops
.PHONY: revd-picture
REVD_PICTURE_WIDTH ?= 1600
$(TOP_BUILD)/pictures/markab_desp_revd.png: $(REVD_FINAL)/markab_desp.def flow/picture.tcl
	mkdir -p $(dir $@)
	QT_QPA_PLATFORM=offscreen FLOW_TECH_LEF=$(FLOW_TECH_LEF) FLOW_SC_LEF=$(FLOW_SC_LEF) \
	PICTURE_WIDTH=$(REVD_PICTURE_WIDTH) PICTURE_LEFS='$(FLOW_SRAM_LEFS) $(LANE_VIEWS)/desp_lane.lef' PICTURE_DEF=$< PICTURE_PNG=$@ \
	$(PICTURE_EXE) -no_init -exit flow/picture.tcl > $@.log 2>&1 || { tail -20 $@.log; exit 1; }

revd-picture: $(TOP_BUILD)/pictures/markab_desp_revd.png
