# Kit update ECO of both levels, on copies of the frozen routed databases.
# The frozen flow is left as it is, so that make still rebuilds it. Lane
# first, since the top is timed with the ECO lane's views.

.PHONY: eco eco-lane eco-top eco-views-lane

ECO_LANE_RESULTS := $(LANE_BUILD)/results/sky130hd/desp_lane/eco
ECO_TOP_RESULTS  := $(TOP_BUILD)/results/sky130hd/markab_desp/eco
ECO_LANE_VIEWS   := $(LANE_BUILD)/views_eco
ECO_LANE_FINAL   := $(LANE_BUILD)/final_eco
ECO_TOP_FINAL    := $(TOP_BUILD)/final_eco

# The platform's own bars stay, and the update's banned cells join them
ECO_DONT_USE    := sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_*
ECO_FILL_CELLS  := sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8

# Repair aims a little above zero, since the layout tool's extraction reads
# slightly better than sign-off's
ECO_SETUP_MARGIN ?= 0.05
ECO_HOLD_MARGIN  ?= 0.05

ECO_COMMON = KIT_TECH_LEF=$(KIT_TECH_LEF) KIT_SETRC=$(KIT_SETRC) KIT_DONT_USE=$(KIT_DONT_USE) \
  KIT_RCX_MAX=$(KIT_RCX_MAX) ECO_STEPS_TCL=$(CURDIR)/tools/eco_steps.tcl \
  ECO_DONT_USE='$(ECO_DONT_USE)' ECO_FILL_CELLS='$(ECO_FILL_CELLS)' \
  ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN)

ECO_SOURCES = eco/eco.tcl tools/eco_steps.tcl $(KIT_MANIFEST)

# $(call eco_orfs,LEVEL_BUILD,CONFIG,TARGETS,LOG,VARIABLES): final report
# and GDS of the ECO variant, with the updated kit's extraction rules
define eco_orfs
	mkdir -p $(1)/logs
	cd $(1) && $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(CURDIR)/$(2) WORK_HOME=$(1) FLOW_VARIANT=eco \
	  NUM_CORES=$(FLOW_THREADS) FLOW_LEVEL_BUILD=$(1) RCX_RULES=$(KIT_RCX_MAX) \
	  $(FLOW_ORFS_VARS) $(LAYOUT_MAKE_VARS) $(5) $(3) > $(1)/logs/$(4).log 2>&1 \
	  || { tail -30 $(1)/logs/$(4).log; exit 1; }
endef

# Lane
$(LANE_BUILD)/eco.sha: $(LANE_RESULTS)/6_final.odb $(KIT_MANIFEST) FORCE
	$(call stamp,$(LANE_RESULTS)/6_final.odb $(ECO_SOURCES) $(LANE_SDC),$(ECO_SETUP_MARGIN) $(ECO_HOLD_MARGIN) $(FLOW_THREADS))

$(ECO_LANE_RESULTS)/6_1_fill.odb: $(LANE_BUILD)/eco.sha
	mkdir -p $(ECO_LANE_RESULTS)
	ECO_DB_IN=$(LANE_RESULTS)/6_final.odb ECO_DB_OUT=$@ ECO_SDC_OUT=$(ECO_LANE_RESULTS)/6_1_fill.sdc \
	ECO_SDC=$(LANE_SDC) ECO_REPORT=$(ECO_LANE_RESULTS)/replaced.txt \
	ECO_SLOW_LIB_FILES='$(FLOW_SLOW_LIB)' ECO_FAST_LIB_FILES='$(FLOW_FAST_LIB)' ECO_MAX_TRANSITION= \
	$(ECO_COMMON) $(call layout-script,eco/eco.tcl,$(ECO_LANE_RESULTS)/eco.log,$(FLOW_THREADS))

$(ECO_LANE_RESULTS)/6_final.odb: $(ECO_LANE_RESULTS)/6_1_fill.odb
	$(call eco_orfs,$(LANE_BUILD),flow/lane/config.mk,do-6_report do-gds,eco_final)
	cp $(ECO_LANE_RESULTS)/6_1_fill.sdc $(ECO_LANE_RESULTS)/6_final.sdc

$(ECO_LANE_FINAL)/desp_lane.gds: $(ECO_LANE_RESULTS)/6_final.odb flow/gds_pins.py
	mkdir -p $(dir $@)
	$(GDS_PYTHON) flow/gds_pins.py --gds $(ECO_LANE_RESULTS)/6_final.gds --top desp_lane --out $@

$(ECO_LANE_FINAL)/desp_lane.def: $(ECO_LANE_RESULTS)/6_final.odb
	mkdir -p $(dir $@)
	cp $(ECO_LANE_RESULTS)/6_final.def $@

# The ECO lane's timing views, one corner a session, under the updated kit.
# Its LEF is the frozen one, since pins and outline stay.
$(ECO_LANE_VIEWS)/views.sdc: $(ECO_LANE_RESULTS)/6_final.odb
	mkdir -p $(ECO_LANE_VIEWS)
	grep -v -e set_driving_cell -e set_timing_derate $(ECO_LANE_RESULTS)/6_final.sdc > $@

$(ECO_LANE_VIEWS)/desp_lane_%.lib: $(ECO_LANE_VIEWS)/views.sdc flow/write_views.tcl tools/extract.tcl
	VIEW_DB=$(ECO_LANE_RESULTS)/6_final.odb VIEW_SDC=$< VIEW_LIBRARY=desp_lane_$* VIEW_LIB=$@ \
	VIEW_LIB_FILES='$(call corner_lib,$*)' VIEW_RULES=$(call eco_corner_rules,$*) VIEW_LEF= \
	FLOW_PLATFORM_DIR=$(FLOW_PLATFORM_DIR) \
	$(call layout-script,flow/write_views.tcl,$(ECO_LANE_VIEWS)/views_$*.log,$(FLOW_THREADS))

eco_corner_rules = $(if $(filter slow,$(1)),$(KIT_RCX_MAX),$(if $(filter fast,$(1)),$(KIT_RCX_MIN),$(KIT_RCX_NOM)))

eco-views-lane: $(ECO_LANE_VIEWS)/desp_lane_slow.lib $(ECO_LANE_VIEWS)/desp_lane_typical.lib \
                $(ECO_LANE_VIEWS)/desp_lane_fast.lib

eco-lane: $(ECO_LANE_FINAL)/desp_lane.gds $(ECO_LANE_FINAL)/desp_lane.def eco-views-lane

# Top
$(TOP_BUILD)/eco.sha: $(TOP_RESULTS)/6_final.odb $(KIT_MANIFEST) $(ECO_LANE_VIEWS)/desp_lane_fast.lib FORCE
	$(call stamp,$(TOP_RESULTS)/6_final.odb $(ECO_SOURCES) $(TOP_SDC) \
	  $(ECO_LANE_VIEWS)/desp_lane_slow.lib $(ECO_LANE_VIEWS)/desp_lane_fast.lib,$(ECO_SETUP_MARGIN) $(ECO_HOLD_MARGIN) $(FLOW_THREADS))

$(ECO_TOP_RESULTS)/6_1_fill.odb: $(TOP_BUILD)/eco.sha
	mkdir -p $(ECO_TOP_RESULTS)
	ECO_DB_IN=$(TOP_RESULTS)/6_final.odb ECO_DB_OUT=$@ ECO_SDC_OUT=$(ECO_TOP_RESULTS)/6_1_fill.sdc \
	ECO_SDC=$(TOP_SDC) ECO_REPORT=$(ECO_TOP_RESULTS)/replaced.txt \
	ECO_SLOW_LIB_FILES='$(FLOW_SLOW_LIB) $(FLOW_SRAM_SLOW_LIBS) $(ECO_LANE_VIEWS)/desp_lane_slow.lib' \
	ECO_FAST_LIB_FILES='$(FLOW_FAST_LIB) $(FLOW_SRAM_FAST_LIBS) $(ECO_LANE_VIEWS)/desp_lane_fast.lib' \
	ECO_MAX_TRANSITION=1.0 \
	$(ECO_COMMON) $(call layout-script,eco/eco.tcl,$(ECO_TOP_RESULTS)/eco.log,$(FLOW_THREADS))

$(ECO_TOP_RESULTS)/6_final.odb: $(ECO_TOP_RESULTS)/6_1_fill.odb $(ECO_LANE_FINAL)/desp_lane.gds
	$(call eco_orfs,$(TOP_BUILD),flow/top/config.mk,do-6_report do-gds,eco_final,\
	  FLOW_LANE_GDS=$(ECO_LANE_FINAL)/desp_lane.gds FLOW_LANE_SLOW_LIB=$(ECO_LANE_VIEWS)/desp_lane_slow.lib \
	  FLOW_LANE_FAST_LIB=$(ECO_LANE_VIEWS)/desp_lane_fast.lib)
	cp $(ECO_TOP_RESULTS)/6_1_fill.sdc $(ECO_TOP_RESULTS)/6_final.sdc

$(ECO_TOP_FINAL)/markab_desp.gds: $(ECO_TOP_RESULTS)/6_final.odb flow/gds_pins.py
	mkdir -p $(dir $@)
	$(GDS_PYTHON) flow/gds_pins.py --gds $(ECO_TOP_RESULTS)/6_final.gds --top markab_desp --out $@

$(ECO_TOP_FINAL)/markab_desp.def: $(ECO_TOP_RESULTS)/6_final.odb
	mkdir -p $(dir $@)
	cp $(ECO_TOP_RESULTS)/6_final.def $@

eco-top: eco-lane $(ECO_TOP_FINAL)/markab_desp.gds $(ECO_TOP_FINAL)/markab_desp.def

eco: eco-lane eco-top

# Our checks' view of the ECO databases
ECO_LANE_DEF ?= $(ECO_LANE_FINAL)/desp_lane.def
ECO_TOP_DEF  ?= $(ECO_TOP_FINAL)/markab_desp.def

# Clock arrival at every leaf, ECO against frozen, both timed on the updated
# kit. A scan hop between two flops fails hold once their arrivals part by
# more than its hold slack. Each leaf may move by t, so two part by up to 2t,
# and the smallest frozen hold slack at the fast corner (0.114 ns at the
# top) less 0.05 ns kept for the new wire delays gives t = 0.030 ns.
ECO_LEAF_TOLERANCE_NS ?= 0.030
ECO_LEAF_RULES = LEAF_RULES_slow=$(KIT_RCX_MAX) LEAF_RULES_fast=$(KIT_RCX_MIN) LEAF_TOLERANCE_NS=$(ECO_LEAF_TOLERANCE_NS)

.PHONY: eco-leaf
eco-leaf:
	failed=0; \
	$(MAKE) --no-print-directory leaf-arrival LEAF_LEVEL=lane LEAF_ECO_DB=$(ECO_LANE_RESULTS)/6_final.odb $(ECO_LEAF_RULES) || failed=1; \
	$(MAKE) --no-print-directory leaf-arrival LEAF_LEVEL=top LEAF_ECO_DB=$(ECO_TOP_RESULTS)/6_final.odb $(ECO_LEAF_RULES) || failed=1; \
	exit $$failed

# Picture of the ECO top, for the README
$(TOP_BUILD)/pictures/markab_desp_eco.png: $(ECO_TOP_FINAL)/markab_desp.def flow/picture.tcl
	mkdir -p $(dir $@)
	QT_QPA_PLATFORM=offscreen FLOW_TECH_LEF=$(FLOW_TECH_LEF) FLOW_SC_LEF=$(FLOW_SC_LEF) \
	PICTURE_WIDTH=$(TOP_PICTURE_WIDTH) PICTURE_LEFS='$(FLOW_SRAM_LEFS) $(LANE_VIEWS)/desp_lane.lef' PICTURE_DEF=$< PICTURE_PNG=$@ \
	$(PICTURE_EXE) -no_init -exit flow/picture.tcl > $@.log 2>&1 || { tail -20 $@.log; exit 1; }

eco-picture: $(TOP_BUILD)/pictures/markab_desp_eco.png
