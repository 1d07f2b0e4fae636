# Cell census of both levels, and the checks of an ECO against the frozen
# layout: no banned cells, the budget of changed instances and the macros,
# die area and pins. They read DEFs and never rebuild them, and a missing or
# incomplete DEF fails the check.

CENSUS_BUILD    := $(abspath $(BUILD))/checks
CENSUS_THREADS  ?= 4
CENSUS_LANE_DEF ?= $(LANE_BUILD)/final/desp_lane.def
CENSUS_TOP_DEF  ?= $(TOP_BUILD)/final/markab_desp.def

.PHONY: census census-fault eco-checks eco-checks-faults eco-no-banned \
        eco-budget eco-budget-lane eco-budget-top eco-budget-fault \
        macro-placement macro-placement-lane macro-placement-top macro-placement-fault

# Census
# $(call cell-census,NAME,DEF,OUT,ARGS)
define cell-census
	$(PYTHON) scripts/cell_census.py --def $(2) --json $(3)/$(1).json --table $(3)/$(1).txt $(4)
endef

census:
	$(call cell-census,lane,$(CENSUS_LANE_DEF),$(CENSUS_BUILD)/census)
	$(call cell-census,top,$(CENSUS_TOP_DEF),$(CENSUS_BUILD)/census)

# One banned cell is added to each level's copy, which must be listed
census-fault:
	$(call cell-census,lane,$(CENSUS_LANE_DEF),$(CENSUS_BUILD)/census_fault,--plant-fault)
	$(call cell-census,top,$(CENSUS_TOP_DEF),$(CENSUS_BUILD)/census_fault,--plant-fault)

# ECO inputs
# The frozen DEFs default to the final DEFs of $(BUILD). An ECO is given per
# level as a DEF (ECO_LANE_DEF, ECO_TOP_DEF) or as a database (ECO_LANE_ODB,
# ECO_TOP_ODB), which is then written to DEF under $(CENSUS_BUILD)/eco_def.
# The ECO targets check each level that has an ECO given, and fail if none has.
FROZEN_LANE_DEF ?= $(CENSUS_LANE_DEF)
FROZEN_TOP_DEF  ?= $(CENSUS_TOP_DEF)
ECO_LANE_ODB    ?=
ECO_TOP_ODB     ?=
ECO_LANE_DEF    ?= $(if $(ECO_LANE_ODB),$(CENSUS_BUILD)/eco_def/desp_lane.def)
ECO_TOP_DEF     ?= $(if $(ECO_TOP_ODB),$(CENSUS_BUILD)/eco_def/markab_desp.def)

ifneq ($(ECO_LANE_ODB),)
$(CENSUS_BUILD)/eco_def/desp_lane.def: $(ECO_LANE_ODB) FORCE
	mkdir -p $(dir $@)
	DEF_DB=$(abspath $<) DEF_OUT=$@ $(call layout-script,flow/write_def.tcl,$@.log,$(CENSUS_THREADS))
endif
ifneq ($(ECO_TOP_ODB),)
$(CENSUS_BUILD)/eco_def/markab_desp.def: $(ECO_TOP_ODB) FORCE
	mkdir -p $(dir $@)
	DEF_DB=$(abspath $<) DEF_OUT=$@ $(call layout-script,flow/write_def.tcl,$@.log,$(CENSUS_THREADS))
endif

ECO_DEFS_FROM_ODB := $(if $(ECO_LANE_ODB),$(ECO_LANE_DEF)) $(if $(ECO_TOP_ODB),$(ECO_TOP_DEF))
ECO_LEVELS        := $(strip $(if $(ECO_LANE_DEF),lane) $(if $(ECO_TOP_DEF),top))
eco_frozen = $(if $(filter lane,$(1)),$(FROZEN_LANE_DEF),$(FROZEN_TOP_DEF))
eco_def    = $(if $(filter lane,$(1)),$(ECO_LANE_DEF),$(ECO_TOP_DEF))

# $(call each-level,COMMAND): COMMAND for every level with an ECO given,
# each run before the target fails
each-level = failed=0; $(foreach level,$(ECO_LEVELS),$(strip $(call $(1),$(level))) || failed=1;) exit $$failed
no-banned-level       = $(call cell-census,$(1),$(call eco_def,$(1)),$(CENSUS_BUILD)/no_banned,--no-banned)
eco-budget-level      = $(call eco-budget-check,$(1),$(call eco_frozen,$(1)),$(call eco_def,$(1)),$(CENSUS_BUILD)/eco_budget)
macro-placement-level = $(call macro-placement-check,$(1),$(call eco_frozen,$(1)),$(call eco_def,$(1)),$(CENSUS_BUILD)/macro_placement)

# Fails at once where a level's target is asked for without its ECO
# $(call eco-given,LEVELS)
define eco-given
	@for level in $(1); do \
	  case " $(ECO_LEVELS) " in *" $$level "*) ;; \
	  *) echo "FAIL: no ECO DEF or database given for the $$level (ECO_LANE_DEF, ECO_TOP_DEF, ECO_LANE_ODB or ECO_TOP_ODB)"; exit 1;; esac; \
	done
endef

# Checks on a pair
# $(call eco-budget-check,NAME,FROZEN_DEF,ECO_DEF,OUT,ARGS)
define eco-budget-check
	$(PYTHON) scripts/eco_budget.py --frozen $(2) --eco $(3) --json $(4)/$(1).json --table $(4)/$(1).txt $(5)
endef

# $(call macro-placement-check,NAME,FROZEN_DEF,ECO_DEF,OUT,ARGS)
MACRO_PLACEMENT_ARGS ?=
define macro-placement-check
	$(PYTHON) scripts/macro_placement.py --frozen $(2) --eco $(3) --json $(4)/$(1).json --table $(4)/$(1).txt $(MACRO_PLACEMENT_ARGS) $(5)
endef

# ECO targets
eco-no-banned: $(ECO_DEFS_FROM_ODB)
	$(call eco-given,$(or $(ECO_LEVELS),lane top))
	$(call each-level,no-banned-level)

eco-budget: $(ECO_DEFS_FROM_ODB)
	$(call eco-given,$(or $(ECO_LEVELS),lane top))
	$(call each-level,eco-budget-level)

eco-budget-lane: $(ECO_DEFS_FROM_ODB)
	$(call eco-given,lane)
	$(call eco-budget-check,lane,$(FROZEN_LANE_DEF),$(ECO_LANE_DEF),$(CENSUS_BUILD)/eco_budget)

eco-budget-top: $(ECO_DEFS_FROM_ODB)
	$(call eco-given,top)
	$(call eco-budget-check,top,$(FROZEN_TOP_DEF),$(ECO_TOP_DEF),$(CENSUS_BUILD)/eco_budget)

macro-placement: $(ECO_DEFS_FROM_ODB)
	$(call eco-given,$(or $(ECO_LEVELS),lane top))
	$(call each-level,macro-placement-level)

macro-placement-lane: $(ECO_DEFS_FROM_ODB)
	$(call eco-given,lane)
	$(call macro-placement-check,lane,$(FROZEN_LANE_DEF),$(ECO_LANE_DEF),$(CENSUS_BUILD)/macro_placement)

macro-placement-top: $(ECO_DEFS_FROM_ODB)
	$(call eco-given,top)
	$(call macro-placement-check,top,$(FROZEN_TOP_DEF),$(ECO_TOP_DEF),$(CENSUS_BUILD)/macro_placement)

eco-checks: eco-no-banned eco-budget macro-placement

# ECO faults
# Both levels, each on its ECO where one is given and on its frozen DEF
# against itself otherwise. The budget fault resizes 9% of the frozen logic
# instances and the placement fault moves one SRAM (in the lane, one pin) by
# one site.
FAULT_LANE_DEF = $(or $(ECO_LANE_DEF),$(FROZEN_LANE_DEF))
FAULT_TOP_DEF  = $(or $(ECO_TOP_DEF),$(FROZEN_TOP_DEF))

eco-budget-fault: $(ECO_DEFS_FROM_ODB)
	$(call eco-budget-check,lane,$(FROZEN_LANE_DEF),$(FAULT_LANE_DEF),$(CENSUS_BUILD)/eco_budget_fault,--plant-fault)
	$(call eco-budget-check,top,$(FROZEN_TOP_DEF),$(FAULT_TOP_DEF),$(CENSUS_BUILD)/eco_budget_fault,--plant-fault)

macro-placement-fault: $(ECO_DEFS_FROM_ODB)
	$(call macro-placement-check,lane,$(FROZEN_LANE_DEF),$(FAULT_LANE_DEF),$(CENSUS_BUILD)/macro_placement_fault,--plant-fault)
	$(call macro-placement-check,top,$(FROZEN_TOP_DEF),$(FAULT_TOP_DEF),$(CENSUS_BUILD)/macro_placement_fault,--plant-fault)

eco-checks-faults: census-fault eco-budget-fault macro-placement-fault
