# Hand-off views of both levels for chip integration, and their pin tables

.PHONY: views views-grade views-eco views-revb views-revc views-revd pin-tables pin-tables-eco pin-docs pin-compare pin-compare-fault

VIEWS_BUILD   := $(abspath $(BUILD))/views
VIEWS_WORK    := $(abspath $(BUILD))/views_work
VIEWS_THREADS ?= 4
VIEWS_CORNERS := slow typical fast
VIEWS_MODES   := func shift

# SRAM views
# The flow keeps slow and fast copies of the SRAMs' typical Liberty. The
# typical corner gets a copy of its own, made the same way.
VIEWS_SRAM_TYPICAL_LIBS := $(foreach sram,$(FLOW_SRAMS),$(TOP_BUILD)/views/$(sram)_typical.lib)

$(TOP_BUILD)/views/%_typical.lib: $(FLOW_KIT)/sky130_sram_macros/lib/%_TT_1p8V_25C.lib
	mkdir -p $(dir $@)
	sed -e '/max_transition *: *0\.04 *;/d' -e 's/^library *(\([^)]*\))/library (\1_typical)/' $< > $@

views_sram_libs = $(if $(filter slow,$(1)),$(FLOW_SRAM_SLOW_LIBS),$(if $(filter fast,$(1)),$(FLOW_SRAM_FAST_LIBS),$(VIEWS_SRAM_TYPICAL_LIBS)))
views_kit_rules = $(if $(filter slow,$(1)),$(KIT_RCX_MAX),$(if $(filter fast,$(1)),$(KIT_RCX_MIN),$(KIT_RCX_NOM)))

# Databases
# Each one is described by its cell, database, GDS, layer RC, and three
# functions: the source SDC of a mode, and the extraction rules and Liberty
# files of a corner. This file must be read after the flow's and the kit's.

# Frozen lane
FROZEN_LANE_CELL  := desp_lane
FROZEN_LANE_DB    ?= $(LANE_RESULTS)/6_final.odb
FROZEN_LANE_GDS   ?= $(LANE_BUILD)/final/desp_lane.gds
FROZEN_LANE_SETRC ?= $(FLOW_PLATFORM_DIR)/setRC.tcl
FROZEN_LANE_SDC    = $(call LANE_MODE_SDC,$(1))
FROZEN_LANE_RULES  = $(call corner_rules,$(1))
FROZEN_LANE_LIBS   = $(call corner_lib,$(1))

# Frozen top, on the frozen lane's hand-off views
FROZEN_TOP_CELL  := markab_desp
FROZEN_TOP_DB    ?= $(TOP_RESULTS)/6_final.odb
FROZEN_TOP_GDS   ?= $(TOP_BUILD)/final/markab_desp.gds
FROZEN_TOP_SETRC ?= $(FLOW_PLATFORM_DIR)/setRC.tcl
FROZEN_TOP_SDC    = $(call TOP_MODE_SDC,$(1))
FROZEN_TOP_RULES  = $(call corner_rules,$(1))
FROZEN_TOP_LIBS   = $(call corner_lib,$(1)) $(call views_sram_libs,$(1)) $(VIEWS_BUILD)/desp_lane/desp_lane_$(1).lib

# ECO lane, on the derived kit's layer RC and rules
ECO_LANE_CELL  := desp_lane
ECO_LANE_DB    ?= $(ECO_LANE_RESULTS)/6_final.odb
ECO_LANE_GDS   ?= $(ECO_LANE_FINAL)/desp_lane.gds
ECO_LANE_SETRC ?= $(KIT_SETRC)
ECO_LANE_SDC    = $(call LANE_MODE_SDC,$(1))
ECO_LANE_RULES  = $(call views_kit_rules,$(1))
ECO_LANE_LIBS   = $(call corner_lib,$(1))

# ECO top, on the ECO lane's hand-off views
ECO_TOP_CELL  := markab_desp
ECO_TOP_DB    ?= $(ECO_TOP_RESULTS)/6_final.odb
ECO_TOP_GDS   ?= $(ECO_TOP_FINAL)/markab_desp.gds
ECO_TOP_SETRC ?= $(KIT_SETRC)
ECO_TOP_SDC    = $(call TOP_MODE_SDC,$(1))
ECO_TOP_RULES  = $(call views_kit_rules,$(1))
ECO_TOP_LIBS   = $(call corner_lib,$(1)) $(call views_sram_libs,$(1)) $(VIEWS_BUILD)/desp_lane_eco/desp_lane_$(1).lib

# 115 MHz grade lane, built on the derived kit
GRADE_LANE_CELL  := desp_lane
GRADE_LANE_DB    ?= $(FLOW_BUILD)/flow_lane_115/results/sky130hd/desp_lane/base/6_final.odb
GRADE_LANE_GDS   ?= $(FLOW_BUILD)/flow_lane_115/final/desp_lane.gds
GRADE_LANE_SETRC ?= $(KIT_SETRC)
GRADE_LANE_SDC    = $(FLOW_SOURCES)/constraints/$(if $(filter func,$(1)),desp_lane_115,desp_lane_$(1)).sdc
GRADE_LANE_RULES  = $(call views_kit_rules,$(1))
GRADE_LANE_LIBS   = $(call corner_lib,$(1))

# 115 MHz grade top, on the grade lane's hand-off views
GRADE_TOP_CELL  := markab_desp
GRADE_TOP_DB    ?= $(FLOW_BUILD)/flow_top_115/results/sky130hd/markab_desp/timing/6_final.odb
GRADE_TOP_GDS   ?= $(FLOW_BUILD)/flow_top_115/final_timing/markab_desp.gds
GRADE_TOP_SETRC ?= $(KIT_SETRC)
GRADE_TOP_SDC    = $(FLOW_SOURCES)/constraints/markab_desp_115$(if $(filter func,$(1)),,_$(1)).sdc
GRADE_TOP_RULES  = $(call views_kit_rules,$(1))
GRADE_TOP_LIBS   = $(call corner_lib,$(1)) $(call views_sram_libs,$(1)) $(VIEWS_BUILD)/desp_lane_115/desp_lane_$(1).lib

# Revision B of the ECO top, on the ECO lane's hand-off views
REVB_TOP_CELL  := markab_desp
REVB_TOP_DB    ?= $(FLOW_BUILD)/flow_top/results/sky130hd/markab_desp/revb/6_final.odb
REVB_TOP_GDS   ?= $(FLOW_BUILD)/flow_top/final_revb/markab_desp.gds
REVB_TOP_SETRC ?= $(KIT_SETRC)
REVB_TOP_SDC    = $(call TOP_MODE_SDC,$(1))
REVB_TOP_RULES  = $(call views_kit_rules,$(1))
REVB_TOP_LIBS   = $(ECO_TOP_LIBS)

# Revision B of the grade top, on the grade lane's hand-off views
GRADE_REVB_TOP_CELL  := markab_desp
GRADE_REVB_TOP_DB    ?= $(FLOW_BUILD)/flow_top_115/results/sky130hd/markab_desp/revb/6_final.odb
GRADE_REVB_TOP_GDS   ?= $(FLOW_BUILD)/flow_top_115/final_revb/markab_desp.gds
GRADE_REVB_TOP_SETRC ?= $(KIT_SETRC)
GRADE_REVB_TOP_SDC    = $(GRADE_TOP_SDC)
GRADE_REVB_TOP_RULES  = $(call views_kit_rules,$(1))
GRADE_REVB_TOP_LIBS   = $(GRADE_TOP_LIBS)

# Revision C lanes, on the updated kit
REVC_LANE_CELL  := desp_lane
REVC_LANE_DB    ?= $(FLOW_BUILD)/flow_lane/results/sky130hd/desp_lane/revc/6_final.odb
REVC_LANE_GDS   ?= $(FLOW_BUILD)/flow_lane/final_revc/desp_lane.gds
REVC_LANE_SETRC ?= $(KIT_SETRC)
REVC_LANE_SDC    = $(call LANE_MODE_SDC,$(1))
REVC_LANE_RULES  = $(call views_kit_rules,$(1))
REVC_LANE_LIBS   = $(call corner_lib,$(1))

GRADE_REVC_LANE_CELL  := desp_lane
GRADE_REVC_LANE_DB    ?= $(FLOW_BUILD)/flow_lane_115/results/sky130hd/desp_lane/revc/6_final.odb
GRADE_REVC_LANE_GDS   ?= $(FLOW_BUILD)/flow_lane_115/final_revc/desp_lane.gds
GRADE_REVC_LANE_SETRC ?= $(KIT_SETRC)
GRADE_REVC_LANE_SDC    = $(call GRADE_LANE_SDC,$(1))
GRADE_REVC_LANE_RULES  = $(call views_kit_rules,$(1))
GRADE_REVC_LANE_LIBS   = $(call corner_lib,$(1))

# Revision C tops, on their grade's revision C lane's hand-off views
REVC_TOP_CELL  := markab_desp
REVC_TOP_DB    ?= $(FLOW_BUILD)/flow_top/results/sky130hd/markab_desp/revc/6_final.odb
REVC_TOP_GDS   ?= $(FLOW_BUILD)/flow_top/final_revc/markab_desp.gds
REVC_TOP_SETRC ?= $(KIT_SETRC)
REVC_TOP_SDC    = $(call TOP_MODE_SDC,$(1))
REVC_TOP_RULES  = $(call views_kit_rules,$(1))
REVC_TOP_LIBS   = $(call corner_lib,$(1)) $(call views_sram_libs,$(1)) $(VIEWS_BUILD)/desp_lane_revc/desp_lane_$(1).lib

GRADE_REVC_TOP_CELL  := markab_desp
GRADE_REVC_TOP_DB    ?= $(FLOW_BUILD)/flow_top_115/results/sky130hd/markab_desp/revc/6_final.odb
GRADE_REVC_TOP_GDS   ?= $(FLOW_BUILD)/flow_top_115/final_revc/markab_desp.gds
GRADE_REVC_TOP_SETRC ?= $(KIT_SETRC)
GRADE_REVC_TOP_SDC    = $(GRADE_TOP_SDC)
GRADE_REVC_TOP_RULES  = $(call views_kit_rules,$(1))
GRADE_REVC_TOP_LIBS   = $(call corner_lib,$(1)) $(call views_sram_libs,$(1)) $(VIEWS_BUILD)/desp_lane_115_revc/desp_lane_$(1).lib

# Revision D tops, on their bases' lanes
REVD_TOP_CELL  := markab_desp
REVD_TOP_DB    ?= $(FLOW_BUILD)/flow_top/results/sky130hd/markab_desp/revd/6_final.odb
REVD_TOP_GDS   ?= $(FLOW_BUILD)/flow_top/final_revd/markab_desp.gds
REVD_TOP_SETRC ?= $(KIT_SETRC)
REVD_TOP_SDC    = $(call TOP_MODE_SDC,$(1))
REVD_TOP_RULES  = $(call views_kit_rules,$(1))
REVD_TOP_LIBS   = $(ECO_TOP_LIBS)

GRADE_REVD_TOP_CELL  := markab_desp
GRADE_REVD_TOP_DB    ?= $(FLOW_BUILD)/flow_top_115/results/sky130hd/markab_desp/revd/6_final.odb
GRADE_REVD_TOP_GDS   ?= $(FLOW_BUILD)/flow_top_115/final_revd/markab_desp.gds
GRADE_REVD_TOP_SETRC ?= $(KIT_SETRC)
GRADE_REVD_TOP_SDC    = $(GRADE_TOP_SDC)
GRADE_REVD_TOP_RULES  = $(call views_kit_rules,$(1))
GRADE_REVD_TOP_LIBS   = $(GRADE_TOP_LIBS)

# Each hand-off folder is named after its database, and its files after the cell
VIEWS_DATABASES       := desp_lane:FROZEN_LANE markab_desp:FROZEN_TOP
VIEWS_GRADE_DATABASES := desp_lane_115:GRADE_LANE markab_desp_115:GRADE_TOP
VIEWS_ECO_DATABASES   := desp_lane_eco:ECO_LANE markab_desp_eco:ECO_TOP
VIEWS_REVB_DATABASES  := markab_desp_revb:REVB_TOP markab_desp_115_revb:GRADE_REVB_TOP
VIEWS_REVD_DATABASES  := markab_desp_revd:REVD_TOP markab_desp_115_revd:GRADE_REVD_TOP
VIEWS_REVC_DATABASES  := desp_lane_revc:REVC_LANE desp_lane_115_revc:GRADE_REVC_LANE \
  markab_desp_revc:REVC_TOP markab_desp_115_revc:GRADE_REVC_TOP

views_name   = $(word 1,$(subst :, ,$(1)))
views_prefix = $(word 2,$(subst :, ,$(1)))

# $(call views_of,DATABASE,PREFIX)
views_of = $(addprefix $(VIEWS_BUILD)/$(1)/,$($(2)_CELL).gds $($(2)_CELL).lef $($(2)_CELL).v $($(2)_CELL)_physical.v \
  $(foreach corner,$(VIEWS_CORNERS),$($(2)_CELL)_$(corner).lib $($(2)_CELL)_$(corner).spef) \
  $(foreach mode,$(VIEWS_MODES),$($(2)_CELL)_$(mode).sdc) pins.rst)
views_files = $(foreach database,$(1),$(call views_of,$(call views_name,$(database)),$(call views_prefix,$(database))))
views_defs  = $(foreach database,$(1),$(VIEWS_WORK)/$(call views_name,$(database))/$($(call views_prefix,$(database))_CELL).def)

views_need = test -n "$($(1))" || { echo "views: $(2) needs $(1)"; exit 1; }

# Database, GDS, abstract, DEF and netlists
# $(call handoff,DATABASE,PREFIX)
# The database and GDS are stamped by content rather than named as
# prerequisites, so that no flow stage is redone for a hand-off.
define handoff
$(VIEWS_WORK)/$(1)/database.sha: FORCE
	@$$(call views_need,$(2)_DB,$(1))
	@$$(call views_need,$(2)_GDS,$(1))
	@$$(call views_need,$(2)_SETRC,$(1))
	@for file in $$($(2)_DB) $$($(2)_GDS); do test -f $$$$file || { echo "views: $(1) has no file $$$$file"; exit 1; }; done
	$$(call stamp,$$($(2)_DB) $$($(2)_GDS),$(1))

$(VIEWS_BUILD)/$(1)/$($(2)_CELL).gds: $(VIEWS_WORK)/$(1)/database.sha
	mkdir -p $$(dir $$@)
	cp $$($(2)_GDS) $$@

$(VIEWS_WORK)/$(1)/abstract.lef $(VIEWS_WORK)/$(1)/$($(2)_CELL).def \
$(VIEWS_BUILD)/$(1)/$($(2)_CELL).v $(VIEWS_BUILD)/$(1)/$($(2)_CELL)_physical.v &: \
  $(VIEWS_WORK)/$(1)/database.sha flow/write_handoff.tcl
	mkdir -p $(VIEWS_BUILD)/$(1)
	HANDOFF_STEP=layout HANDOFF_DB=$$($(2)_DB) HANDOFF_LEF=$(VIEWS_WORK)/$(1)/abstract.lef \
	HANDOFF_DEF=$(VIEWS_WORK)/$(1)/$($(2)_CELL).def HANDOFF_NETLIST=$(VIEWS_BUILD)/$(1)/$($(2)_CELL).v \
	HANDOFF_PHYSICAL_NETLIST=$(VIEWS_BUILD)/$(1)/$($(2)_CELL)_physical.v \
	$$(call layout-script,flow/write_handoff.tcl,$(VIEWS_WORK)/$(1)/layout.log,$(VIEWS_THREADS))

# An input pin without antenna values would leave the net into it unchecked
# at the level above, so such a pin gets the gate area of a small cell.
$(VIEWS_BUILD)/$(1)/$($(2)_CELL).lef: $(VIEWS_WORK)/$(1)/abstract.lef flow/antenna_lef.py
	$(FLOW_PYTHON) flow/antenna_lef.py --lef $$< --out $$@

$(VIEWS_BUILD)/$(1)/pins.rst: $(VIEWS_WORK)/$(1)/$($(2)_CELL).def scripts/pin_table.py
	$(FLOW_PYTHON) scripts/pin_table.py --def $$< --database $(1) --source $$($(2)_DB) --out $$@

# The views' SDC is the functional one without driving cells and derates
$(VIEWS_WORK)/$(1)/views.sdc: $(VIEWS_BUILD)/$(1)/$($(2)_CELL)_func.sdc
	grep -v -e set_driving_cell -e set_timing_derate $$< > $$@
endef

# Constraints of one mode, at the slow corner
# $(call handoff_sdc,DATABASE,PREFIX,MODE)
define handoff_sdc
$(VIEWS_BUILD)/$(1)/$($(2)_CELL)_$(3).sdc: $(VIEWS_WORK)/$(1)/database.sha $(call $(2)_SDC,$(3)) \
  $($(2)_SETRC) $(call $(2)_RULES,slow) $(call $(2)_LIBS,slow) flow/write_handoff.tcl
	mkdir -p $$(dir $$@)
	HANDOFF_STEP=sdc HANDOFF_DB=$$($(2)_DB) HANDOFF_LIB_FILES='$(call $(2)_LIBS,slow)' \
	HANDOFF_SETRC=$($(2)_SETRC) HANDOFF_RULES=$(call $(2)_RULES,slow) \
	HANDOFF_SDC=$(call $(2)_SDC,$(3)) HANDOFF_OUT=$$@ \
	$$(call layout-script,flow/write_handoff.tcl,$(VIEWS_WORK)/$(1)/sdc_$(3).log,$(VIEWS_THREADS))
endef

# Parasitics and Liberty of one corner
# $(call handoff_corner,DATABASE,PREFIX,CORNER)
define handoff_corner
$(VIEWS_BUILD)/$(1)/$($(2)_CELL)_$(3).lib $(VIEWS_BUILD)/$(1)/$($(2)_CELL)_$(3).spef &: \
  $(VIEWS_WORK)/$(1)/database.sha $(VIEWS_WORK)/$(1)/views.sdc \
  $($(2)_SETRC) $(call $(2)_RULES,$(3)) $(call $(2)_LIBS,$(3)) flow/write_handoff.tcl
	HANDOFF_STEP=corner HANDOFF_DB=$$($(2)_DB) HANDOFF_LIB_FILES='$(call $(2)_LIBS,$(3))' \
	HANDOFF_SETRC=$($(2)_SETRC) HANDOFF_RULES=$(call $(2)_RULES,$(3)) \
	HANDOFF_SDC=$(VIEWS_WORK)/$(1)/views.sdc HANDOFF_SPEF=$(VIEWS_BUILD)/$(1)/$($(2)_CELL)_$(3).spef \
	HANDOFF_LIBRARY=$($(2)_CELL)_$(3) HANDOFF_LIB=$(VIEWS_BUILD)/$(1)/$($(2)_CELL)_$(3).lib \
	$$(call layout-script,flow/write_handoff.tcl,$(VIEWS_WORK)/$(1)/corner_$(3).log,$(VIEWS_THREADS))
endef

$(foreach database,$(VIEWS_DATABASES) $(VIEWS_GRADE_DATABASES) $(VIEWS_ECO_DATABASES) $(VIEWS_REVB_DATABASES) $(VIEWS_REVD_DATABASES) $(VIEWS_REVC_DATABASES), \
  $(eval $(call handoff,$(call views_name,$(database)),$(call views_prefix,$(database)))) \
  $(foreach mode,$(VIEWS_MODES),$(eval $(call handoff_sdc,$(call views_name,$(database)),$(call views_prefix,$(database)),$(mode)))) \
  $(foreach corner,$(VIEWS_CORNERS),$(eval $(call handoff_corner,$(call views_name,$(database)),$(call views_prefix,$(database)),$(corner)))))

# Manifest of the files handed off in this call
define views_manifest
	@set -e; cd $(VIEWS_BUILD); \
	{ echo "# size in bytes, sha256, file"; \
	  for file in $(patsubst $(VIEWS_BUILD)/%,%,$(1)); do \
	    test -s $$file || { echo "views: $$file is empty" >&2; exit 1; }; \
	    printf '%12s  %s  %s\n' $$(stat -c %s $$file) $$(sha256sum $$file | cut -d ' ' -f 1) $$file; \
	  done; } > manifest.txt.new
	mv $(VIEWS_BUILD)/manifest.txt.new $(VIEWS_BUILD)/manifest.txt
	@echo "views: $(words $(1)) files listed in $(VIEWS_BUILD)/manifest.txt"
endef

views: $(call views_files,$(VIEWS_DATABASES) $(VIEWS_GRADE_DATABASES))
	$(call views_manifest,$^)

views-eco: $(call views_files,$(VIEWS_DATABASES) $(VIEWS_GRADE_DATABASES) $(VIEWS_ECO_DATABASES) $(VIEWS_REVB_DATABASES) \
  $(VIEWS_REVD_DATABASES))
	$(call views_manifest,$^)

views-revb: $(call views_files,$(VIEWS_REVB_DATABASES))

views-revc: $(call views_files,$(VIEWS_REVC_DATABASES))

views-revd: $(call views_files,$(VIEWS_REVD_DATABASES))

views-grade: $(call views_files,$(VIEWS_GRADE_DATABASES))

# Pin tables
pin-tables: $(foreach database,$(VIEWS_DATABASES),$(VIEWS_BUILD)/$(call views_name,$(database))/pins.rst)

pin-tables-eco: $(foreach database,$(VIEWS_ECO_DATABASES),$(VIEWS_BUILD)/$(call views_name,$(database))/pins.rst)

# Pin tables that the integration notes include, from the frozen final DEFs.
# They are committed, so they go to doc/, and the DEFs are read as they stand
# and never rebuilt for them. A missing DEF stops the target.
PIN_DOCS_LANE_DEF ?= $(LANE_BUILD)/final/desp_lane.def
PIN_DOCS_TOP_DEF  ?= $(TOP_BUILD)/final/markab_desp.def

pin-docs:
	$(FLOW_PYTHON) scripts/pin_table.py --def $(patsubst $(CURDIR)/%,%,$(PIN_DOCS_LANE_DEF)) --database desp_lane \
	  --included --out doc/pins_desp_lane.rst
	$(FLOW_PYTHON) scripts/pin_table.py --def $(patsubst $(CURDIR)/%,%,$(PIN_DOCS_TOP_DEF)) --database markab_desp \
	  --included --out doc/pins_markab_desp.rst

# Each ECO and grade database must place every pin as its frozen one does
pin-compare: $(call views_defs,$(VIEWS_DATABASES) $(VIEWS_ECO_DATABASES) $(VIEWS_GRADE_DATABASES) $(VIEWS_REVB_DATABASES))
	failed=0; \
	$(FLOW_PYTHON) scripts/pin_table.py --def $(word 7,$^) --compare $(word 2,$^) || failed=1; \
	$(FLOW_PYTHON) scripts/pin_table.py --def $(word 8,$^) --compare $(word 2,$^) || failed=1; \
	$(FLOW_PYTHON) scripts/pin_table.py --def $(word 3,$^) --compare $(word 1,$^) || failed=1; \
	$(FLOW_PYTHON) scripts/pin_table.py --def $(word 4,$^) --compare $(word 2,$^) || failed=1; \
	$(FLOW_PYTHON) scripts/pin_table.py --def $(word 5,$^) --compare $(word 1,$^) || failed=1; \
	$(FLOW_PYTHON) scripts/pin_table.py --def $(word 6,$^) --compare $(word 2,$^) || failed=1; \
	exit $$failed

# Each frozen database against itself must pass, and against itself with
# two pins swapped must fail with a difference
pin-compare-fault: $(call views_defs,$(VIEWS_DATABASES))
	@set -e; for def in $^; do \
	  $(FLOW_PYTHON) scripts/pin_table.py --def $$def --compare $$def; \
	  status=0; $(FLOW_PYTHON) scripts/pin_table.py --def $$def --compare $$def --plant-fault || status=$$?; \
	  if [ $$status -ne 1 ]; then echo "pin-compare-fault: $$def ended with exit $$status, not with a difference"; exit 1; fi; \
	done; \
	echo "pin-compare-fault: the swapped pins were caught in all $(words $^) databases"
