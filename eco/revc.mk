# Revision C of both production tops and their lanes: the ID register's
# revision field from tie cells, and spare groups at both levels, as
# functional ECOs on the bases' signed-off routed databases. Without GRADE
# the bases are the kit-update ECO lane and the 105 MHz revision B top, with
# GRADE=115 the grade's lane and its revision B top.

.PHONY: revc revc-synth revc-lane revc-top revc-top-eco tie-check tie-check-fault

REVC_NAME      := revc$(GRADE_SUFFIX)
REVC_FILELIST  := $(ECO_RTL)/$(REVC_NAME)/files$(GRADE_SUFFIX).f
REVC_RTL        = $(shell sed -e 's|#.*||' -e 's|//.*||' $(REVC_FILELIST) 2>/dev/null | grep -v '^ *+')
REVC_TOP_BUILD := $(TOP_BUILD)/revc
REVC_SYNTH     := $(REVC_TOP_BUILD)/synth/markab_desp.v

# Synthesis of the patched RTL on the updated kit, as for revision B. The
# revision field's module keeps its borders by its own attribute, so the
# tie cells' outputs stay wires into the read multiplexer. Naming it to
# synthesis as a module kept whole instead rebuilt 149 registers of other
# modules with other reset mappings and names, which the patch, rooted at
# registers by name, can't take.

$(REVC_TOP_BUILD)/synth/inputs.sha: $(ECO_RTL)/$(REVC_NAME)/files.f $(FLOW_SRAM_SLOW_LIBS) $(REVB_LANE_VIEWS)/desp_lane_slow.lib $(KIT_MANIFEST) FORCE
	$(call stamp,$(REVC_FILELIST) $(REVC_RTL) $(TOP_SYNTH_SDC) $(SYNTH_SCRIPT) $(FLOW_SLOW_LIB) $(FLOW_SRAM_SLOW_LIBS) \
	  $(REVB_LANE_VIEWS)/desp_lane_slow.lib $(KIT_TECH_LEF) $(KIT_DONT_USE),$(SYNTH_EFFORT))

$(REVC_SYNTH): private export SYNTH_DONT_USE = $(shell cat $(KIT_DONT_USE))
$(REVC_SYNTH): private FLOW_TECH_LEF = $(KIT_TECH_LEF)
$(REVC_SYNTH): $(REVC_TOP_BUILD)/synth/inputs.sha
	$(call synthesize,markab_desp,$(REVC_FILELIST),$(TOP_SYNTH_SDC),$@,$(FLOW_SLOW_LIB) $(FLOW_SRAM_SLOW_LIBS) $(REVB_LANE_VIEWS)/desp_lane_slow.lib,desp_lane,,$(FLOW_THREADS))

revc-synth: $(REVC_SYNTH)

# Spare groups
# One mix at both levels, from the functions that the netlists use most and
# the updated kit's allowed cells. A group has a complete set within 150 um
# of every cell of the level's own logic.
SPARE_MIX := $(addprefix sky130_fd_sc_hd__,inv_1 inv_4 buf_1 buf_4 nand2_1 nor2_1 a21oi_1 o21ai_1 xor2_1 mux2_1 \
  sdfxtp_1 sedfxtp_1 conb_1)
SPARE_REACH_UM := 150
comma := ,
space := $(subst ,, )
SPARE_PLAN_ARGS = --lef $(FLOW_SC_LEF) --mix $(subst $(space),$(comma),$(SPARE_MIX)) --reach-um $(SPARE_REACH_UM)

# Lane spares stay this far off the port registers in their rows, so that
# no port path is routed again
SPARE_PORT_KEEPOUT_UM := 10

# Lane
ifeq ($(GRADE),)
REVC_LANE_BASE    := $(ECO_LANE_RESULTS)
REVC_LANE_BASE_DEF = $(ECO_LANE_FINAL)/desp_lane.def
REVC_LANE_CONFIG  := flow/lane/config.mk
REVC_LANE_VARS     = RCX_RULES=$(KIT_RCX_MAX)
else
REVC_LANE_BASE    := $(LANE_RESULTS)
REVC_LANE_BASE_DEF = $(LANE_BUILD)/final/desp_lane.def
REVC_LANE_CONFIG  := $(LANE_CONFIG)
REVC_LANE_VARS     =
endif
REVC_LANE_BUILD   := $(LANE_BUILD)/revc
REVC_LANE_RESULTS := $(LANE_BUILD)/results/sky130hd/desp_lane/revc
REVC_LANE_FINAL   := $(LANE_BUILD)/final_revc
REVC_LANE_VIEWS   := $(LANE_BUILD)/views_revc

REVC_SOURCES = scripts/spare_plan.py eco/spares.tcl eco/revc_route.tcl tools/eco_route.tcl scripts/route_release.py eco/revb_final.tcl scripts/def_splice.py \
  tools/eco_check.tcl tools/extract.tcl flow/hooks/detail_place_setup.tcl

# $(call revc-route,FOLDER,ENVIRONMENT): the routing of FOLDER/patched.def
# in its two stages, each in rounds that release the held nets that the
# last round could not pass, until no violation touches a routed net; each
# stage's nets are spliced in, to FOLDER/spliced.def, and FOLDER/routed.txt
# lists every routed net
REVC_ROUTE_ROUNDS ?= 6
define revc-route
	set -e; for stage in nets leaves; do \
	  if [ $$stage = nets ]; then input=$(1)/patched.def; output=$(1)/patched_nets.def; \
	  else input=$(1)/patched_nets.def; output=$(1)/spliced.def; fi; \
	  : > $(1)/release_$$stage.txt; : > $(1)/hotspots_$$stage.txt; : > $(1)/routed_$$stage.txt; \
	  if [ $$stage = leaves ] && ! grep -q '^clock_sink ' $(1)/changes.txt; then cp $$input $$output; continue; fi; \
	  for round in $$(seq $(REVC_ROUTE_ROUNDS)); do \
	    $(2) REVC_ROUTE_STAGE=$$stage REVC_DEF_IN=$$input REVC_CHANGES=$(1)/changes.txt \
	    REVC_RELEASE=$(1)/release_$$stage.txt REVC_HOTSPOTS=$(1)/hotspots_$$stage.txt \
	    REVC_DEF_OUT=$(1)/routed_$$stage.def REVC_DRC_REPORT=$(1)/route_drc_$$stage.rpt REVC_ROUTED=$(1)/routed_$$stage.txt \
	    $(LAYOUT_EXE) -exit -no_init -threads $(FLOW_THREADS) eco/revc_route.tcl > $(1)/route_$${stage}_$$round.log 2>&1 \
	      || { tail -20 $(1)/route_$${stage}_$$round.log; exit 1; }; \
	    status=0; $(PYTHON) scripts/route_release.py --drc $(1)/route_drc_$$stage.rpt --routed $(1)/routed_$$stage.txt \
	      --release $(1)/release_$$stage.txt --hotspots $(1)/hotspots_$$stage.txt || status=$$?; \
	    if [ $$status -eq 0 ]; then break; fi; \
	    if [ $$status -ne 3 ] || [ $$round -eq $(REVC_ROUTE_ROUNDS) ]; then echo "routing of $(1), $$stage, left violations"; exit 1; fi; \
	  done; \
	  $(PYTHON) scripts/def_splice.py --target $$input --routed $(1)/routed_$$stage.def --nets $(1)/routed_$$stage.txt --out $$output; \
	done
	cat $(1)/routed_nets.txt $(1)/routed_leaves.txt > $(1)/routed.txt
endef

REVC_LANE_ENV = REVC_TECH_LEF=$(KIT_TECH_LEF) REVC_CELL_LEF=$(FLOW_SC_LEF) REVC_MACRO_LEFS= ECO_ROUTE_TCL=$(CURDIR)/tools/eco_route.tcl \
  REVC_PROTECTED=$(REVC_LANE_BUILD)/protected.txt REVB_TECH_LEF=$(KIT_TECH_LEF) REVB_CELL_LEF=$(FLOW_SC_LEF) REVB_MACRO_LEFS= \
  ECO_SLOW_LIB_FILES='$(FLOW_SLOW_LIB)' ECO_FAST_LIB_FILES='$(FLOW_FAST_LIB)' \
  ECO_SDC=$(LANE_SDC) KIT_SETRC=$(KIT_SETRC) KIT_RCX_MAX=$(KIT_RCX_MAX) \
  ECO_CHECK_TCL=$(CURDIR)/tools/eco_check.tcl ECO_EXTRACT_TCL=$(CURDIR)/tools/extract.tcl \
  ECO_FILL_CELLS='$(ECO_FILL_CELLS)' FLOW_REPO=$(CURDIR)

$(REVC_LANE_BUILD)/eco.sha: $(REVC_LANE_BASE)/6_final.odb $(REVC_LANE_BASE_DEF) FORCE
	$(call stamp,$(REVC_LANE_BASE)/6_final.odb $(REVC_LANE_BASE_DEF) $(REVC_SOURCES) $(LANE_SDC) $(FLOW_SC_LEF) $(KIT_MANIFEST),\
	  $(SPARE_MIX) $(SPARE_REACH_UM) $(SPARE_PORT_KEEPOUT_UM) $(FLOW_THREADS))

# Plan, spares, routing with the rest held, splice and the routed database
$(REVC_LANE_RESULTS)/6_1_fill.odb: $(REVC_LANE_BUILD)/eco.sha
	mkdir -p $(REVC_LANE_BUILD) $(REVC_LANE_RESULTS)
	$(PYTHON) scripts/spare_plan.py --def $(REVC_LANE_BASE_DEF) $(SPARE_PLAN_ARGS) \
	  --port-keepout-um $(SPARE_PORT_KEEPOUT_UM) --out $(REVC_LANE_BUILD)/plan.json --cells $(REVC_LANE_BUILD)/plan.txt \
	  --protected $(REVC_LANE_BUILD)/protected.txt > $(REVC_LANE_BUILD)/plan.log
	$(REVC_LANE_ENV) SPARE_DB_IN=$(REVC_LANE_BASE)/6_final.odb SPARE_PLAN=$(REVC_LANE_BUILD)/plan.txt \
	SPARE_CHANGES=$(REVC_LANE_BUILD)/changes.txt SPARE_DB_OUT=$(REVC_LANE_BUILD)/patched.odb SPARE_DEF_OUT=$(REVC_LANE_BUILD)/patched.def \
	$(call layout-script,eco/spares.tcl,$(REVC_LANE_BUILD)/spares.log,$(FLOW_THREADS))
	$(call revc-route,$(REVC_LANE_BUILD),$(REVC_LANE_ENV))
	$(REVC_LANE_ENV) REVB_DEF_IN=$(REVC_LANE_BUILD)/spliced.def ECO_DB_OUT=$@ ECO_SDC_OUT=$(REVC_LANE_RESULTS)/6_1_fill.sdc \
	$(call layout-script,eco/revb_final.tcl,$(REVC_LANE_BUILD)/final.log,$(FLOW_THREADS))

$(REVC_LANE_RESULTS)/6_final.odb: $(REVC_LANE_RESULTS)/6_1_fill.odb
	mkdir -p $(LANE_BUILD)/logs
	cd $(LANE_BUILD) && $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(CURDIR)/$(REVC_LANE_CONFIG) WORK_HOME=$(LANE_BUILD) FLOW_VARIANT=revc \
	  NUM_CORES=$(FLOW_THREADS) FLOW_LEVEL_BUILD=$(LANE_BUILD) \
	  $(FLOW_ORFS_VARS) $(LAYOUT_MAKE_VARS) $(FLOW_GRADE_VARS) $(REVC_LANE_VARS) do-6_report do-gds > $(LANE_BUILD)/logs/revc_final.log 2>&1 \
	  || { tail -30 $(LANE_BUILD)/logs/revc_final.log; exit 1; }
	cp $(REVC_LANE_RESULTS)/6_1_fill.sdc $(REVC_LANE_RESULTS)/6_final.sdc

$(REVC_LANE_FINAL)/desp_lane.gds: $(REVC_LANE_RESULTS)/6_final.odb flow/gds_pins.py
	mkdir -p $(dir $@)
	$(GDS_PYTHON) flow/gds_pins.py --gds $(REVC_LANE_RESULTS)/6_final.gds --top desp_lane --out $@

$(REVC_LANE_FINAL)/desp_lane.def: $(REVC_LANE_RESULTS)/6_final.odb
	mkdir -p $(dir $@)
	cp $(REVC_LANE_RESULTS)/6_final.def $@

# The lane's views, one corner a session, and its abstract from the slow
# session, which must equal the base's
$(REVC_LANE_VIEWS)/views.sdc: $(REVC_LANE_RESULTS)/6_final.odb
	mkdir -p $(REVC_LANE_VIEWS)
	grep -v -e set_driving_cell -e set_timing_derate $(REVC_LANE_RESULTS)/6_final.sdc > $@

$(REVC_LANE_VIEWS)/desp_lane_%.lib: $(REVC_LANE_VIEWS)/views.sdc flow/write_views.tcl tools/extract.tcl
	VIEW_DB=$(REVC_LANE_RESULTS)/6_final.odb VIEW_SDC=$< VIEW_LIBRARY=desp_lane_$* VIEW_LIB=$@ \
	VIEW_LIB_FILES='$(call corner_lib,$*)' VIEW_RULES=$(call eco_corner_rules,$*) \
	VIEW_LEF=$(if $(filter slow,$*),$(REVC_LANE_VIEWS)/desp_lane_abstract.lef,) FLOW_PLATFORM_DIR=$(FLOW_PLATFORM_DIR) \
	$(call layout-script,flow/write_views.tcl,$(REVC_LANE_VIEWS)/views_$*.log,$(FLOW_THREADS))

$(REVC_LANE_VIEWS)/desp_lane.lef: $(REVC_LANE_VIEWS)/desp_lane_slow.lib flow/antenna_lef.py
	$(FLOW_PYTHON) flow/antenna_lef.py --lef $(REVC_LANE_VIEWS)/desp_lane_abstract.lef --out $@

REVC_LANE_VIEW_FILES = $(foreach corner,slow typical fast,$(REVC_LANE_VIEWS)/desp_lane_$(corner).lib) $(REVC_LANE_VIEWS)/desp_lane.lef

revc-lane: $(REVC_LANE_FINAL)/desp_lane.gds $(REVC_LANE_FINAL)/desp_lane.def $(REVC_LANE_VIEW_FILES)

# Revision field check
# Each tie cell's net must reach a gate of the read multiplexer and its own
# hrdata bit. The fault copy folds bit 3 into its readers, as synthesis
# would if a constant crossed the module's border, and must fail.
TIE_ENV = TIE_TECH_LEF=$(KIT_TECH_LEF) TIE_CELL_LEF=$(FLOW_SC_LEF) \
  TIE_MACRO_LEFS='$(FLOW_SRAM_LAYOUT_LEFS) $(LANE_VIEWS)/desp_lane.lef' \
  TIE_LIB_FILES='$(FLOW_SLOW_LIB) $(FLOW_SRAM_SLOW_LIBS) $(REVB_LANE_VIEWS)/desp_lane_slow.lib'
REVC_FOLDED := $(REVC_TOP_BUILD)/folded/markab_desp.v

tie-check: $(REVC_SYNTH)
	$(TIE_ENV) TIE_NETLIST=$(REVC_SYNTH) TIE_REPORT=$(REVC_TOP_BUILD)/tie_check.rpt \
	$(call layout-script,scripts/tie_check.tcl,$(REVC_TOP_BUILD)/tie_check.log,2)
	cat $(REVC_TOP_BUILD)/tie_check.rpt

$(REVC_FOLDED): $(REVC_SYNTH) scripts/fold_bit.py scripts/netlist_edit.py
	mkdir -p $(dir $@)
	$(PYTHON) scripts/fold_bit.py --netlist $(REVC_SYNTH) --bit 3 --out $@

tie-check-fault: $(REVC_FOLDED)
	rm -f $(REVC_TOP_BUILD)/tie_check_fault.rpt
	if $(TIE_ENV) TIE_NETLIST=$(REVC_FOLDED) TIE_REPORT=$(REVC_TOP_BUILD)/tie_check_fault.rpt \
	  $(LAYOUT_EXE) -exit -no_init -threads 2 scripts/tie_check.tcl > $(REVC_TOP_BUILD)/tie_check_fault.log 2>&1; then \
	  echo "tie check passed on the folded netlist"; exit 1; fi
	grep -q '^tie check: FAIL, 1 of 16' $(REVC_TOP_BUILD)/tie_check_fault.rpt || { echo "tie check did not fail on bit 3 alone"; exit 2; }
	grep '^bit *3:\|^tie check' $(REVC_TOP_BUILD)/tie_check_fault.rpt

# Top
REVC_TOP_BASE     := $(REVB_RESULTS)
REVC_TOP_BASE_DEF := $(REVB_FINAL)/markab_desp.def
REVC_TOP_RESULTS  := $(TOP_BUILD)/results/sky130hd/markab_desp/revc
REVC_TOP_FINAL    := $(TOP_BUILD)/final_revc

# Feed buffers of the top's spare flip-flops: a group whose flip-flops
# would take a leaf branch longer than 50 um, as do those in channels and
# beside the lanes, gets a clock buffer of its own beside the leaf's
# nearest sink (eco/spares.tcl). The lane's branches are 80 um at most and
# take none.
SPARE_TOP_LEAF_VARS = SPARE_FEED_UM=50 SPARE_FEED_MASTER=sky130_fd_sc_hd__clkbuf_4

# Slew and capacitance margin of the patch's repair, in percent, and the
# window in which fill gives way to its cells
REVC_REPAIR_MARGIN ?= 30
REVC_WINDOW_UM     ?= 10

# The ECO's own steps time the top with the base's lane views, whose arcs
# the revision C lane keeps within the comparison's tolerance; the final
# report and the sign-off read the revision C lane's views
REVC_TOP_SLOW_LIBS = $(FLOW_SLOW_LIB) $(FLOW_SRAM_SLOW_LIBS) $(REVB_LANE_VIEWS)/desp_lane_slow.lib
REVC_TOP_FAST_LIBS = $(FLOW_FAST_LIB) $(FLOW_SRAM_FAST_LIBS) $(REVB_LANE_VIEWS)/desp_lane_fast.lib
REVC_TOP_SOURCES   = $(REVC_SOURCES) eco/revc_extract.tcl eco/revc_patch.tcl eco/revc_supplies.tcl scripts/eco_roots.py scripts/tie_check.tcl

REVC_TOP_ENV = REVC_TECH_LEF=$(KIT_TECH_LEF) REVC_CELL_LEF=$(FLOW_SC_LEF) ECO_ROUTE_TCL=$(CURDIR)/tools/eco_route.tcl \
  REVC_MACRO_LEFS='$(FLOW_SRAM_LAYOUT_LEFS) $(LANE_VIEWS)/desp_lane.lef' \
  REVB_TECH_LEF=$(KIT_TECH_LEF) REVB_CELL_LEF=$(FLOW_SC_LEF) \
  REVB_MACRO_LEFS='$(FLOW_SRAM_LAYOUT_LEFS) $(LANE_VIEWS)/desp_lane.lef' \
  ECO_SLOW_LIB_FILES='$(REVC_TOP_SLOW_LIBS)' ECO_FAST_LIB_FILES='$(REVC_TOP_FAST_LIBS)' \
  ECO_SDC=$(TOP_SDC) KIT_SETRC=$(KIT_SETRC) KIT_RCX_MAX=$(KIT_RCX_MAX) \
  ECO_CHECK_TCL=$(CURDIR)/tools/eco_check.tcl ECO_EXTRACT_TCL=$(CURDIR)/tools/extract.tcl \
  ECO_FILL_CELLS='$(ECO_FILL_CELLS)' FLOW_REPO=$(CURDIR)

# Roots: registers and outputs whose function differs between the base's
# routed netlist and the resynthesized one, with registers and macro pins
# as cut points and scan held off. The outputs that the revision field's
# tie cells reach join them, since only hrdata[4] and hrdata[8] change
# value at 105 MHz and a patch of those alone would leave the other bits
# folded.
REVC_ROOTS_ARGS = --top markab_desp $(foreach lib,$(REVC_TOP_SLOW_LIBS),--lib $(lib)) \
  --clock core_clk --clock hclk --constant scan_en=0 --scan-port 'scan_in*' --scan-port 'scan_out*' \
  $(foreach lane,u_lane0 u_lane1 u_lane2,--tie-input "$(lane)/scan_in=5'b00000") --threads $(FLOW_THREADS)

# The base's routed netlist, against which the roots are found
$(REVC_TOP_BUILD)/base.v: $(REVC_TOP_BASE)/6_final.odb scripts/write_netlist.tcl
	$(call check-netlist,$<,$@,$(FLOW_THREADS))

$(REVC_TOP_BUILD)/eco.sha: $(REVC_SYNTH) $(REVC_TOP_BUILD)/base.v $(REVC_TOP_BASE)/6_final.odb $(REVC_TOP_BASE_DEF) \
                           $(REVB_LANE_VIEWS)/desp_lane_fast.lib FORCE
	$(call stamp,$(REVC_SYNTH) $(REVC_TOP_BUILD)/base.v $(REVC_TOP_BASE)/6_final.odb $(REVC_TOP_BASE_DEF) $(REVC_TOP_SOURCES) \
	  $(TOP_SDC) $(REVC_TOP_SLOW_LIBS) $(REVC_TOP_FAST_LIBS) $(LANE_VIEWS)/desp_lane.lef $(FLOW_SRAM_LAYOUT_LEFS) $(KIT_MANIFEST),\
	  $(SPARE_MIX) $(SPARE_REACH_UM) $(SPARE_TOP_LEAF_VARS) $(REVC_WINDOW_UM) $(REVC_REPAIR_MARGIN) $(FLOW_THREADS))

# Roots, patch, spares, routing with the rest held, splice and the routed
# database, each step's files kept in the revision's folder
$(REVC_TOP_RESULTS)/6_1_fill.odb: $(REVC_TOP_BUILD)/eco.sha
	mkdir -p $(REVC_TOP_BUILD) $(REVC_TOP_RESULTS)
	$(CHECK_TOOL_ENV) $(PYTHON) scripts/eco_roots.py $(REVC_ROOTS_ARGS) --base $(REVC_TOP_BUILD)/base.v --revised $(REVC_SYNTH) \
	  --out $(REVC_TOP_BUILD)/roots > $(REVC_TOP_BUILD)/roots.log 2>&1 || { tail -20 $(REVC_TOP_BUILD)/roots.log; exit 1; }
	$(TIE_ENV) TIE_NETLIST=$(REVC_SYNTH) TIE_REPORT=$(REVC_TOP_BUILD)/tie_roots.rpt TIE_ROOTS=$(REVC_TOP_BUILD)/roots_ties.txt \
	$(call layout-script,scripts/tie_check.tcl,$(REVC_TOP_BUILD)/tie_roots.log,2)
	{ cat $(REVC_TOP_BUILD)/roots/roots.txt; grep -v '^#' $(REVC_TOP_BUILD)/roots_ties.txt; } | awk '!seen[$$0]++' > $(REVC_TOP_BUILD)/roots.txt
	$(REVC_TOP_ENV) REVC_SYNTH=$(REVC_SYNTH) REVC_LIB_FILES='$(REVC_TOP_SLOW_LIBS)' REVC_ROOTS=$(REVC_TOP_BUILD)/roots.txt \
	REVC_PATCH=$(REVC_TOP_BUILD)/patch.txt \
	$(call layout-script,eco/revc_extract.tcl,$(REVC_TOP_BUILD)/extract.log,$(FLOW_THREADS))
	$(REVC_TOP_ENV) ECO_DB_IN=$(REVC_TOP_BASE)/6_final.odb REVC_PATCH=$(REVC_TOP_BUILD)/patch.txt \
	REVC_WINDOW_UM=$(REVC_WINDOW_UM) REVC_REPAIR_MARGIN=$(REVC_REPAIR_MARGIN) REVC_CHANGES=$(REVC_TOP_BUILD)/changes_patch.txt \
	REVC_DB_OUT=$(REVC_TOP_BUILD)/logic.odb REVC_DEF_OUT=$(REVC_TOP_BUILD)/logic.def \
	$(call layout-script,eco/revc_patch.tcl,$(REVC_TOP_BUILD)/patch.log,$(FLOW_THREADS))
	$(PYTHON) scripts/spare_plan.py --def $(REVC_TOP_BUILD)/logic.def $(SPARE_PLAN_ARGS) \
	  --out $(REVC_TOP_BUILD)/plan.json --cells $(REVC_TOP_BUILD)/plan.txt > $(REVC_TOP_BUILD)/plan.log
	$(REVC_TOP_ENV) $(SPARE_TOP_LEAF_VARS) SPARE_DB_IN=$(REVC_TOP_BUILD)/logic.odb SPARE_PLAN=$(REVC_TOP_BUILD)/plan.txt \
	SPARE_CHANGES=$(REVC_TOP_BUILD)/changes_spares.txt SPARE_DB_OUT=$(REVC_TOP_BUILD)/patched.odb SPARE_DEF_OUT=$(REVC_TOP_BUILD)/patched.def \
	$(call layout-script,eco/spares.tcl,$(REVC_TOP_BUILD)/spares.log,$(FLOW_THREADS))
	SUPPLY_DB_IN=$(REVC_TOP_BUILD)/patched.odb SUPPLY_DB_OUT=$(REVC_TOP_BUILD)/patched.odb SUPPLY_DEF_OUT=$(REVC_TOP_BUILD)/patched.def \
	$(call layout-script,eco/revc_supplies.tcl,$(REVC_TOP_BUILD)/supplies.log,$(FLOW_THREADS))
	cat $(REVC_TOP_BUILD)/changes_patch.txt $(REVC_TOP_BUILD)/changes_spares.txt > $(REVC_TOP_BUILD)/changes.txt
	$(call revc-route,$(REVC_TOP_BUILD),$(REVC_TOP_ENV))
	$(REVC_TOP_ENV) REVB_DEF_IN=$(REVC_TOP_BUILD)/spliced.def ECO_DB_OUT=$@ ECO_SDC_OUT=$(REVC_TOP_RESULTS)/6_1_fill.sdc \
	$(call layout-script,eco/revb_final.tcl,$(REVC_TOP_BUILD)/final.log,$(FLOW_THREADS))

# Final report and GDS, with the revision C lane's layout and views
ifeq ($(GRADE),)
REVC_TOP_CONFIG := flow/top/config.mk
REVC_TOP_VARS    = RCX_RULES=$(KIT_RCX_MAX)
else
REVC_TOP_CONFIG := $(TOP_CONFIG)
REVC_TOP_VARS    =
endif

$(REVC_TOP_RESULTS)/6_final.odb: $(REVC_TOP_RESULTS)/6_1_fill.odb $(REVC_LANE_FINAL)/desp_lane.gds $(REVC_LANE_VIEW_FILES)
	mkdir -p $(TOP_BUILD)/logs
	cd $(TOP_BUILD) && $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(CURDIR)/$(REVC_TOP_CONFIG) WORK_HOME=$(TOP_BUILD) FLOW_VARIANT=revc \
	  NUM_CORES=$(FLOW_THREADS) FLOW_LEVEL_BUILD=$(TOP_BUILD) \
	  $(FLOW_ORFS_VARS) $(LAYOUT_MAKE_VARS) $(FLOW_GRADE_VARS) $(REVC_TOP_VARS) \
	  FLOW_LANE_GDS=$(REVC_LANE_FINAL)/desp_lane.gds FLOW_LANE_SLOW_LIB=$(REVC_LANE_VIEWS)/desp_lane_slow.lib \
	  FLOW_LANE_FAST_LIB=$(REVC_LANE_VIEWS)/desp_lane_fast.lib do-6_report do-gds > $(TOP_BUILD)/logs/revc_final.log 2>&1 \
	  || { tail -30 $(TOP_BUILD)/logs/revc_final.log; exit 1; }
	cp $(REVC_TOP_RESULTS)/6_1_fill.sdc $(REVC_TOP_RESULTS)/6_final.sdc

$(REVC_TOP_FINAL)/markab_desp.gds: $(REVC_TOP_RESULTS)/6_final.odb flow/gds_pins.py
	mkdir -p $(dir $@)
	$(GDS_PYTHON) flow/gds_pins.py --gds $(REVC_TOP_RESULTS)/6_final.gds --top markab_desp --out $@

$(REVC_TOP_FINAL)/markab_desp.def: $(REVC_TOP_RESULTS)/6_final.odb
	mkdir -p $(dir $@)
	cp $(REVC_TOP_RESULTS)/6_final.def $@

revc-top-eco: $(REVC_TOP_RESULTS)/6_1_fill.odb

revc-top: revc-lane $(REVC_TOP_FINAL)/markab_desp.gds $(REVC_TOP_FINAL)/markab_desp.def

revc: revc-top

# [frozen] tables, written from the change lists; the check fails when a
# committed table no longer matches its ECO
.PHONY: revc-frozen revc-frozen-check
REVC_LANE_NAME   := desp_lane$(GRADE_SUFFIX)_revc
REVC_TOP_NAME    := markab_desp$(GRADE_SUFFIX)_revc
REVC_LANE_FROZEN := signoff/revc/$(REVC_LANE_NAME).frozen.toml
REVC_TOP_FROZEN  := signoff/revc/$(REVC_TOP_NAME).frozen.toml
ifeq ($(GRADE),)
REVC_LANE_START := build/flow_lane/final_eco/desp_lane.def
REVC_LANE_TITLE := the kit-update ECO lane
REVC_TOP_START  := build/flow_top/final_revb/markab_desp.def
REVC_TOP_TITLE  := revision B of the 105 MHz top
else
REVC_LANE_START := build/flow_lane_115/final/desp_lane.def
REVC_LANE_TITLE := the 115 MHz grade's lane
REVC_TOP_START  := build/flow_top_115/final_revb/markab_desp.def
REVC_TOP_TITLE  := revision B of the 115 MHz top
endif
REVC_LANE_FROZEN_ARGS = --changes $(REVC_LANE_BUILD)/changes.txt --routed $(REVC_LANE_BUILD)/routed.txt \
  --base-def $(REVC_LANE_BASE_DEF) --revised-def $(REVC_LANE_FINAL)/desp_lane.def \
  --start $(REVC_LANE_START) --base "$(REVC_LANE_TITLE)" --revision C --spares \
  --reason "revision C on $(REVC_LANE_TITLE): the spare groups, whose flip-flops join leaf nets of the clock tree, and every net routed again (tie nets, those leaf nets, and held nets whose wires shut in a new cell's pins)" \
  --out $(REVC_LANE_FROZEN)
REVC_TOP_FROZEN_ARGS = --changes $(REVC_TOP_BUILD)/changes.txt --routed $(REVC_TOP_BUILD)/routed.txt \
  --base-def $(REVC_TOP_BASE_DEF) --revised-def $(REVC_TOP_FINAL)/markab_desp.def \
  --start $(REVC_TOP_START) --base "$(REVC_TOP_TITLE)" --revision C --spares \
  --reason "revision C on $(REVC_TOP_TITLE): the revision field's patch (its cells and the cells that it removed), the spare groups, whose flip-flops join leaf nets of the clock trees, and every net routed again (the patch's, tie nets, those leaf nets, and held nets whose wires shut in a new cell's pins)" \
  --out $(REVC_TOP_FROZEN)

revc-frozen: $(REVC_LANE_FINAL)/desp_lane.def
	mkdir -p signoff/revc
	$(PYTHON) scripts/revb_frozen.py $(REVC_LANE_FROZEN_ARGS)
	if [ -f $(REVC_TOP_FINAL)/markab_desp.def ]; then $(PYTHON) scripts/revb_frozen.py $(REVC_TOP_FROZEN_ARGS); fi

revc-frozen-check: $(REVC_LANE_FINAL)/desp_lane.def $(REVC_TOP_FINAL)/markab_desp.def
	$(PYTHON) scripts/revb_frozen.py $(REVC_LANE_FROZEN_ARGS) --check
	$(PYTHON) scripts/revb_frozen.py $(REVC_TOP_FROZEN_ARGS) --check

# Own checks
.PHONY: revc-views-compare revc-views-compare-fault spare-coverage spare-coverage-fails checks-revc checks-revc-layout
REVC_CHECK_BUILD := $(abspath $(BUILD))/checks_$(REVC_TOP_NAME)

# The lane's abstract and timing views against its base's. The 105 MHz
# base, the kit-update ECO lane, was handed off with the frozen abstract,
# so its own abstract is written here from its database as the revision's
# is, in the slow corner's session.
ifeq ($(GRADE),)
REVC_BASE_VIEWS    := $(REVC_LANE_BUILD)/base_views
REVC_BASE_LIB_DIR  := $(ECO_LANE_VIEWS)
REVC_BASE_LEF      := $(REVC_BASE_VIEWS)/desp_lane.lef

$(REVC_BASE_VIEWS)/desp_lane_abstract.lef: $(ECO_LANE_VIEWS)/views.sdc flow/write_views.tcl tools/extract.tcl
	mkdir -p $(dir $@)
	VIEW_DB=$(ECO_LANE_RESULTS)/6_final.odb VIEW_SDC=$< VIEW_LIBRARY=desp_lane_slow VIEW_LIB=$(REVC_BASE_VIEWS)/desp_lane_slow.lib \
	VIEW_LIB_FILES='$(FLOW_SLOW_LIB)' VIEW_RULES=$(KIT_RCX_MAX) VIEW_LEF=$@ FLOW_PLATFORM_DIR=$(FLOW_PLATFORM_DIR) \
	$(call layout-script,flow/write_views.tcl,$(REVC_BASE_VIEWS)/views_slow.log,$(FLOW_THREADS))

$(REVC_BASE_LEF): $(REVC_BASE_VIEWS)/desp_lane_abstract.lef flow/antenna_lef.py
	$(FLOW_PYTHON) flow/antenna_lef.py --lef $< --out $@
else
REVC_BASE_LIB_DIR  := $(LANE_VIEWS)
REVC_BASE_LEF      := $(LANE_VIEWS)/desp_lane.lef
endif

# Times within 0.020 ns or 2.5% of the base's value, pin capacitances
# within 12%. The spare flip-flops load leaves beside those of the port
# registers and of the scan chains' last registers (scan_out[4] of the 115
# MHz lane rose by 0.071 ns, 2.0%, at the slow corner),
# which moves the port registers' clock arrival and so the ports' setup and
# hold constraints (by up to 0.0149 ns at cfg_desp_freq[16] in the 115 MHz
# lane), and nets routed again beside a port net add or take away coupling
# (scan_in[3] of the 105 MHz lane gained 10.5%). A first tolerance of 0.010
# ns, 2% and 10% failed on these. The tops are signed off on the new views,
# which carry them.
REVC_VIEW_TOLERANCE = --time-abs 0.020 --time-rel 0.025 --cap-rel 0.12
REVC_BASE_LIBS = $(foreach corner,slow typical fast,$(REVC_BASE_LIB_DIR)/desp_lane_$(corner).lib)

revc-views-compare: $(REVC_LANE_VIEW_FILES) $(REVC_BASE_LEF) $(REVC_BASE_LIBS)
	$(FLOW_PYTHON) scripts/view_compare.py $(REVC_BASE_LIB_DIR) $(REVC_LANE_VIEWS) --base-lef $(REVC_BASE_LEF) \
	  $(REVC_VIEW_TOLERANCE) --out $(REVC_CHECK_BUILD)/view_compare

# A delay planted in a copy of the revision's views must fail
revc-views-compare-fault: $(REVC_LANE_VIEW_FILES) $(REVC_BASE_LEF) $(REVC_BASE_LIBS)
	status=0; $(FLOW_PYTHON) scripts/view_compare.py $(REVC_BASE_LIB_DIR) $(REVC_LANE_VIEWS) --base-lef $(REVC_BASE_LEF) \
	  $(REVC_VIEW_TOLERANCE) --plant-fault --out $(REVC_CHECK_BUILD)/view_compare_fault > $(REVC_CHECK_BUILD)/view_compare_fault.log || status=$$?; \
	if [ $$status -ne 1 ]; then echo "view comparison ended with exit $$status on the planted fault"; exit 1; fi; \
	echo "view comparison failed on the planted fault, as it must"

# Spare coverage on each legalized DEF of the revision, with a map; a
# planted gap at each level and the lane's base without spares must fail
SPARE_CHECK_ARGS = --mix $(subst $(space),$(comma),$(SPARE_MIX)) --limit-um $(SPARE_REACH_UM)
SPARE_TOP_LEFS   = $(FLOW_SRAM_LAYOUT_LEFS) $(LANE_VIEWS)/desp_lane.lef

spare-coverage: $(REVC_LANE_FINAL)/desp_lane.def $(REVC_TOP_FINAL)/markab_desp.def
	mkdir -p $(REVC_CHECK_BUILD)/spares
	failed=0; \
	$(PYTHON) scripts/spare_coverage.py $(SPARE_CHECK_ARGS) --def $(REVC_LANE_FINAL)/desp_lane.def \
	  --json $(REVC_CHECK_BUILD)/spares/lane.json --report $(REVC_CHECK_BUILD)/spares/lane.txt \
	  --map $(REVC_CHECK_BUILD)/spares/lane.png || failed=1; \
	$(PYTHON) scripts/spare_coverage.py $(SPARE_CHECK_ARGS) --def $(REVC_TOP_FINAL)/markab_desp.def --lef $(SPARE_TOP_LEFS) \
	  --json $(REVC_CHECK_BUILD)/spares/top.json --report $(REVC_CHECK_BUILD)/spares/top.txt \
	  --map $(REVC_CHECK_BUILD)/spares/top.png || failed=1; \
	exit $$failed

spare-coverage-fails: $(REVC_LANE_FINAL)/desp_lane.def $(REVC_TOP_FINAL)/markab_desp.def
	mkdir -p $(REVC_CHECK_BUILD)/spares
	$(PYTHON) scripts/spare_coverage.py $(SPARE_CHECK_ARGS) --def $(REVC_LANE_FINAL)/desp_lane.def --plant-gap --expect-fail \
	  --json $(REVC_CHECK_BUILD)/spares/lane_gap.json --map $(REVC_CHECK_BUILD)/spares/lane_gap.png
	$(PYTHON) scripts/spare_coverage.py $(SPARE_CHECK_ARGS) --def $(REVC_TOP_FINAL)/markab_desp.def --lef $(SPARE_TOP_LEFS) \
	  --plant-gap --expect-fail --json $(REVC_CHECK_BUILD)/spares/top_gap.json --map $(REVC_CHECK_BUILD)/spares/top_gap.png
	$(PYTHON) scripts/spare_coverage.py $(SPARE_CHECK_ARGS) --def $(REVC_LANE_BASE_DEF) --expect-fail \
	  --json $(REVC_CHECK_BUILD)/spares/lane_base.json

# Spare pins: every input of a spare is on its group's tie net or, for a
# flip-flop's clock, on a clock net, and no output drives anything, so no
# spare flip-flop is in a scan chain
.PHONY: spare-pins spare-pins-fault
spare-pins: $(REVC_LANE_FINAL)/desp_lane.def $(REVC_TOP_FINAL)/markab_desp.def
	$(PYTHON) scripts/spare_pins.py --def $(REVC_LANE_FINAL)/desp_lane.def
	$(PYTHON) scripts/spare_pins.py --def $(REVC_TOP_FINAL)/markab_desp.def

spare-pins-fault: $(REVC_LANE_FINAL)/desp_lane.def
	$(PYTHON) scripts/spare_pins.py --def $(REVC_LANE_FINAL)/desp_lane.def --plant-fault --expect-fail

# The checks of revision B, on both levels of revision C: banned cells, scan
# flush through every chain, the four-state run on the routed netlists,
# equivalence with the RTL, the AHB probe, macro and pin places, clock
# arrival at every leaf against the base with the spare flip-flops as added
# sinks, the floorplan and scan check, and the [frozen] tables' source
REVC_XCHECK_FILES = tests/xcheck/files$(GRADE_SUFFIX)_revc.f
REVC_CHECK_VARS = CHECK_BUILD=$(REVC_CHECK_BUILD) CHECK_LANE_DB=$(REVC_LANE_RESULTS)/6_final.odb \
  CHECK_TOP_DB=$(REVC_TOP_RESULTS)/6_final.odb SCAN_TOP_CHAINS=$(REVB_CHAINS) XCHECK_FILES=$(REVC_XCHECK_FILES) \
  XCHECK_GATES_KEY=xcheck_gates_revc EQUIV_TOP_FILELIST=$(REVC_FILELIST)

checks-revc-ci: $(REVC_TOP_FINAL)/markab_desp.def $(REVC_LANE_FINAL)/desp_lane.def
	failed=0; \
	$(MAKE) --no-print-directory xcheck xcheck-gates scanflush equiv $(REVC_CHECK_VARS) || failed=1; \
	$(CHECK_TOOL_ENV) $(PYTHON) scripts/xcheck.py --files $(REVC_XCHECK_FILES) --out $(REVC_CHECK_BUILD)/xcheck_probe \
	  --probe --expect-idle || failed=1; \
	$(MAKE) --no-print-directory eco-no-banned ECO_LANE_DEF=$(REVC_LANE_FINAL)/desp_lane.def \
	  ECO_TOP_DEF=$(REVC_TOP_FINAL)/markab_desp.def CENSUS_BUILD=$(REVC_CHECK_BUILD) || failed=1; \
	$(MAKE) --no-print-directory tie-check spare-pins spare-coverage revc-views-compare revc-frozen-check || failed=1; \
	exit $$failed

checks-revc-layout: $(REVC_TOP_FINAL)/markab_desp.def $(REVC_LANE_FINAL)/desp_lane.def
	failed=0; \
	$(MAKE) --no-print-directory macro-placement ECO_LANE_DEF=$(REVC_LANE_FINAL)/desp_lane.def FROZEN_LANE_DEF=$(REVC_LANE_BASE_DEF) \
	  ECO_TOP_DEF=$(REVC_TOP_FINAL)/markab_desp.def FROZEN_TOP_DEF=$(REVC_TOP_BASE_DEF) CENSUS_BUILD=$(REVC_CHECK_BUILD) || failed=1; \
	$(MAKE) --no-print-directory leaf-arrival LEAF_LEVEL=lane LEAF_FROZEN_DB=$(REVC_LANE_BASE)/6_final.odb \
	  LEAF_ECO_DB=$(REVC_LANE_RESULTS)/6_final.odb LEAF_BUILD=$(REVC_CHECK_BUILD)/leaf_arrival_lane \
	  LEAF_LIB_FILES_slow='$(FLOW_SLOW_LIB)' LEAF_LIB_FILES_fast='$(FLOW_FAST_LIB)' $(ECO_LEAF_RULES) \
	  LEAF_ARGS='--added spare_*' || failed=1; \
	$(MAKE) --no-print-directory leaf-arrival LEAF_LEVEL=top LEAF_FROZEN_DB=$(REVC_TOP_BASE)/6_final.odb \
	  LEAF_ECO_DB=$(REVC_TOP_RESULTS)/6_final.odb LEAF_BUILD=$(REVC_CHECK_BUILD)/leaf_arrival_top \
	  LEAF_LIB_FILES_slow='$(REVC_TOP_SLOW_LIBS)' LEAF_LIB_FILES_fast='$(REVC_TOP_FAST_LIBS)' $(ECO_LEAF_RULES) \
	  LEAF_ARGS='--added spare_*' || failed=1; \
	$(FLOW_PYTHON) scripts/floorplan_against_base.py --base-def $(REVC_TOP_BASE_DEF) --def $(REVC_TOP_FINAL)/markab_desp.def \
	  --base-scan $(REVB_CHAINS) --scan $(REVB_CHAINS) -- \
	  --floorplan $(TOP_BUILD)/floorplan/floorplan.json --lane-scan $(LANE_BUILD)/scan/chains.json \
	  --cells $(TOP_BUILD)/cells_placed.json --config $(TOP_CONFIG) \
	  --lef $(FLOW_TECH_LEF) $(FLOW_SC_LEF) $(FLOW_SRAM_LEFS) $(LANE_VIEWS)/desp_lane.lef || failed=1; \
	exit $$failed

# Flat timing reads the revision's whole sign-off runs
checks-revc: checks-revc-ci checks-revc-layout
	$(MAKE) --no-print-directory flat-timing FLAT_BUILD=$(REVC_CHECK_BUILD)/flat \
	  FLAT_LANE_DIR=$(BUILD)/signoff/$(REVC_LANE_NAME) FLAT_TOP_DIR=$(BUILD)/signoff/$(REVC_TOP_NAME) FLAT_LANE_VIEWS=$(REVC_LANE_VIEWS)

# Masks that the revision changes, layer by layer, at both levels
.PHONY: revc-masks
revc-masks: $(REVC_TOP_FINAL)/markab_desp.gds $(REVC_LANE_FINAL)/desp_lane.gds
	$(GDS_PYTHON) scripts/mask_diff.py --base $(REVB_FINAL)/markab_desp.gds --revised $(REVC_TOP_FINAL)/markab_desp.gds \
	  --top markab_desp --out $(REVC_TOP_BUILD)/mask_diff --threads $(REVB_MASK_THREADS)
	$(GDS_PYTHON) scripts/mask_diff.py --base $(if $(GRADE),$(LANE_BUILD)/final/desp_lane.gds,$(ECO_LANE_FINAL)/desp_lane.gds) \
	  --revised $(REVC_LANE_FINAL)/desp_lane.gds --top desp_lane --out $(REVC_LANE_BUILD)/mask_diff --threads $(REVB_MASK_THREADS)

# Metal-only ECO stage
# A changed netlist becomes a metal-only change of a revision C database:
# revision bits move between the outputs of their tie cells, the patch's
# gates take free spares, a new register takes a spare flip-flop and joins
# its clock's chain, and the changed nets are routed with every other wire
# held. Its test works on a copy of the 115 MHz revision C top: the revision
# field set to its next value (0x0221) and a planted fix, a register that
# holds the interrupt line high for two cycles at least (the patches in
# tests/metal_eco). The copy is a test of the stage, never signed off and
# delivered as no database.
.PHONY: metal-test metal-test-masks metal-test-equiv metal-test-timing
METAL_BUILD    := $(TOP_BUILD)/metal_test
METAL_RESULTS  := $(TOP_BUILD)/results/sky130hd/markab_desp/metal_test
METAL_FILELIST := $(ECO_RTL)/metal_test/files$(GRADE_SUFFIX).f
METAL_RTL       = $(shell sed -e 's|#.*||' -e 's|//.*||' $(METAL_FILELIST) 2>/dev/null | grep -v '^ *+')
METAL_SYNTH    := $(METAL_BUILD)/synth/markab_desp.v

# The new netlist uses the spare mix alone, with the clock gate that the
# RTL instantiates and the plain twins of the two spare flip-flops, which
# synthesis maps registers to before scan, so that every gate of a patch
# has a spare of its master and every new register a spare flip-flop
METAL_KEEP_CELLS = $(SPARE_MIX) sky130_fd_sc_hd__sdlclkp_4 sky130_fd_sc_hd__dfxtp_1 sky130_fd_sc_hd__edfxtp_1
METAL_DONT_USE   = $(shell sed -n 's/^ *cell *( *"\{0,1\}\(sky130_fd_sc_hd__[a-z0-9_]*\)"\{0,1\} *).*/\1/p' $(FLOW_SLOW_LIB) \
  | grep -v -x $(foreach cell,$(METAL_KEEP_CELLS),-e $(cell)))

$(METAL_BUILD)/synth/inputs.sha: $(ECO_RTL)/metal_test/files.f $(FLOW_SRAM_SLOW_LIBS) $(REVB_LANE_VIEWS)/desp_lane_slow.lib FORCE
	$(call stamp,$(METAL_FILELIST) $(METAL_RTL) $(TOP_SYNTH_SDC) $(SYNTH_SCRIPT) $(FLOW_SLOW_LIB) $(FLOW_SRAM_SLOW_LIBS) \
	  $(REVB_LANE_VIEWS)/desp_lane_slow.lib $(KIT_TECH_LEF),$(SYNTH_EFFORT) $(METAL_KEEP_CELLS))

$(METAL_SYNTH): private export SYNTH_DONT_USE = $(METAL_DONT_USE)
$(METAL_SYNTH): private FLOW_TECH_LEF = $(KIT_TECH_LEF)
$(METAL_SYNTH): $(METAL_BUILD)/synth/inputs.sha
	$(call synthesize,markab_desp,$(METAL_FILELIST),$(TOP_SYNTH_SDC),$@,$(FLOW_SLOW_LIB) $(FLOW_SRAM_SLOW_LIBS) $(REVB_LANE_VIEWS)/desp_lane_slow.lib,desp_lane,,$(FLOW_THREADS))

$(METAL_BUILD)/base.v: $(REVC_TOP_RESULTS)/6_final.odb scripts/write_netlist.tcl
	$(call check-netlist,$<,$@,$(FLOW_THREADS))

METAL_SOURCES = eco/metal.tcl eco/metal_clocks.tcl eco/revc_extract.tcl eco/revc_route.tcl tools/eco_route.tcl \
  scripts/route_release.py scripts/def_splice.py eco/revb_final.tcl scripts/eco_roots.py scripts/tie_check.tcl

$(METAL_BUILD)/eco.sha: $(METAL_SYNTH) $(METAL_BUILD)/base.v $(REVC_TOP_RESULTS)/6_final.odb FORCE
	$(call stamp,$(METAL_SYNTH) $(METAL_BUILD)/base.v $(REVC_TOP_RESULTS)/6_final.odb $(METAL_SOURCES) $(TOP_SDC),$(FLOW_THREADS))

# Roots, the revision bits, the patch of the rest, spares, routing and the
# routed database
$(METAL_RESULTS)/6_1_fill.odb: $(METAL_BUILD)/eco.sha
	mkdir -p $(METAL_BUILD) $(METAL_RESULTS)
	$(CHECK_TOOL_ENV) $(PYTHON) scripts/eco_roots.py $(REVC_ROOTS_ARGS) --base $(METAL_BUILD)/base.v --revised $(METAL_SYNTH) \
	  --out $(METAL_BUILD)/roots > $(METAL_BUILD)/roots.log 2>&1 || { tail -20 $(METAL_BUILD)/roots.log; exit 1; }
	$(TIE_ENV) TIE_NETLIST=$(METAL_SYNTH) TIE_REPORT=$(METAL_BUILD)/ties.rpt TIE_ROOTS=$(METAL_BUILD)/roots_ties.txt \
	$(call layout-script,scripts/tie_check.tcl,$(METAL_BUILD)/ties.log,2)
	grep -v -x -F -f $(METAL_BUILD)/roots_ties.txt $(METAL_BUILD)/roots/roots.txt | sed 's/^new /register /' > $(METAL_BUILD)/roots.txt
	$(REVC_TOP_ENV) REVC_SYNTH=$(METAL_SYNTH) REVC_LIB_FILES='$(REVC_TOP_SLOW_LIBS)' REVC_ROOTS=$(METAL_BUILD)/roots.txt \
	REVC_PATCH=$(METAL_BUILD)/patch.txt $(call layout-script,eco/revc_extract.tcl,$(METAL_BUILD)/extract.log,$(FLOW_THREADS))
	$(REVC_TOP_ENV) REVC_SYNTH=$(METAL_SYNTH) REVC_LIB_FILES='$(REVC_TOP_SLOW_LIBS)' REVC_ROOTS=$(METAL_BUILD)/roots/roots.txt \
	METAL_CLOCKS=$(METAL_BUILD)/clocks.txt $(call layout-script,eco/metal_clocks.tcl,$(METAL_BUILD)/clocks.log,$(FLOW_THREADS))
	$(REVC_TOP_ENV) METAL_DB_IN=$(REVC_TOP_RESULTS)/6_final.odb METAL_TIES=$(METAL_BUILD)/ties.rpt METAL_PATCH=$(METAL_BUILD)/patch.txt \
	METAL_CLOCKS=$(METAL_BUILD)/clocks.txt METAL_SCAN_ENABLE=scan_en METAL_CHANGES=$(METAL_BUILD)/changes.txt \
	METAL_DB_OUT=$(METAL_BUILD)/patched.odb METAL_DEF_OUT=$(METAL_BUILD)/patched.def \
	$(call layout-script,eco/metal.tcl,$(METAL_BUILD)/metal.log,$(FLOW_THREADS))
	$(call revc-route,$(METAL_BUILD),$(REVC_TOP_ENV))
	$(REVC_TOP_ENV) REVB_DEF_IN=$(METAL_BUILD)/spliced.def ECO_DB_OUT=$@ ECO_SDC_OUT=$(METAL_RESULTS)/6_1_fill.sdc \
	$(call layout-script,eco/revb_final.tcl,$(METAL_BUILD)/final.log,$(FLOW_THREADS))

$(METAL_RESULTS)/6_final.odb: $(METAL_RESULTS)/6_1_fill.odb $(REVC_LANE_FINAL)/desp_lane.gds
	cd $(TOP_BUILD) && $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(CURDIR)/$(REVC_TOP_CONFIG) WORK_HOME=$(TOP_BUILD) FLOW_VARIANT=metal_test \
	  NUM_CORES=$(FLOW_THREADS) FLOW_LEVEL_BUILD=$(TOP_BUILD) \
	  $(FLOW_ORFS_VARS) $(LAYOUT_MAKE_VARS) $(FLOW_GRADE_VARS) $(REVC_TOP_VARS) \
	  FLOW_LANE_GDS=$(REVC_LANE_FINAL)/desp_lane.gds FLOW_LANE_SLOW_LIB=$(REVC_LANE_VIEWS)/desp_lane_slow.lib \
	  FLOW_LANE_FAST_LIB=$(REVC_LANE_VIEWS)/desp_lane_fast.lib do-6_report do-gds > $(TOP_BUILD)/logs/metal_test_final.log 2>&1 \
	  || { tail -30 $(TOP_BUILD)/logs/metal_test_final.log; exit 1; }
	cp $(METAL_RESULTS)/6_1_fill.sdc $(METAL_RESULTS)/6_final.sdc

# Layers against the revision C top: nothing below li1 may change
metal-test-masks: $(METAL_RESULTS)/6_final.odb
	$(GDS_PYTHON) scripts/mask_diff.py --base $(REVC_TOP_RESULTS)/6_final.gds --revised $(METAL_RESULTS)/6_final.gds \
	  --top markab_desp --out $(METAL_BUILD)/mask_diff --threads $(REVB_MASK_THREADS)

# Equivalence with the patched RTL, the top alone
metal-test-equiv: $(METAL_RESULTS)/6_final.odb
	$(MAKE) --no-print-directory equiv-top CHECK_BUILD=$(METAL_BUILD)/checks CHECK_TOP_DB=$(METAL_RESULTS)/6_final.odb \
	  EQUIV_TOP_FILELIST=$(METAL_FILELIST)

# Setup and hold at both corners, one corner a session
metal-test-timing: $(METAL_RESULTS)/6_final.odb
	for corner in slow fast; do \
	  TIMING_CORNER=$$corner TIMING_DB=$(METAL_RESULTS)/6_final.odb TIMING_SDC=$(TOP_SDC) KIT_SETRC=$(KIT_SETRC) \
	  ECO_EXTRACT_TCL=$(CURDIR)/tools/extract.tcl \
	  TIMING_LIB_FILES="$$( [ $$corner = slow ] && echo '$(FLOW_SLOW_LIB) $(FLOW_SRAM_SLOW_LIBS) $(REVC_LANE_VIEWS)/desp_lane_slow.lib' \
	    || echo '$(FLOW_FAST_LIB) $(FLOW_SRAM_FAST_LIBS) $(REVC_LANE_VIEWS)/desp_lane_fast.lib' )" \
	  TIMING_RULES=$$( [ $$corner = slow ] && echo $(KIT_RCX_MAX) || echo $(KIT_RCX_MIN) ) \
	  $(LAYOUT_EXE) -exit -no_init -threads $(FLOW_THREADS) eco/metal_timing.tcl > $(METAL_BUILD)/timing_$$corner.log 2>&1 \
	    || { tail -20 $(METAL_BUILD)/timing_$$corner.log; exit 1; }; \
	  grep -E '^corner|^worst slack|^tns' $(METAL_BUILD)/timing_$$corner.log; \
	done

metal-test: metal-test-masks metal-test-equiv metal-test-timing

# Whole sign-off of a grade's revision C, lane first, with our checks
.PHONY: signoff-revc ci-revc revc-roots-fault
signoff-revc:
	$(MAKE) --no-print-directory revc
	failed=0; \
	$(SIGNOFF) run signoff/$(REVC_LANE_NAME).toml -j $(SO_JOBS) $(SIGNOFF_ARGS) --out $(BUILD)/signoff/$(REVC_LANE_NAME) || failed=1; \
	$(SIGNOFF) run signoff/$(REVC_TOP_NAME).toml -j $(SO_JOBS) $(SIGNOFF_ARGS) --out $(BUILD)/signoff/$(REVC_TOP_NAME) || failed=1; \
	$(MAKE) --no-print-directory checks-revc tie-check-fault spare-coverage-fails spare-pins-fault revc-views-compare-fault || failed=1; \
	exit $$failed

# The roots' comparison must list an output whose driver a copy inverts
revc-roots-fault: $(REVB_SYNTH) $(REVC_TOP_BUILD)/revb_base.v
	$(CHECK_TOOL_ENV) $(PYTHON) scripts/eco_roots.py $(REVC_ROOTS_ARGS) --base $(REVC_TOP_BUILD)/revb_base.v --revised $(REVB_SYNTH) \
	  --out $(REVC_TOP_BUILD)/roots_fault --plant-fault 'hrdata[3]'

$(REVC_TOP_BUILD)/revb_base.v: $(REVB_BASE_RESULTS)/6_final.odb scripts/write_netlist.tcl
	$(call check-netlist,$<,$@,$(FLOW_THREADS))

# CI: the revision field's synthesis and its check, with the fold that must
# fail, and the roots of revision B's patch with a planted output fault
ci-revc: tie-check tie-check-fault revc-roots-fault

# Power of the spares: clock pins of the spare flip-flops at their leaf
# nets' activity, and leakage
.PHONY: spare-power
spare-power: $(REVC_LANE_RESULTS)/6_final.odb $(REVC_TOP_RESULTS)/6_final.odb
	mkdir -p $(REVC_CHECK_BUILD)
	POWER_DB=$(REVC_LANE_RESULTS)/6_final.odb POWER_SDC=$(LANE_SDC) POWER_LIB_FILES='$(FLOW_TYPICAL_LIB)' \
	POWER_RULES=$(KIT_RCX_NOM) KIT_SETRC=$(KIT_SETRC) ECO_EXTRACT_TCL=$(CURDIR)/tools/extract.tcl \
	$(call layout-script,eco/spare_power.tcl,$(REVC_CHECK_BUILD)/spare_power_lane.log,$(FLOW_THREADS))
	POWER_DB=$(REVC_TOP_RESULTS)/6_final.odb POWER_SDC=$(TOP_SDC) \
	POWER_LIB_FILES='$(FLOW_TYPICAL_LIB) $(FLOW_SRAM_SLOW_LIBS) $(REVC_LANE_VIEWS)/desp_lane_typical.lib' \
	POWER_RULES=$(KIT_RCX_NOM) KIT_SETRC=$(KIT_SETRC) ECO_EXTRACT_TCL=$(CURDIR)/tools/extract.tcl \
	$(call layout-script,eco/spare_power.tcl,$(REVC_CHECK_BUILD)/spare_power_top.log,$(FLOW_THREADS))
	grep -A8 "spare cells" $(REVC_CHECK_BUILD)/spare_power_lane.log $(REVC_CHECK_BUILD)/spare_power_top.log
