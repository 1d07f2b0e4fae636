# Implementation flow of the lane and the top: synthesis, floorplan and
# placement, each stage redone only when the content of its inputs changes

FLOW_THREADS ?= 6
FLOW_PYTHON  ?= python3
PICTURE_EXE  ?= openroad
LANE_PICTURE_WIDTH ?= 2000
TOP_PICTURE_WIDTH  ?= 4000

.PHONY: sources-head synth-lane synth-top floorplan-lane floorplan-top place-lane place-top \
        views-lane grid-reports pictures supply-feeds check-floorplan flow
.PHONY: FORCE
FORCE:

# Kit
FLOW_PLATFORM_DIR := $(FLOW_HOME)/platforms/sky130hd
FLOW_KIT          := $(PDK_ROOT)/sky130A/libs.ref
FLOW_TECH_LEF     := $(FLOW_PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
FLOW_SC_LEF       := $(FLOW_PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
FLOW_SLOW_LIB     := $(FLOW_KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
FLOW_FAST_LIB     := $(FLOW_KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
FLOW_TYPICAL_LIB  := $(FLOW_KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
FLOW_SRAMS        := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
FLOW_SRAM_LEFS    := $(foreach sram,$(FLOW_SRAMS),$(FLOW_KIT)/sky130_sram_macros/lef/$(sram).lef)
FLOW_SRAM_GDS     := $(foreach sram,$(FLOW_SRAMS),$(FLOW_KIT)/sky130_sram_macros/gds/$(sram).gds)

# Folders
FLOW_BUILD   := $(abspath $(BUILD))
LANE_BUILD   := $(FLOW_BUILD)/flow_lane
TOP_BUILD    := $(FLOW_BUILD)/flow_top
LANE_RESULTS := $(LANE_BUILD)/results/sky130hd/desp_lane/base
TOP_RESULTS  := $(TOP_BUILD)/results/sky130hd/markab_desp/base
LANE_VIEWS   := $(LANE_BUILD)/views

# Sources
# The flow reads the checkout by default. Several engineers edit it at once,
# so 'make sources-head' takes a copy of the last commit's RTL and
# constraints, which FLOW_SOURCES=build/flow_head then points the flow at.
FLOW_SOURCES  ?= $(CURDIR)
FLOW_HEAD     := $(FLOW_BUILD)/flow_head
FLOW_FILELIST  = $(FLOW_SOURCES)/rtl/files.f
LANE_SDC       = $(FLOW_SOURCES)/constraints/desp_lane.sdc
TOP_SDC        = $(FLOW_SOURCES)/constraints/markab_desp.sdc
FLOW_RTL       = $(addprefix $(FLOW_SOURCES)/,$(shell sed -e 's|#.*||' -e 's|//.*||' $(FLOW_FILELIST) 2>/dev/null | grep -v '^ *+'))

sources-head:
	rm -rf $(FLOW_HEAD)
	mkdir -p $(FLOW_HEAD)
	git archive HEAD rtl constraints | tar -x -C $(FLOW_HEAD)

# SRAM views
# The SRAMs' Liberty has a typical corner only, and a 0.04 ns limit on the
# slew of its address and mask pins that no cell meets. The flow reads a
# run-time copy for each corner, without that limit and under a library name
# of its own, so that the two corners do not share one library.
FLOW_SRAM_SLOW_LIBS := $(foreach sram,$(FLOW_SRAMS),$(TOP_BUILD)/views/$(sram)_slow.lib)
FLOW_SRAM_FAST_LIBS := $(foreach sram,$(FLOW_SRAMS),$(TOP_BUILD)/views/$(sram)_fast.lib)

$(TOP_BUILD)/views/%_slow.lib: $(FLOW_KIT)/sky130_sram_macros/lib/%_TT_1p8V_25C.lib
	mkdir -p $(dir $@)
	sed -e '/max_transition *: *0\.04 *;/d' -e 's/^library *(\([^)]*\))/library (\1_slow)/' $< > $@

$(TOP_BUILD)/views/%_fast.lib: $(FLOW_KIT)/sky130_sram_macros/lib/%_TT_1p8V_25C.lib
	mkdir -p $(dir $@)
	sed -e '/max_transition *: *0\.04 *;/d' -e 's/^library *(\([^)]*\))/library (\1_fast)/' $< > $@

# Content stamps
# $(call stamp,FILES,TEXT) rewrites the target only when the checksums of
# FILES or the TEXT change, so that a stage that depends on it is not redone
# for a touched but unchanged input. A missing input stops the stage.
define stamp
	@mkdir -p $(dir $@)
	@set -o pipefail; sha256sum $(1) | sed 's|$(CURDIR)/||' > $@.new && echo '$(2)' >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "Inputs changed: $@"; fi
endef

# ORFS stages
# $(call orfs,LEVEL_BUILD,CONFIG,TARGETS,LOG)
FLOW_ORFS_VARS = \
  FLOW_REPO=$(CURDIR) FLOW_PLATFORM_DIR=$(FLOW_PLATFORM_DIR) \
  FLOW_SLOW_LIB=$(FLOW_SLOW_LIB) FLOW_FAST_LIB=$(FLOW_FAST_LIB) \
  FLOW_SRAM_LEFS='$(FLOW_SRAM_LEFS)' FLOW_SRAM_GDS='$(FLOW_SRAM_GDS)' \
  FLOW_SRAM_SLOW_LIBS='$(FLOW_SRAM_SLOW_LIBS)' FLOW_SRAM_FAST_LIBS='$(FLOW_SRAM_FAST_LIBS)' \
  FLOW_LANE_LEF=$(LANE_VIEWS)/desp_lane.lef \
  FLOW_LANE_SLOW_LIB=$(LANE_VIEWS)/desp_lane_slow.lib \
  FLOW_LANE_FAST_LIB=$(LANE_VIEWS)/desp_lane_fast.lib \
  FLOW_LANE_SCAN_CHAINS='$(FLOW_LANE_SCAN_CHAINS)'

define orfs
	mkdir -p $(1)/logs
	cd $(1) && $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(CURDIR)/$(2) WORK_HOME=$(1) FLOW_VARIANT=base \
	  NUM_CORES=$(FLOW_THREADS) FLOW_LEVEL_BUILD=$(1) \
	  $(FLOW_ORFS_VARS) $(LAYOUT_MAKE_VARS) $(3) > $(1)/logs/$(4).log 2>&1 \
	  || { tail -30 $(1)/logs/$(4).log; exit 1; }
endef

# Lane chains as the top's stitch reads them: master:length,length
FLOW_LANE_SCAN_CHAINS = desp_lane:$(shell $(FLOW_PYTHON) -c 'import json,sys; print(",".join(str(n) for n in json.load(open(sys.argv[1]))["lengths"]))' $(LANE_BUILD)/scan/chains.json 2>/dev/null)

# Synthesis
$(LANE_BUILD)/synth/inputs.sha: FORCE
	$(call stamp,$(FLOW_FILELIST) $(FLOW_RTL) $(LANE_SDC) $(SYNTH_SCRIPT) $(FLOW_SLOW_LIB),$(SYNTH_EFFORT))

$(LANE_BUILD)/synth/desp_lane.v: $(LANE_BUILD)/synth/inputs.sha
	$(call synthesize,desp_lane,$(FLOW_FILELIST),$(LANE_SDC),$@,$(FLOW_SLOW_LIB),,,$(FLOW_THREADS))

synth-lane: $(LANE_BUILD)/synth/desp_lane.v

# The top is first synthesized with the lane as RTL, for its cell count and
# the floorplan's sizes, and again with the lane as a black box of its
# placed view, for layout.
$(TOP_BUILD)/estimate/inputs.sha: $(FLOW_SRAM_SLOW_LIBS) FORCE
	$(call stamp,$(FLOW_FILELIST) $(FLOW_RTL) $(TOP_SDC) $(SYNTH_SCRIPT) $(FLOW_SLOW_LIB) $(FLOW_SRAM_SLOW_LIBS),$(SYNTH_EFFORT))

$(TOP_BUILD)/estimate/markab_desp.v: $(TOP_BUILD)/estimate/inputs.sha
	$(call synthesize,markab_desp,$(FLOW_FILELIST),$(TOP_SDC),$@,$(FLOW_SLOW_LIB) $(FLOW_SRAM_SLOW_LIBS),,desp_lane,$(FLOW_THREADS))

$(TOP_BUILD)/synth/inputs.sha: $(FLOW_SRAM_SLOW_LIBS) $(LANE_VIEWS)/desp_lane_slow.lib FORCE
	$(call stamp,$(FLOW_FILELIST) $(FLOW_RTL) $(TOP_SDC) $(SYNTH_SCRIPT) $(FLOW_SLOW_LIB) $(FLOW_SRAM_SLOW_LIBS) $(LANE_VIEWS)/desp_lane_slow.lib,$(SYNTH_EFFORT))

$(TOP_BUILD)/synth/markab_desp.v: $(TOP_BUILD)/synth/inputs.sha
	$(call synthesize,markab_desp,$(FLOW_FILELIST),$(TOP_SDC),$@,$(FLOW_SLOW_LIB) $(FLOW_SRAM_SLOW_LIBS) $(LANE_VIEWS)/desp_lane_slow.lib,desp_lane,,$(FLOW_THREADS))

synth-top: $(TOP_BUILD)/synth/markab_desp.v

# Cell counts and sizes
$(LANE_BUILD)/cells.json: $(LANE_BUILD)/synth/desp_lane.v flow/floorplan.py
	$(FLOW_PYTHON) flow/floorplan.py stats --netlist $< --top desp_lane --lef $(FLOW_SC_LEF) --out $@

$(TOP_BUILD)/cells.json: $(TOP_BUILD)/estimate/markab_desp.v flow/floorplan.py
	$(FLOW_PYTHON) flow/floorplan.py stats --netlist $< --top markab_desp \
	  --lef $(FLOW_SC_LEF) $(FLOW_SRAM_LEFS) --exclude desp_lane --out $@

$(TOP_BUILD)/floorplan/inputs.sha: $(LANE_BUILD)/cells.json $(TOP_BUILD)/cells.json FORCE
	$(call stamp,$(LANE_BUILD)/cells.json $(TOP_BUILD)/cells.json flow/floorplan.py $(FLOW_SRAM_LEFS),LANES=$(LANES))

$(TOP_BUILD)/floorplan/floorplan.json: $(TOP_BUILD)/floorplan/inputs.sha
	$(FLOW_PYTHON) flow/floorplan.py plan --top-stats $(TOP_BUILD)/cells.json \
	  --lane-stats $(LANE_BUILD)/cells.json --lanes $(LANES) --lef $(FLOW_SRAM_LEFS) \
	  --out-top $(TOP_BUILD)/floorplan --out-lane $(LANE_BUILD)/floorplan

# Lane floorplan and placement
$(LANE_BUILD)/floorplan.sha: $(LANE_BUILD)/synth/desp_lane.v $(TOP_BUILD)/floorplan/floorplan.json FORCE
	$(call stamp,$(LANE_BUILD)/synth/desp_lane.v $(LANE_SDC) $(LANE_BUILD)/floorplan/floorplan.mk \
	  flow/lane/config.mk flow/pdn_lane.tcl flow/pins_lane.tcl flow/tapcell.tcl \
	  flow/hooks/scan_swap.tcl tools/tools.mk,$(FLOW_THREADS))

$(LANE_RESULTS)/2_floorplan.odb: $(LANE_BUILD)/floorplan.sha
	mkdir -p $(LANE_RESULTS)
	cp $(LANE_BUILD)/synth/desp_lane.v $(LANE_RESULTS)/1_2_yosys.v
	cat $(LANE_SDC) > $(LANE_RESULTS)/1_2_yosys.sdc
	$(call orfs,$(LANE_BUILD),flow/lane/config.mk,do-1_synth do-floorplan,floorplan)

floorplan-lane: $(LANE_RESULTS)/2_floorplan.odb

$(LANE_BUILD)/place.sha: $(LANE_RESULTS)/2_floorplan.odb FORCE
	$(call stamp,$(LANE_RESULTS)/2_floorplan.odb flow/hooks/scan_stitch.tcl flow/hooks/detail_place_setup.tcl flow/lane/config.mk,)

$(LANE_RESULTS)/3_place.odb: $(LANE_BUILD)/place.sha
	$(call orfs,$(LANE_BUILD),flow/lane/config.mk,do-place,place)

place-lane: $(LANE_BUILD)/reports/place_timing.rpt

# Lane views
# Slow, typical and fast views of the lane, for the flow's two corners and
# sign-off's three. Each corner's Liberty is written in a session of its
# own, since with several corners loaded the fast view takes the slow
# clock-to-output. The views' SDC has no driving cell, which would count
# into every arc, and no derates, which the top applies to the lane itself.
corner_lib = $(if $(filter slow,$(1)),$(FLOW_SLOW_LIB),$(if $(filter fast,$(1)),$(FLOW_FAST_LIB),$(FLOW_TYPICAL_LIB)))

$(LANE_VIEWS)/views.sdc: $(LANE_RESULTS)/3_place.odb
	mkdir -p $(LANE_VIEWS)
	grep -v -e set_driving_cell -e set_timing_derate $(LANE_RESULTS)/3_place.sdc > $@

$(LANE_VIEWS)/desp_lane_%.lib: $(LANE_VIEWS)/views.sdc
	VIEW_DB=$(LANE_RESULTS)/3_place.odb VIEW_SDC=$< VIEW_LIBRARY=desp_lane_$* VIEW_LIB=$@ \
	VIEW_LIB_FILES='$(call corner_lib,$*)' \
	VIEW_LEF=$(if $(filter slow,$*),$(LANE_VIEWS)/desp_lane.lef,) FLOW_PLATFORM_DIR=$(FLOW_PLATFORM_DIR) \
	$(call layout-script,flow/write_views.tcl,$(LANE_VIEWS)/views_$*.log,$(FLOW_THREADS))

$(LANE_VIEWS)/desp_lane.lef: $(LANE_VIEWS)/desp_lane_slow.lib

views-lane: $(LANE_VIEWS)/desp_lane_slow.lib $(LANE_VIEWS)/desp_lane_typical.lib \
            $(LANE_VIEWS)/desp_lane_fast.lib $(LANE_VIEWS)/desp_lane.lef

# Top floorplan and placement
$(TOP_BUILD)/floorplan.sha: $(TOP_BUILD)/synth/markab_desp.v $(TOP_BUILD)/floorplan/floorplan.json \
                            $(LANE_VIEWS)/desp_lane.lef $(LANE_VIEWS)/desp_lane_fast.lib $(FLOW_SRAM_FAST_LIBS) FORCE
	$(call stamp,$(TOP_BUILD)/synth/markab_desp.v $(TOP_SDC) $(TOP_BUILD)/floorplan/floorplan.mk \
	  $(TOP_BUILD)/floorplan/macro_slots.tcl $(LANE_VIEWS)/desp_lane.lef \
	  $(LANE_VIEWS)/desp_lane_slow.lib $(LANE_VIEWS)/desp_lane_fast.lib $(FLOW_SRAM_SLOW_LIBS) $(FLOW_SRAM_FAST_LIBS) \
	  flow/top/config.mk flow/macro_place.tcl flow/pdn_top.tcl flow/hooks/supply_pins.tcl \
	  flow/pins_top.tcl flow/tapcell.tcl \
	  flow/hooks/scan_swap.tcl tools/tools.mk,$(FLOW_THREADS))

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_BUILD)/floorplan.sha
	mkdir -p $(TOP_RESULTS)
	cp $(TOP_BUILD)/synth/markab_desp.v $(TOP_RESULTS)/1_2_yosys.v
	cat $(TOP_SDC) > $(TOP_RESULTS)/1_2_yosys.sdc
	$(call orfs,$(TOP_BUILD),flow/top/config.mk,do-1_synth do-floorplan,floorplan)

floorplan-top: $(TOP_RESULTS)/2_floorplan.odb

$(TOP_BUILD)/place.sha: $(TOP_RESULTS)/2_floorplan.odb $(LANE_BUILD)/scan/chains.json FORCE
	$(call stamp,$(TOP_RESULTS)/2_floorplan.odb $(LANE_BUILD)/scan/chains.json flow/hooks/scan_stitch.tcl flow/hooks/detail_place_setup.tcl flow/top/config.mk,)

$(TOP_RESULTS)/3_place.odb: $(TOP_BUILD)/place.sha
	$(call orfs,$(TOP_BUILD),flow/top/config.mk,do-place,place)

place-top: $(TOP_BUILD)/reports/place_timing.rpt views-lane

$(LANE_BUILD)/scan/chains.json: $(LANE_RESULTS)/3_place.odb

# Placed timing
# Paths of the top: SRAM read data into their capture registers, bank read
# registers to the read crossbar, the crossbar into the lanes, the lanes
# back to the write crossbar, and the butterfly.
LANE_REPORT_PATHS := inputs -from {smp_*} outputs -to {res_*}
TOP_REPORT_PATHS  := \
  sram_read -through {*u_macro/dout1*} \
  crossbar_to_lane -to {u_lane*/smp_*} \
  lane_to_crossbar -through {u_lane*/res_*} \
  bank_to_crossbar -through {u_frame*rd_data*/Q} \
  butterfly -to {u_fft/u_butterfly/*/D}

$(LANE_BUILD)/reports/timing.sha: $(LANE_RESULTS)/3_place.odb FORCE
	$(call stamp,$(LANE_RESULTS)/3_place.odb flow/report_place.tcl,$(LANE_REPORT_PATHS))

$(TOP_BUILD)/reports/timing.sha: $(TOP_RESULTS)/3_place.odb $(LANE_VIEWS)/desp_lane_fast.lib FORCE
	$(call stamp,$(TOP_RESULTS)/3_place.odb $(LANE_VIEWS)/desp_lane_slow.lib $(LANE_VIEWS)/desp_lane_fast.lib flow/report_place.tcl,$(TOP_REPORT_PATHS))

$(LANE_BUILD)/reports/place_timing.rpt: $(LANE_BUILD)/reports/timing.sha
	mkdir -p $(dir $@)
	REPORT_DB=$(LANE_RESULTS)/3_place.odb REPORT_SDC=$(LANE_RESULTS)/3_place.sdc CORNERS='slow fast' \
	SLOW_LIB_FILES='$(FLOW_SLOW_LIB)' FAST_LIB_FILES='$(FLOW_FAST_LIB)' \
	REPORT_PATHS='$(LANE_REPORT_PATHS)' REPORT_FUNC_ZERO='scan_en test_mode' FLOW_PLATFORM_DIR=$(FLOW_PLATFORM_DIR) \
	$(call layout-script,flow/report_place.tcl,$@,$(FLOW_THREADS))

$(TOP_BUILD)/reports/place_timing.rpt: $(TOP_BUILD)/reports/timing.sha
	mkdir -p $(dir $@)
	REPORT_DB=$(TOP_RESULTS)/3_place.odb REPORT_SDC=$(TOP_RESULTS)/3_place.sdc CORNERS='slow fast' \
	SLOW_LIB_FILES='$(FLOW_SLOW_LIB) $(FLOW_SRAM_SLOW_LIBS) $(LANE_VIEWS)/desp_lane_slow.lib' \
	FAST_LIB_FILES='$(FLOW_FAST_LIB) $(FLOW_SRAM_FAST_LIBS) $(LANE_VIEWS)/desp_lane_fast.lib' \
	REPORT_PATHS='$(TOP_REPORT_PATHS)' REPORT_FUNC_ZERO='scan_en test_mode' FLOW_PLATFORM_DIR=$(FLOW_PLATFORM_DIR) \
	$(call layout-script,flow/report_place.tcl,$@,$(FLOW_THREADS))

# Supply grid: connectivity and a static drop estimate
$(LANE_BUILD)/reports/grid.rpt: $(LANE_RESULTS)/3_place.odb flow/report_grid.tcl
	mkdir -p $(dir $@)
	REPORT_DB=$< REPORT_SDC=$(LANE_RESULTS)/3_place.sdc SLOW_LIB_FILES='$(FLOW_SLOW_LIB)' \
	REPORT_SUPPLY_VOLTS=1.6 FLOW_PLATFORM_DIR=$(FLOW_PLATFORM_DIR) \
	$(call layout-script,flow/report_grid.tcl,$@,$(FLOW_THREADS))

$(TOP_BUILD)/reports/grid.rpt: $(TOP_RESULTS)/3_place.odb flow/report_grid.tcl
	mkdir -p $(dir $@)
	REPORT_DB=$< REPORT_SDC=$(TOP_RESULTS)/3_place.sdc \
	SLOW_LIB_FILES='$(FLOW_SLOW_LIB) $(FLOW_SRAM_SLOW_LIBS) $(LANE_VIEWS)/desp_lane_slow.lib' \
	REPORT_SUPPLY_VOLTS=1.6 FLOW_PLATFORM_DIR=$(FLOW_PLATFORM_DIR) \
	$(call layout-script,flow/report_grid.tcl,$@,$(FLOW_THREADS))

grid-reports: $(LANE_BUILD)/reports/grid.rpt $(TOP_BUILD)/reports/grid.rpt

# DEF and pictures
# The layout tool's database is read by the layout tool alone, so the
# picture and the check take DEF.
$(LANE_BUILD)/def/%.def: $(LANE_RESULTS)/%.odb
	mkdir -p $(dir $@)
	DEF_DB=$< DEF_OUT=$@ $(call layout-script,flow/write_def.tcl,$@.log,$(FLOW_THREADS))

$(TOP_BUILD)/def/%.def: $(TOP_RESULTS)/%.odb
	mkdir -p $(dir $@)
	DEF_DB=$< DEF_OUT=$@ $(call layout-script,flow/write_def.tcl,$@.log,$(FLOW_THREADS))

$(LANE_BUILD)/pictures/desp_lane_%.png: $(LANE_BUILD)/def/%.def flow/picture.tcl
	mkdir -p $(dir $@)
	QT_QPA_PLATFORM=offscreen FLOW_TECH_LEF=$(FLOW_TECH_LEF) FLOW_SC_LEF=$(FLOW_SC_LEF) \
	PICTURE_WIDTH=$(LANE_PICTURE_WIDTH) PICTURE_LEFS= PICTURE_DEF=$< PICTURE_PNG=$@ \
	$(PICTURE_EXE) -no_init -exit flow/picture.tcl > $@.log 2>&1 || { tail -20 $@.log; exit 1; }

$(TOP_BUILD)/pictures/markab_desp_%.png: $(TOP_BUILD)/def/%.def flow/picture.tcl
	mkdir -p $(dir $@)
	QT_QPA_PLATFORM=offscreen FLOW_TECH_LEF=$(FLOW_TECH_LEF) FLOW_SC_LEF=$(FLOW_SC_LEF) \
	PICTURE_WIDTH=$(TOP_PICTURE_WIDTH) PICTURE_LEFS='$(FLOW_SRAM_LEFS) $(LANE_VIEWS)/desp_lane.lef' PICTURE_DEF=$< PICTURE_PNG=$@ \
	$(PICTURE_EXE) -no_init -exit flow/picture.tcl > $@.log 2>&1 || { tail -20 $@.log; exit 1; }

pictures: $(LANE_BUILD)/pictures/desp_lane_2_floorplan.png $(LANE_BUILD)/pictures/desp_lane_3_place.png \
          $(TOP_BUILD)/pictures/markab_desp_2_floorplan.png $(TOP_BUILD)/pictures/markab_desp_3_place.png

# Cells of the top's layout netlist, against which the check judges the
# floorplan's utilization
$(TOP_BUILD)/cells_placed.json: $(TOP_BUILD)/synth/markab_desp.v flow/floorplan.py
	$(FLOW_PYTHON) flow/floorplan.py stats --netlist $< --top markab_desp \
	  --lef $(FLOW_SC_LEF) $(FLOW_SRAM_LEFS) $(LANE_VIEWS)/desp_lane.lef --exclude desp_lane --out $@

# Feed points of the top's grid, for the IR-drop analysis
$(TOP_BUILD)/reports/supply_feeds.json: $(TOP_BUILD)/def/3_place.def flow/supply_feeds.py
	$(FLOW_PYTHON) flow/supply_feeds.py --def $< --out $@

supply-feeds: $(TOP_BUILD)/reports/supply_feeds.json

# Floorplan and scan targets
check-floorplan: $(LANE_BUILD)/def/3_place.def $(TOP_BUILD)/def/3_place.def $(LANE_BUILD)/cells.json $(TOP_BUILD)/cells_placed.json
	$(FLOW_PYTHON) scripts/check_floorplan.py --level lane --def $(LANE_BUILD)/def/3_place.def \
	  --floorplan $(LANE_BUILD)/floorplan/floorplan.json --scan $(LANE_BUILD)/scan/chains.json \
	  --config flow/lane/config.mk --cells $(LANE_BUILD)/cells.json --lef $(FLOW_TECH_LEF) $(FLOW_SC_LEF)
	$(FLOW_PYTHON) scripts/check_floorplan.py --level top --def $(TOP_BUILD)/def/3_place.def \
	  --floorplan $(TOP_BUILD)/floorplan/floorplan.json --scan $(TOP_BUILD)/scan/chains.json \
	  --lane-scan $(LANE_BUILD)/scan/chains.json --cells $(TOP_BUILD)/cells_placed.json \
	  --config flow/top/config.mk --lef $(FLOW_TECH_LEF) $(FLOW_SC_LEF) $(FLOW_SRAM_LEFS) $(LANE_VIEWS)/desp_lane.lef

flow: place-lane place-top grid-reports pictures supply-feeds check-floorplan
