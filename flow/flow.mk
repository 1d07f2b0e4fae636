# Implementation flow of the lane and the top: synthesis, floorplan and
# placement, each stage redone only when the content of its inputs changes

FLOW_THREADS ?= 8
FLOW_PYTHON  ?= python3
PICTURE_EXE  ?= openroad
GDS_PYTHON   ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)
LANE_PICTURE_WIDTH ?= 2000
TOP_PICTURE_WIDTH  ?= 4000

.PHONY: sources-head synth-lane synth-top floorplan-lane floorplan-top place-lane place-top \
        cts-lane route-lane gds-lane cts-top route-top gds-top flow-ci early-ci \
        check-route-lane check-route-top check-flow-test \
        views-lane grid-reports pictures supply-feeds check-floorplan skew-report trunk-report flow
.PHONY: FORCE
FORCE:

# Kit
INSTALLED_PLATFORM_DIR := $(FLOW_HOME)/platforms/sky130hd
FLOW_PLATFORM_DIR := $(INSTALLED_PLATFORM_DIR)
FLOW_KIT          := $(PDK_ROOT)/sky130A/libs.ref
FLOW_TECH_LEF     := $(FLOW_PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
FLOW_SC_LEF       := $(FLOW_PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
FLOW_SLOW_LIB     := $(FLOW_KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
FLOW_FAST_LIB     := $(FLOW_KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
FLOW_TYPICAL_LIB  := $(FLOW_KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
FLOW_SRAMS        := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
FLOW_SRAM_LEFS    := $(foreach sram,$(FLOW_SRAMS),$(FLOW_KIT)/sky130_sram_macros/lef/$(sram).lef)
FLOW_SRAM_GDS     := $(foreach sram,$(FLOW_SRAMS),$(FLOW_KIT)/sky130_sram_macros/gds/$(sram).gds)

# Speed grade
# GRADE=115 builds the 115 MHz grade in folders of its own, from its own file
# list, constraints and flow settings, on the updated kit as a platform.
# Without GRADE the 105 MHz databases are built as before.
GRADE        ?=
GRADE_SUFFIX := $(if $(GRADE),_$(GRADE))

# Folders
FLOW_BUILD   := $(abspath $(BUILD))
LANE_BUILD   := $(FLOW_BUILD)/flow_lane$(GRADE_SUFFIX)
TOP_BUILD    := $(FLOW_BUILD)/flow_top$(GRADE_SUFFIX)
LANE_RESULTS := $(LANE_BUILD)/results/sky130hd/desp_lane/base
TOP_RESULTS  := $(TOP_BUILD)/results/sky130hd/markab_desp/base
# The grade's top ends with a timing ECO on its routed database, which the
# routed reports and checks then read
TOP_FINAL_RESULTS := $(TOP_BUILD)/results/sky130hd/markab_desp/$(if $(GRADE),timing,base)
LANE_VIEWS   := $(LANE_BUILD)/views

# Sources
# The flow reads the checkout by default. Several engineers edit it at once,
# so 'make sources-head' takes a copy of the last commit's RTL and
# constraints, which FLOW_SOURCES=build/flow_head then points the flow at.
FLOW_SOURCES  ?= $(CURDIR)
FLOW_HEAD     := $(FLOW_BUILD)/flow_head
FLOW_FILELIST  = $(FLOW_SOURCES)/rtl/files$(GRADE_SUFFIX).f
LANE_SDC       = $(FLOW_SOURCES)/constraints/desp_lane$(GRADE_SUFFIX).sdc
TOP_SDC        = $(FLOW_SOURCES)/constraints/markab_desp$(GRADE_SUFFIX).sdc
# A level's synthesis reads an SDC of its own where one is given
LANE_SYNTH_SDC = $(or $(wildcard $(FLOW_SOURCES)/constraints/desp_lane$(GRADE_SUFFIX)_synth.sdc),$(LANE_SDC))
TOP_SYNTH_SDC  = $(or $(wildcard $(FLOW_SOURCES)/constraints/markab_desp$(GRADE_SUFFIX)_synth.sdc),$(TOP_SDC))
LANE_CONFIG    = flow/lane/config$(GRADE_SUFFIX).mk
TOP_CONFIG     = flow/top/config$(GRADE_SUFFIX).mk
LANE_CONFIG_FILES = flow/lane/config.mk $(if $(GRADE),$(LANE_CONFIG))
TOP_CONFIG_FILES  = flow/top/config.mk $(if $(GRADE),$(TOP_CONFIG))

# The grade's kit: the updated kit's platform copy, its extraction rules and
# its banned cells, which synthesis leaves out as the platform's flow does
GRADE_KIT      := $(FLOW_BUILD)/kit
GRADE_PLATFORM := $(GRADE_KIT)/platform
ifneq ($(GRADE),)
FLOW_PLATFORM_DIR := $(GRADE_PLATFORM)
FLOW_TECH_LEF     := $(GRADE_PLATFORM)/lef/sky130_fd_sc_hd.tlef
FLOW_GRADE_DEPS   := $(GRADE_PLATFORM)/config.mk
FLOW_GRADE_STAMPS := $(GRADE_KIT)/manifest.json $(GRADE_PLATFORM)/config.mk
TOP_GRADE_HOOKS   := flow/hooks/clock_trunks.tcl tools/detail_route_trunks.tcl
FLOW_GRADE_VARS    = PLATFORM_DIR=$(GRADE_PLATFORM) RCX_RULES=$(GRADE_KIT)/rules.openrcx.sky130A.max.calibre \
                     FLOW_ROUTE_REPAIR_RULES=$(GRADE_KIT)/rules.openrcx.sky130A.max.calibre
export SYNTH_DONT_USE = $(shell cat $(GRADE_KIT)/dont_use.txt)
endif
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

# The SRAMs' LEFs have no antenna values, so nets into them could break the
# antenna rule in the GDS while the router's check passes. The layout reads a
# run-time copy in which each input pin has the gate area of a small cell.
FLOW_SRAM_LAYOUT_LEFS := $(foreach sram,$(FLOW_SRAMS),$(TOP_BUILD)/views/$(sram).lef)

$(TOP_BUILD)/views/%.lef: $(FLOW_KIT)/sky130_sram_macros/lef/%.lef flow/antenna_lef.py
	mkdir -p $(dir $@)
	$(FLOW_PYTHON) flow/antenna_lef.py --lef $< --out $@

# Content stamps
# $(call stamp,FILES,TEXT) rewrites the target only when the checksums of
# FILES or the TEXT change, so that a stage that depends on it is not redone
# for a touched but unchanged input. A missing input stops the stage.
define stamp
	@mkdir -p $(dir $@)
	@set -o pipefail; new=$@.new.$$$$; sha256sum $(1) | sed 's|$(CURDIR)/||' > $$new && echo '$(2)' >> $$new; \
	  if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "Inputs changed: $@"; fi
endef

# ORFS stages
# $(call orfs,LEVEL_BUILD,CONFIG,TARGETS,LOG)
FLOW_ORFS_VARS = \
  FLOW_REPO=$(CURDIR) FLOW_PLATFORM_DIR=$(FLOW_PLATFORM_DIR) \
  FLOW_SLOW_LIB=$(FLOW_SLOW_LIB) FLOW_FAST_LIB=$(FLOW_FAST_LIB) \
  FLOW_SRAM_LEFS='$(FLOW_SRAM_LAYOUT_LEFS)' FLOW_SRAM_GDS='$(FLOW_SRAM_GDS)' \
  FLOW_SRAM_SLOW_LIBS='$(FLOW_SRAM_SLOW_LIBS)' FLOW_SRAM_FAST_LIBS='$(FLOW_SRAM_FAST_LIBS)' \
  FLOW_LANE_LEF=$(LANE_VIEWS)/desp_lane.lef FLOW_LANE_GDS=$(LANE_BUILD)/final/desp_lane.gds \
  FLOW_LANE_SLOW_LIB=$(LANE_VIEWS)/desp_lane_slow.lib \
  FLOW_LANE_FAST_LIB=$(LANE_VIEWS)/desp_lane_fast.lib \
  FLOW_LANE_SCAN_CHAINS='$(FLOW_LANE_SCAN_CHAINS)'

define orfs
	mkdir -p $(1)/logs
	cd $(1) && $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(CURDIR)/$(2) WORK_HOME=$(1) FLOW_VARIANT=base \
	  NUM_CORES=$(FLOW_THREADS) FLOW_LEVEL_BUILD=$(1) \
	  $(FLOW_ORFS_VARS) $(LAYOUT_MAKE_VARS) $(FLOW_GRADE_VARS) $(3) > $(1)/logs/$(4).log 2>&1 \
	  || { tail -30 $(1)/logs/$(4).log; exit 1; }
endef

# Lane chains as the top's stitch reads them: master:length,length
FLOW_LANE_SCAN_CHAINS = desp_lane:$(shell $(FLOW_PYTHON) -c 'import json,sys; print(",".join(str(n) for n in json.load(open(sys.argv[1]))["lengths"]))' $(LANE_BUILD)/scan/chains.json 2>/dev/null)

# Synthesis
$(LANE_BUILD)/synth/inputs.sha: $(FLOW_GRADE_DEPS) FORCE
	$(call stamp,$(FLOW_FILELIST) $(FLOW_RTL) $(LANE_SDC) $(filter-out $(LANE_SDC),$(LANE_SYNTH_SDC)) $(SYNTH_SCRIPT) $(FLOW_SLOW_LIB) $(FLOW_GRADE_STAMPS),$(SYNTH_EFFORT))

$(LANE_BUILD)/synth/desp_lane.v: $(LANE_BUILD)/synth/inputs.sha
	$(call synthesize,desp_lane,$(FLOW_FILELIST),$(LANE_SYNTH_SDC),$@,$(FLOW_SLOW_LIB),,,$(FLOW_THREADS))

synth-lane: $(LANE_BUILD)/synth/desp_lane.v

# The top is first synthesized with the lane as RTL, for its cell count and
# the floorplan's sizes, and again with the lane as a black box of its
# placed view, for layout.
$(TOP_BUILD)/estimate/inputs.sha: $(FLOW_SRAM_SLOW_LIBS) $(FLOW_GRADE_DEPS) FORCE
	$(call stamp,$(FLOW_FILELIST) $(FLOW_RTL) $(TOP_SDC) $(filter-out $(TOP_SDC),$(TOP_SYNTH_SDC)) $(SYNTH_SCRIPT) $(FLOW_SLOW_LIB) $(FLOW_SRAM_SLOW_LIBS) $(FLOW_GRADE_STAMPS),$(SYNTH_EFFORT))

$(TOP_BUILD)/estimate/markab_desp.v: $(TOP_BUILD)/estimate/inputs.sha
	$(call synthesize,markab_desp,$(FLOW_FILELIST),$(TOP_SYNTH_SDC),$@,$(FLOW_SLOW_LIB) $(FLOW_SRAM_SLOW_LIBS),,desp_lane,$(FLOW_THREADS))

$(TOP_BUILD)/synth/inputs.sha: $(FLOW_SRAM_SLOW_LIBS) $(LANE_VIEWS)/desp_lane_slow.lib $(FLOW_GRADE_DEPS) FORCE
	$(call stamp,$(FLOW_FILELIST) $(FLOW_RTL) $(TOP_SDC) $(filter-out $(TOP_SDC),$(TOP_SYNTH_SDC)) $(SYNTH_SCRIPT) $(FLOW_SLOW_LIB) $(FLOW_SRAM_SLOW_LIBS) $(LANE_VIEWS)/desp_lane_slow.lib $(FLOW_GRADE_STAMPS),$(SYNTH_EFFORT))

$(TOP_BUILD)/synth/markab_desp.v: $(TOP_BUILD)/synth/inputs.sha
	$(call synthesize,markab_desp,$(FLOW_FILELIST),$(TOP_SYNTH_SDC),$@,$(FLOW_SLOW_LIB) $(FLOW_SRAM_SLOW_LIBS) $(LANE_VIEWS)/desp_lane_slow.lib,desp_lane,,$(FLOW_THREADS))

synth-top: $(TOP_BUILD)/synth/markab_desp.v

# Cell counts and sizes
$(LANE_BUILD)/cells.json: $(LANE_BUILD)/synth/desp_lane.v flow/floorplan.py
	$(FLOW_PYTHON) flow/floorplan.py stats --netlist $< --top desp_lane --lef $(FLOW_SC_LEF) --out $@

$(TOP_BUILD)/cells.json: $(TOP_BUILD)/estimate/markab_desp.v flow/floorplan.py
	$(FLOW_PYTHON) flow/floorplan.py stats --netlist $< --top markab_desp \
	  --lef $(FLOW_SC_LEF) $(FLOW_SRAM_LEFS) --exclude desp_lane --out $@

$(TOP_BUILD)/floorplan/inputs.sha: $(LANE_BUILD)/cells.json $(TOP_BUILD)/cells.json FORCE
	$(call stamp,$(LANE_BUILD)/cells.json $(TOP_BUILD)/cells.json flow/floorplan.py $(FLOW_SRAM_LEFS),LANES=$(LANES))

ifeq ($(GRADE),)
$(TOP_BUILD)/floorplan/floorplan.json: $(TOP_BUILD)/floorplan/inputs.sha
	$(FLOW_PYTHON) flow/floorplan.py plan --top-stats $(TOP_BUILD)/cells.json \
	  --lane-stats $(LANE_BUILD)/cells.json --lanes $(LANES) --lef $(FLOW_SRAM_LEFS) \
	  --out-top $(TOP_BUILD)/floorplan --out-lane $(LANE_BUILD)/floorplan
else
# A grade drops into the chip where the 105 MHz block sits, so it takes that
# block's outlines, macro places and unit regions as they are
FLOW_BASE_FLOORPLAN := $(FLOW_BUILD)/flow_top/floorplan/floorplan.json

# and every signal pin where its routed database has it
FLOW_BASE_LANE_DB := $(FLOW_BUILD)/flow_lane/results/sky130hd/desp_lane/base/6_final.odb
FLOW_BASE_TOP_DB  := $(FLOW_BUILD)/flow_top/results/sky130hd/markab_desp/base/6_final.odb

$(FLOW_BASE_FLOORPLAN) $(FLOW_BASE_LANE_DB) $(FLOW_BASE_TOP_DB):
	$(MAKE) --no-print-directory GRADE= $@

$(TOP_BUILD)/floorplan/floorplan.json: $(FLOW_BASE_FLOORPLAN) $(LANE_BUILD)/cells.json $(TOP_BUILD)/cells.json
	mkdir -p $(TOP_BUILD)/floorplan $(LANE_BUILD)/floorplan
	cp $(FLOW_BUILD)/flow_top/floorplan/floorplan.mk $(FLOW_BUILD)/flow_top/floorplan/macro_slots.tcl $(TOP_BUILD)/floorplan/
	cp $(FLOW_BUILD)/flow_lane/floorplan/floorplan.mk $(FLOW_BUILD)/flow_lane/floorplan/macro_slots.tcl $(LANE_BUILD)/floorplan/
	cp $(FLOW_BUILD)/flow_lane/floorplan/floorplan.json $(LANE_BUILD)/floorplan/floorplan.json
	cmp -s $< $@ || cp $< $@

$(LANE_BUILD)/floorplan/pins.txt: $(FLOW_BASE_LANE_DB) flow/pins_record.tcl
	mkdir -p $(dir $@)
	PINS_DB=$< PINS_OUT=$@ $(call layout-script,flow/pins_record.tcl,$@.log,$(FLOW_THREADS))

$(TOP_BUILD)/floorplan/pins.txt: $(FLOW_BASE_TOP_DB) flow/pins_record.tcl
	mkdir -p $(dir $@)
	PINS_DB=$< PINS_OUT=$@ $(call layout-script,flow/pins_record.tcl,$@.log,$(FLOW_THREADS))
endif

# Lane floorplan and placement
LANE_GRADE_PINS := $(if $(GRADE),$(LANE_BUILD)/floorplan/pins.txt flow/pins_frozen.tcl)
TOP_GRADE_PINS  := $(if $(GRADE),$(TOP_BUILD)/floorplan/pins.txt flow/pins_frozen.tcl)

$(LANE_BUILD)/floorplan.sha: $(LANE_BUILD)/synth/desp_lane.v $(TOP_BUILD)/floorplan/floorplan.json $(LANE_GRADE_PINS) FORCE
	$(call stamp,$(LANE_BUILD)/synth/desp_lane.v $(LANE_SDC) $(LANE_BUILD)/floorplan/floorplan.mk $(LANE_GRADE_PINS) \
	  $(LANE_CONFIG_FILES) flow/pdn_lane.tcl flow/pins_lane.tcl flow/tapcell.tcl \
	  flow/hooks/scan_swap.tcl tools/tools.mk,$(FLOW_THREADS))

$(LANE_RESULTS)/2_floorplan.odb: $(LANE_BUILD)/floorplan.sha
	mkdir -p $(LANE_RESULTS)
	cp $(LANE_BUILD)/synth/desp_lane.v $(LANE_RESULTS)/1_2_yosys.v
	cat $(LANE_SDC) > $(LANE_RESULTS)/1_2_yosys.sdc
	$(call orfs,$(LANE_BUILD),$(LANE_CONFIG),do-1_synth do-floorplan,floorplan)

floorplan-lane: $(LANE_RESULTS)/2_floorplan.odb

$(LANE_BUILD)/place.sha: $(LANE_RESULTS)/2_floorplan.odb FORCE
	$(call stamp,$(LANE_RESULTS)/2_floorplan.odb flow/hooks/scan_stitch.tcl flow/hooks/detail_place_setup.tcl $(LANE_CONFIG_FILES),)

$(LANE_RESULTS)/3_place.odb: $(LANE_BUILD)/place.sha
	$(call orfs,$(LANE_BUILD),$(LANE_CONFIG),do-place,place)

place-lane: $(LANE_BUILD)/reports/place_timing.rpt

# Lane clock tree, routing and GDS
$(LANE_BUILD)/cts.sha: $(LANE_RESULTS)/3_place.odb FORCE
	$(call stamp,$(LANE_RESULTS)/3_place.odb flow/hooks/post_cts.tcl flow/hooks/block_diodes.tcl flow/hooks/macro_outputs.tcl flow/hooks/detail_place_setup.tcl $(LANE_CONFIG_FILES),)

$(LANE_RESULTS)/4_cts.odb: $(LANE_BUILD)/cts.sha
	$(call orfs,$(LANE_BUILD),$(LANE_CONFIG),do-cts,cts)

$(LANE_BUILD)/grt.sha: $(LANE_RESULTS)/4_cts.odb FORCE
	$(call stamp,$(LANE_RESULTS)/4_cts.odb flow/hooks/global_route_setup.tcl flow/hooks/antenna_repair.tcl $(LANE_CONFIG_FILES) tools/tools.mk tools/route_repair.tcl,)

$(LANE_RESULTS)/5_1_grt.odb: $(LANE_BUILD)/grt.sha
	$(call orfs,$(LANE_BUILD),$(LANE_CONFIG),do-5_1_grt,grt)

$(LANE_RESULTS)/5_route.odb: $(LANE_RESULTS)/5_1_grt.odb
	$(call orfs,$(LANE_BUILD),$(LANE_CONFIG),do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc,route)

$(LANE_RESULTS)/6_final.odb: $(LANE_RESULTS)/5_route.odb
	$(call orfs,$(LANE_BUILD),$(LANE_CONFIG),do-finish,finish)

$(LANE_RESULTS)/6_final.gds: $(LANE_RESULTS)/6_final.odb
	$(call orfs,$(LANE_BUILD),$(LANE_CONFIG),do-gds,gds)

# Final layout
# The router's pins sit on the pin datatype alone, where the top's wires can
# stop short of them, so the GDS gets a copy of each on the drawing datatype.
$(LANE_BUILD)/final/desp_lane.gds: $(LANE_RESULTS)/6_final.gds flow/gds_pins.py
	mkdir -p $(dir $@)
	$(GDS_PYTHON) flow/gds_pins.py --gds $< --top desp_lane --out $@

$(LANE_BUILD)/final/desp_lane.def: $(LANE_RESULTS)/6_final.odb
	mkdir -p $(dir $@)
	cp $(LANE_RESULTS)/6_final.def $@

cts-lane: $(LANE_RESULTS)/4_cts.odb
route-lane: $(LANE_RESULTS)/6_final.odb
gds-lane: $(LANE_BUILD)/final/desp_lane.gds $(LANE_BUILD)/final/desp_lane.def

# Lane views
# Slow, typical and fast views of the routed lane, for the flow's two corners
# and sign-off's three. Each corner's Liberty is written in a session of its
# own, since with several corners loaded the fast view takes the slow
# clock-to-output. The views' SDC has no driving cell, which would count
# into every arc, and no derates, which the top applies to the lane itself.
corner_lib = $(if $(filter slow,$(1)),$(FLOW_SLOW_LIB),$(if $(filter fast,$(1)),$(FLOW_FAST_LIB),$(FLOW_TYPICAL_LIB)))
installed_rules = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$(if $(filter slow,$(1)),max,$(if $(filter fast,$(1)),min,nom)).calibre
corner_rules = $(if $(GRADE),$(GRADE_KIT)/rules.openrcx.sky130A.$(if $(filter slow,$(1)),max,$(if $(filter fast,$(1)),min,nom)).calibre,$(call installed_rules,$(1)))

$(LANE_VIEWS)/views.sdc: $(LANE_RESULTS)/6_final.odb
	mkdir -p $(LANE_VIEWS)
	grep -v -e set_driving_cell -e set_timing_derate $(LANE_RESULTS)/6_final.sdc > $@

$(LANE_VIEWS)/desp_lane_%.lib: $(LANE_VIEWS)/views.sdc flow/write_views.tcl tools/extract.tcl
	VIEW_DB=$(LANE_RESULTS)/6_final.odb VIEW_SDC=$< VIEW_LIBRARY=desp_lane_$* VIEW_LIB=$@ \
	VIEW_LIB_FILES='$(call corner_lib,$*)' VIEW_RULES=$(call corner_rules,$*) \
	VIEW_LEF=$(if $(filter slow,$*),$(LANE_VIEWS)/desp_lane_abstract.lef,) FLOW_PLATFORM_DIR=$(FLOW_PLATFORM_DIR) \
	$(call layout-script,flow/write_views.tcl,$(LANE_VIEWS)/views_$*.log,$(FLOW_THREADS))

# An input pin of the abstract without antenna values would leave the top's
# net into it unchecked, so such a pin gets the gate area of a small cell.
$(LANE_VIEWS)/desp_lane.lef: $(LANE_VIEWS)/desp_lane_slow.lib flow/antenna_lef.py
	$(FLOW_PYTHON) flow/antenna_lef.py --lef $(LANE_VIEWS)/desp_lane_abstract.lef --out $@

views-lane: $(LANE_VIEWS)/desp_lane_slow.lib $(LANE_VIEWS)/desp_lane_typical.lib \
            $(LANE_VIEWS)/desp_lane_fast.lib $(LANE_VIEWS)/desp_lane.lef

# Top floorplan and placement
$(TOP_BUILD)/floorplan.sha: $(TOP_BUILD)/synth/markab_desp.v $(TOP_BUILD)/floorplan/floorplan.json \
                            $(LANE_VIEWS)/desp_lane.lef $(LANE_VIEWS)/desp_lane_fast.lib $(FLOW_SRAM_FAST_LIBS) \
                            $(FLOW_SRAM_LAYOUT_LEFS) $(TOP_GRADE_PINS) FORCE
	$(call stamp,$(TOP_BUILD)/synth/markab_desp.v $(TOP_SDC) $(TOP_BUILD)/floorplan/floorplan.mk $(TOP_GRADE_PINS) \
	  $(TOP_BUILD)/floorplan/macro_slots.tcl $(LANE_VIEWS)/desp_lane.lef $(FLOW_SRAM_LAYOUT_LEFS) \
	  $(LANE_VIEWS)/desp_lane_slow.lib $(LANE_VIEWS)/desp_lane_fast.lib $(FLOW_SRAM_SLOW_LIBS) $(FLOW_SRAM_FAST_LIBS) \
	  $(TOP_CONFIG_FILES) flow/macro_place.tcl flow/pdn_top.tcl flow/hooks/supply_pins.tcl \
	  flow/pins_top.tcl flow/tapcell.tcl \
	  flow/hooks/scan_swap.tcl tools/tools.mk,$(FLOW_THREADS))

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_BUILD)/floorplan.sha
	mkdir -p $(TOP_RESULTS)
	cp $(TOP_BUILD)/synth/markab_desp.v $(TOP_RESULTS)/1_2_yosys.v
	cat $(TOP_SDC) > $(TOP_RESULTS)/1_2_yosys.sdc
	$(call orfs,$(TOP_BUILD),$(TOP_CONFIG),do-1_synth do-floorplan,floorplan)

floorplan-top: $(TOP_RESULTS)/2_floorplan.odb

$(TOP_BUILD)/place.sha: $(TOP_RESULTS)/2_floorplan.odb $(LANE_BUILD)/scan/chains.json FORCE
	$(call stamp,$(TOP_RESULTS)/2_floorplan.odb $(LANE_BUILD)/scan/chains.json flow/hooks/scan_stitch.tcl flow/hooks/scan_stitch_top.tcl flow/hooks/detail_place_setup.tcl $(TOP_CONFIG_FILES),)

$(TOP_RESULTS)/3_place.odb: $(TOP_BUILD)/place.sha
	$(call orfs,$(TOP_BUILD),$(TOP_CONFIG),do-place,place)

place-top: $(TOP_BUILD)/reports/place_timing.rpt views-lane

# Top clock tree, routing and GDS
$(TOP_BUILD)/cts.sha: $(TOP_RESULTS)/3_place.odb FORCE
	$(call stamp,$(TOP_RESULTS)/3_place.odb flow/hooks/post_cts.tcl flow/hooks/block_diodes.tcl flow/hooks/macro_outputs.tcl flow/hooks/detail_place_setup.tcl $(TOP_CONFIG_FILES),)

$(TOP_RESULTS)/4_cts.odb: $(TOP_BUILD)/cts.sha
	$(call orfs,$(TOP_BUILD),$(TOP_CONFIG),do-cts,cts)

$(TOP_BUILD)/grt.sha: $(TOP_RESULTS)/4_cts.odb FORCE
	$(call stamp,$(TOP_RESULTS)/4_cts.odb flow/hooks/global_route_setup.tcl flow/hooks/antenna_repair.tcl $(TOP_CONFIG_FILES) tools/tools.mk tools/route_repair.tcl $(TOP_GRADE_HOOKS),)

$(TOP_RESULTS)/5_1_grt.odb: $(TOP_BUILD)/grt.sha
	$(call orfs,$(TOP_BUILD),$(TOP_CONFIG),do-5_1_grt,grt)

$(TOP_RESULTS)/5_route.odb: $(TOP_RESULTS)/5_1_grt.odb
	$(call orfs,$(TOP_BUILD),$(TOP_CONFIG),do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc,route)

$(TOP_RESULTS)/6_final.odb: $(TOP_RESULTS)/5_route.odb
	$(call orfs,$(TOP_BUILD),$(TOP_CONFIG),do-finish,finish)

$(TOP_RESULTS)/6_final.gds: $(TOP_RESULTS)/6_final.odb $(LANE_BUILD)/final/desp_lane.gds
	$(call orfs,$(TOP_BUILD),$(TOP_CONFIG),do-gds,gds)

$(TOP_BUILD)/final/markab_desp.gds: $(TOP_RESULTS)/6_final.gds flow/gds_pins.py
	mkdir -p $(dir $@)
	$(GDS_PYTHON) flow/gds_pins.py --gds $< --top markab_desp --out $@

$(TOP_BUILD)/final/markab_desp.def: $(TOP_RESULTS)/6_final.odb
	mkdir -p $(dir $@)
	cp $(TOP_RESULTS)/6_final.def $@

cts-top: $(TOP_RESULTS)/4_cts.odb
route-top: $(TOP_RESULTS)/6_final.odb
gds-top: $(TOP_BUILD)/final/markab_desp.gds $(TOP_BUILD)/final/markab_desp.def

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

# Routed checks
# Timing of each mode at each corner in a session of its own, on extracted
# wires (slow with maximum RC, fast with minimum RC), then the layout checks,
# and the check of both against the pending list.
FLOW_MODES   := func shift
FLOW_CORNERS := slow fast
LANE_MODE_SDC = $(if $(filter func,$(1)),$(FLOW_SOURCES)/constraints/desp_lane$(GRADE_SUFFIX).sdc,$(FLOW_SOURCES)/constraints/desp_lane_$(1).sdc)
TOP_MODE_SDC  = $(if $(filter func,$(1)),$(FLOW_SOURCES)/constraints/markab_desp$(GRADE_SUFFIX).sdc,$(FLOW_SOURCES)/constraints/markab_desp$(GRADE_SUFFIX)_$(1).sdc)
LANE_CORNER_LIBS = $(call corner_lib,$(1))
TOP_CORNER_LIBS  = $(call corner_lib,$(1)) $(if $(filter slow,$(1)),$(FLOW_SRAM_SLOW_LIBS) $(LANE_VIEWS)/desp_lane_slow.lib,$(FLOW_SRAM_FAST_LIBS) $(LANE_VIEWS)/desp_lane_fast.lib)

# $(call route_report,LEVEL_BUILD,RESULTS,MODE,CORNER,SDC,LIBS,PATHS)
define route_report
$(1)/reports/route_$(3)_$(4).rpt: $(2)/6_final.odb $(5) $(6) flow/report_route.tcl
	mkdir -p $$(dir $$@)
	REPORT_DB=$(2)/6_final.odb REPORT_SDC=$(5) REPORT_LIB_FILES='$(6)' \
	REPORT_RULES=$$(call corner_rules,$(4)) REPORT_PATHS='$(7)' FLOW_PLATFORM_DIR=$(FLOW_PLATFORM_DIR) \
	$$(call layout-script,flow/report_route.tcl,$$@,$(FLOW_THREADS))
endef

$(foreach mode,$(FLOW_MODES),$(foreach corner,$(FLOW_CORNERS),$(eval $(call route_report,$(LANE_BUILD),$(LANE_RESULTS),$(mode),$(corner),$(call LANE_MODE_SDC,$(mode)),$(call LANE_CORNER_LIBS,$(corner)),$(LANE_REPORT_PATHS)))))
$(foreach mode,$(FLOW_MODES),$(foreach corner,$(FLOW_CORNERS),$(eval $(call route_report,$(TOP_BUILD),$(TOP_FINAL_RESULTS),$(mode),$(corner),$(call TOP_MODE_SDC,$(mode)),$(call TOP_CORNER_LIBS,$(corner)),$(TOP_REPORT_PATHS)))))

$(LANE_BUILD)/reports/route_layout.rpt: $(LANE_RESULTS)/6_final.odb flow/report_layout.tcl
	mkdir -p $(dir $@)
	REPORT_DB=$< \
	$(call layout-script,flow/report_layout.tcl,$@,$(FLOW_THREADS))

$(TOP_BUILD)/reports/route_layout.rpt: $(TOP_FINAL_RESULTS)/6_final.odb flow/report_layout.tcl
	mkdir -p $(dir $@)
	REPORT_DB=$< \
	$(call layout-script,flow/report_layout.tcl,$@,$(FLOW_THREADS))

route_reports = $(foreach mode,$(FLOW_MODES),$(foreach corner,$(FLOW_CORNERS),$(1)/reports/route_$(mode)_$(corner).rpt)) $(1)/reports/route_layout.rpt
FLOW_PENDING ?= signoff/pending

# $(call check_flow,NAME,LEVEL_BUILD,RESULTS)
define check_flow
	$(FLOW_PYTHON) scripts/check_flow.py --name $(1) --reports $(2)/reports \
	  --grt-log $(2)/logs/sky130hd/$(1)/base/5_1_grt.log --route-log $(2)/logs/sky130hd/$(1)/base/5_2_route.log \
	  --drc-report $(2)/reports/sky130hd/$(1)/base/5_route_drc.rpt --pending $(FLOW_PENDING) \
	  --modes $(FLOW_MODES) --corners $(FLOW_CORNERS)
endef

check-route-lane: $(call route_reports,$(LANE_BUILD))
	$(call check_flow,desp_lane,$(LANE_BUILD),$(LANE_RESULTS))

check-route-top: $(call route_reports,$(TOP_BUILD))
	$(call check_flow,markab_desp,$(TOP_BUILD),$(TOP_RESULTS))

# Clock skew at the top's port registers, and of each SRAM against the
# registers that capture its read data, at the slow corner
TOP_SKEW_INPUTS  := s_axis_* m_axis_*_tready
TOP_SKEW_OUTPUTS := s_axis_tready m_axis_*_tvalid m_axis_*_tdata m_axis_*_tlast

$(TOP_BUILD)/reports/skew.rpt: $(TOP_FINAL_RESULTS)/6_final.odb flow/report_skew.tcl
	mkdir -p $(dir $@)
	REPORT_DB=$(TOP_FINAL_RESULTS)/6_final.odb REPORT_SDC=$(TOP_SDC) REPORT_LIB_FILES='$(call TOP_CORNER_LIBS,slow)' \
	REPORT_RULES=$(call corner_rules,slow) REPORT_CORE_INPUTS='$(TOP_SKEW_INPUTS)' REPORT_CORE_OUTPUTS='$(TOP_SKEW_OUTPUTS)' \
	FLOW_PLATFORM_DIR=$(FLOW_PLATFORM_DIR) \
	$(call layout-script,flow/report_skew.tcl,$@,$(FLOW_THREADS))

skew-report: $(TOP_BUILD)/reports/skew.rpt

# Routed clock nets of the top against the span of their pins
$(TOP_BUILD)/reports/trunks.rpt: $(TOP_FINAL_RESULTS)/6_final.odb flow/report_trunks.tcl
	mkdir -p $(dir $@)
	REPORT_DB=$< $(call layout-script,flow/report_trunks.tcl,$@,$(FLOW_THREADS))

trunk-report: $(TOP_BUILD)/reports/trunks.rpt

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
          $(LANE_BUILD)/pictures/desp_lane_6_final.png \
          $(TOP_BUILD)/pictures/markab_desp_2_floorplan.png $(TOP_BUILD)/pictures/markab_desp_3_place.png \
          $(TOP_BUILD)/pictures/markab_desp_6_final.png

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
	  --config $(LANE_CONFIG) --cells $(LANE_BUILD)/cells.json --lef $(FLOW_TECH_LEF) $(FLOW_SC_LEF)
	$(FLOW_PYTHON) scripts/check_floorplan.py --level top --def $(TOP_BUILD)/def/3_place.def \
	  --floorplan $(TOP_BUILD)/floorplan/floorplan.json --scan $(TOP_BUILD)/scan/chains.json \
	  --lane-scan $(LANE_BUILD)/scan/chains.json --cells $(TOP_BUILD)/cells_placed.json \
	  --config $(TOP_CONFIG) --lef $(FLOW_TECH_LEF) $(FLOW_SC_LEF) $(FLOW_SRAM_LEFS) $(LANE_VIEWS)/desp_lane.lef

# The scan check must catch a bad stitch: chain 0 run on into chain 1,
# chain 0 ended far from its pin, and scan_out[0] gated by scan_en
check-floorplan-fault: $(TOP_BUILD)/def/3_place.def $(TOP_BUILD)/cells_placed.json
	for fault in join far-end ungated; do \
	  $(FLOW_PYTHON) scripts/check_floorplan.py --level top --def $(TOP_BUILD)/def/3_place.def \
	    --floorplan $(TOP_BUILD)/floorplan/floorplan.json --scan $(TOP_BUILD)/scan/chains.json \
	    --lane-scan $(LANE_BUILD)/scan/chains.json --cells $(TOP_BUILD)/cells_placed.json \
	    --config $(TOP_CONFIG) --lef $(FLOW_TECH_LEF) $(FLOW_SC_LEF) $(FLOW_SRAM_LEFS) $(LANE_VIEWS)/desp_lane.lef \
	    --plant-fault $$fault > $(TOP_BUILD)/reports/check_floorplan_$$fault.log; \
	  status=$$?; tail -1 $(TOP_BUILD)/reports/check_floorplan_$$fault.log; \
	  [ $$status -eq 0 ] || exit 1; \
	done

# Whole flow
# The check's own cases must pass on the good reports and fail on the bad.
check-flow-test:
	$(FLOW_PYTHON) scripts/check_flow.py --name desp_lane --reports tests/cases/check_flow/good \
	  --grt-log tests/cases/check_flow/good/5_1_grt.log --route-log tests/cases/check_flow/good/5_2_route.log \
	  --drc-report tests/cases/check_flow/good/5_route_drc.rpt --pending tests/cases/check_flow/pending \
	  --modes func --corners slow fast
	! $(FLOW_PYTHON) scripts/check_flow.py --name desp_lane --reports tests/cases/check_flow/bad \
	  --grt-log tests/cases/check_flow/bad/5_1_grt.log --route-log tests/cases/check_flow/bad/5_2_route.log \
	  --drc-report tests/cases/check_flow/bad/5_route_drc.rpt --pending tests/cases/check_flow/pending \
	  --modes func --corners slow fast

flow: gds-lane views-lane gds-top grid-reports pictures supply-feeds check-floorplan skew-report trunk-report

flow-ci: check-flow-test gds-lane views-lane gds-top check-floorplan check-floorplan-fault
	$(MAKE) --no-print-directory check-route-lane check-route-top

EARLY_SIGNOFF ?= signoff
early-ci: $(LANE_BUILD)/def/3_place.def $(TOP_BUILD)/def/3_place.def
	$(EARLY_SIGNOFF) run signoff/desp_lane.toml --early $(LANE_BUILD)/def/3_place.def --out $(FLOW_BUILD)/signoff/early_desp_lane
	$(EARLY_SIGNOFF) run signoff/markab_desp.toml --early $(TOP_BUILD)/def/3_place.def --out $(FLOW_BUILD)/signoff/early_markab_desp
