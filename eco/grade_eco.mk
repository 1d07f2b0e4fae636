# Timing ECO of the 115 MHz grade's top, a scripted stage on a copy of its
# routed database: the last violations of the east data nets, mended on the
# routed layout

.PHONY: grade-eco grade-picture

ifneq ($(GRADE),)
GRADE_ECO_RESULTS      := $(TOP_BUILD)/results/sky130hd/markab_desp/timing
GRADE_ECO_FINAL        := $(TOP_BUILD)/final_timing
GRADE_ECO_SETUP_MARGIN ?= 0.15
GRADE_ECO_HOLD_MARGIN  ?= 0.05
GRADE_ECO_CHAIN_SLACK  ?= 0.2

$(TOP_BUILD)/grade_eco.sha: $(TOP_RESULTS)/6_final.odb FORCE
	$(call stamp,$(TOP_RESULTS)/6_final.odb eco/grade_eco.tcl tools/eco_steps.tcl $(TOP_SDC) \
	  $(LANE_VIEWS)/desp_lane_slow.lib $(LANE_VIEWS)/desp_lane_fast.lib $(GRADE_KIT)/manifest.json,$(GRADE_ECO_SETUP_MARGIN) $(GRADE_ECO_HOLD_MARGIN) $(GRADE_ECO_CHAIN_SLACK) $(FLOW_THREADS))

$(GRADE_ECO_RESULTS)/6_1_fill.odb: $(TOP_BUILD)/grade_eco.sha
	mkdir -p $(GRADE_ECO_RESULTS)
	ECO_DB_IN=$(TOP_RESULTS)/6_final.odb ECO_DB_OUT=$@ ECO_SDC_OUT=$(GRADE_ECO_RESULTS)/6_1_fill.sdc ECO_SDC=$(TOP_SDC) \
	ECO_SLOW_LIB_FILES='$(FLOW_SLOW_LIB) $(FLOW_SRAM_SLOW_LIBS) $(LANE_VIEWS)/desp_lane_slow.lib' \
	ECO_FAST_LIB_FILES='$(FLOW_FAST_LIB) $(FLOW_SRAM_FAST_LIBS) $(LANE_VIEWS)/desp_lane_fast.lib' \
	KIT_SETRC=$(GRADE_KIT)/setRC.tcl KIT_DONT_USE=$(GRADE_KIT)/dont_use.txt \
	KIT_RCX_MAX=$(GRADE_KIT)/rules.openrcx.sky130A.max.calibre ECO_STEPS_TCL=$(CURDIR)/tools/eco_steps.tcl \
	ECO_DONT_USE='$(ECO_DONT_USE)' ECO_FILL_CELLS='$(ECO_FILL_CELLS)' \
	ECO_SETUP_MARGIN=$(GRADE_ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(GRADE_ECO_HOLD_MARGIN) ECO_CHAIN_SLACK=$(GRADE_ECO_CHAIN_SLACK) \
	$(call layout-script,eco/grade_eco.tcl,$(GRADE_ECO_RESULTS)/eco.log,$(FLOW_THREADS))

# Final report and GDS of the ECO variant, with the updated kit's rules
$(GRADE_ECO_RESULTS)/6_final.odb: $(GRADE_ECO_RESULTS)/6_1_fill.odb $(LANE_BUILD)/final/desp_lane.gds
	mkdir -p $(TOP_BUILD)/logs
	cd $(TOP_BUILD) && $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(CURDIR)/$(TOP_CONFIG) WORK_HOME=$(TOP_BUILD) FLOW_VARIANT=timing \
	  NUM_CORES=$(FLOW_THREADS) FLOW_LEVEL_BUILD=$(TOP_BUILD) \
	  $(FLOW_ORFS_VARS) $(LAYOUT_MAKE_VARS) $(FLOW_GRADE_VARS) do-6_report do-gds > $(TOP_BUILD)/logs/grade_eco_final.log 2>&1 \
	  || { tail -30 $(TOP_BUILD)/logs/grade_eco_final.log; exit 1; }
	cp $(GRADE_ECO_RESULTS)/6_1_fill.sdc $(GRADE_ECO_RESULTS)/6_final.sdc

$(GRADE_ECO_FINAL)/markab_desp.gds: $(GRADE_ECO_RESULTS)/6_final.odb flow/gds_pins.py
	mkdir -p $(dir $@)
	$(GDS_PYTHON) flow/gds_pins.py --gds $(GRADE_ECO_RESULTS)/6_final.gds --top markab_desp --out $@

$(GRADE_ECO_FINAL)/markab_desp.def: $(GRADE_ECO_RESULTS)/6_final.odb
	mkdir -p $(dir $@)
	cp $(GRADE_ECO_RESULTS)/6_final.def $@

grade-eco: $(GRADE_ECO_FINAL)/markab_desp.gds $(GRADE_ECO_FINAL)/markab_desp.def
else
grade-eco:
	$(MAKE) --no-print-directory GRADE=115 grade-eco
endif

# Picture of the grade's top, for the README
ifneq ($(GRADE),)
$(TOP_BUILD)/pictures/markab_desp_115.png: $(GRADE_ECO_FINAL)/markab_desp.def flow/picture.tcl
	mkdir -p $(dir $@)
	QT_QPA_PLATFORM=offscreen FLOW_TECH_LEF=$(FLOW_TECH_LEF) FLOW_SC_LEF=$(FLOW_SC_LEF) \
	PICTURE_WIDTH=1600 PICTURE_LEFS='$(FLOW_SRAM_LEFS) $(LANE_VIEWS)/desp_lane.lef' PICTURE_DEF=$< PICTURE_PNG=$@ \
	$(PICTURE_EXE) -no_init -exit flow/picture.tcl > $@.log 2>&1 || { tail -20 $@.log; exit 1; }

grade-picture: $(TOP_BUILD)/pictures/markab_desp_115.png
endif
