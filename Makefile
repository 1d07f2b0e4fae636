# Markab-DESP build
# Results go to build/, which is a link to a cache folder on a work machine
# and an empty folder on a clean checkout.

SHELL     := /bin/bash
BUILD     ?= build
PYTHON    ?= python3
LANES     ?= 3
THREADS   ?= 8

.PHONY: all model cases unit test early flow signoff clean

all: flow

# Tool commands and the flow's own targets
include tools/tools.mk
include flow/flow.mk
-include eco/sources.mk
-include flow/checks.mk
-include flow/flat.mk
-include flow/kit.mk
-include eco/eco.mk
-include eco/grade_eco.mk
-include eco/revb.mk
-include eco/revd.mk
-include eco/revc.mk
-include flow/census.mk
-include flow/reports.mk
-include flow/views.mk
-include flow/classes.mk
-include flow/power.mk

# Sign-off command and the checks that CI runs
SIGNOFF   ?= signoff
SO_JOBS   ?= 4

.PHONY: signoff ci ci-eco bench-top bench-top-mutants bench-lane early-top early-lane equiv-ci

# Constraints and taps of each placed level, before routing
early-lane:
	$(SIGNOFF) run signoff/desp_lane.toml -j $(SO_JOBS) --early $(BUILD)/flow_lane/def/3_place.def --out $(BUILD)/signoff/early_lane

early-top:
	$(SIGNOFF) run signoff/markab_desp.toml -j $(SO_JOBS) --early $(BUILD)/flow_top/def/3_place.def --out $(BUILD)/signoff/early_top

# Reference model self-test, and the committed cases rebuilt from it
model:
	$(PYTHON) -m model.selftest

cases:
	$(PYTHON) -m model.make_cases --out tests/cases

bench-top:
	$(SIGNOFF) run signoff/markab_desp.toml -j $(SO_JOBS) --only lock,design,bench --out $(BUILD)/signoff/bench_top

# The same with coverage and the mutants, for CI
bench-top-mutants:
	$(SIGNOFF) run signoff/markab_desp.toml -j $(SO_JOBS) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/bench_top_mutants

# Equivalence of each level's last netlist with its RTL. The lane must pass;
# a top miss passes only while signoff/pending lists it as markab_desp_equiv.
equiv-ci:
	$(CHECK_TOOL_ENV) $(PYTHON) scripts/equiv.py $(EQUIV_LANE_ARGS) --netlist $(EQUIV_LANE_NETLIST) --out $(CHECK_BUILD)/equiv/lane
	$(CHECK_TOOL_ENV) $(PYTHON) scripts/equiv.py $(EQUIV_TOP_ARGS) --netlist $(EQUIV_TOP_NETLIST) --out $(CHECK_BUILD)/equiv/top \
	  || { grep -q '^markab_desp_equiv ' signoff/pending && echo "equivalence of the top FAILED, listed in signoff/pending as markab_desp_equiv"; }

bench-lane:
	$(SIGNOFF) run signoff/desp_lane.toml -j $(SO_JOBS) --only lock,design,bench,coverage --out $(BUILD)/signoff/bench_lane

# CI: model, benches with coverage and mutants, the flow through routing at
# both levels of both grades with its routed check, the early check of each
# placed level, and the project's own checks
ci: SO_JOBS = 8
ci: model bench-top-mutants bench-lane bench-115
	$(MAKE) --no-print-directory flow-ci
	$(MAKE) --no-print-directory checks-105-ci & checks=$$!; \
	$(MAKE) --no-print-directory flow-ci-115; flow=$$?; \
	wait $$checks; checks=$$?; \
	echo "CI: 105 MHz checks exit $$checks, 115 MHz flow exit $$flow"; \
	[ $$checks -eq 0 ] && [ $$flow -eq 0 ]
	$(MAKE) --no-print-directory ci-eco
	$(MAKE) --no-print-directory early-115 checks-115-ci
	$(MAKE) --no-print-directory ci-revb
	$(MAKE) --no-print-directory ci-revd

# The 115 MHz grade takes the 105 MHz databases' floorplan and pins, so its
# flow starts once theirs has routed, beside the 105 MHz checks, which share
# no stage with it. They run as two calls of make side by side, not under
# make -j, which would also run the flow's own stages of one call at once.
checks-105-ci:
	$(MAKE) --no-print-directory early-lane early-top
	$(MAKE) --no-print-directory xcheck xcheck-gates scanflush equiv-ci EQUIV_BUDGET_S=600

flow-ci-115:
	$(GRADE_MAKE) flow-ci grade-eco

# The kit update and the lane's ECO, with its banned-cell check; the top's
# ECO and both ECO sign-offs are left to make signoff
ci-eco: kit-check kit-check-fault census-fault
	$(MAKE) --no-print-directory eco-lane
	$(MAKE) --no-print-directory eco-no-banned ECO_TOP_DEF=

# Whole sign-off of both levels from the sources, lane first, then the
# project's own checks, and then the same for the kit-update ECO, the 115
# MHz grade and revisions B and D of both grades. It runs outside CI.
# SIGNOFF_ARGS can add --record.
SIGNOFF_ARGS ?=

signoff: SO_JOBS = 6
signoff:
	$(MAKE) --no-print-directory flow
	failed=0; \
	$(SIGNOFF) run signoff/desp_lane.toml -j $(SO_JOBS) $(SIGNOFF_ARGS) --out $(BUILD)/signoff/desp_lane || failed=1; \
	$(SIGNOFF) run signoff/markab_desp.toml -j $(SO_JOBS) $(SIGNOFF_ARGS) --out $(BUILD)/signoff/markab_desp || failed=1; \
	$(MAKE) --no-print-directory xcheck xcheck-gates scanflush equiv flat-timing census crossbar-report || failed=1; \
	$(MAKE) --no-print-directory signoff-eco SO_JOBS=$(SO_JOBS) || failed=1; \
	$(MAKE) --no-print-directory signoff-115 SO_JOBS=$(SO_JOBS) || failed=1; \
	$(MAKE) --no-print-directory signoff-revb SO_JOBS=$(SO_JOBS) || failed=1; \
	$(MAKE) --no-print-directory signoff-revb GRADE=115 SO_JOBS=$(SO_JOBS) || failed=1; \
	$(MAKE) --no-print-directory signoff-revd SO_JOBS=$(SO_JOBS) || failed=1; \
	$(MAKE) --no-print-directory signoff-revd GRADE=115 SO_JOBS=$(SO_JOBS) || failed=1; \
	exit $$failed

# The ECO of both levels, its sign-off and our checks on its databases
ECO_CHECKS = CHECK_BUILD=$(abspath $(BUILD))/checks_eco \
  CHECK_LANE_DB=$(ECO_LANE_RESULTS)/6_final.odb CHECK_TOP_DB=$(ECO_TOP_RESULTS)/6_final.odb

signoff-eco:
	$(MAKE) --no-print-directory eco kit-check
	failed=0; \
	$(SIGNOFF) run signoff/desp_lane_eco.toml -j $(SO_JOBS) $(SIGNOFF_ARGS) --out $(BUILD)/signoff/desp_lane_eco || failed=1; \
	$(SIGNOFF) run signoff/markab_desp_eco.toml -j $(SO_JOBS) $(SIGNOFF_ARGS) --out $(BUILD)/signoff/markab_desp_eco || failed=1; \
	$(MAKE) --no-print-directory xcheck-gates scanflush equiv $(ECO_CHECKS) || failed=1; \
	$(MAKE) --no-print-directory eco-checks eco-leaf || failed=1; \
	$(MAKE) --no-print-directory flat-timing FLAT_BUILD=$(abspath $(BUILD))/checks_eco/flat \
	  FLAT_LANE_DIR=$(BUILD)/signoff/desp_lane_eco FLAT_TOP_DIR=$(BUILD)/signoff/markab_desp_eco \
	  FLAT_LANE_VIEWS=$(ECO_LANE_VIEWS) || failed=1; \
	exit $$failed

# The 115 MHz grade: its flow on the updated kit in folders of its own, its
# sign-off, and our checks on its databases
GRADE_MAKE         = $(MAKE) --no-print-directory GRADE=115
GRADE_CHECK_BUILD  = $(abspath $(BUILD))/checks_115
GRADE_LANE_DEF     = $(BUILD)/flow_lane_115/final/desp_lane.def
GRADE_TOP_DEF      = $(BUILD)/flow_top_115/final_timing/markab_desp.def
GRADE_TOP_DB       = $(abspath $(BUILD))/flow_top_115/results/sky130hd/markab_desp/timing/6_final.odb
GRADE_PLACED_LANE  = $(BUILD)/flow_lane_115/def/3_place.def
GRADE_PLACED_TOP   = $(BUILD)/flow_top_115/def/3_place.def

.PHONY: flow-115 bench-115 early-115 checks-115 checks-115-ci signoff-115 checks-105-ci flow-ci-115

flow-115:
	$(GRADE_MAKE) flow grade-eco

bench-115: kit
	$(SIGNOFF) run signoff/desp_lane_115.toml -j $(SO_JOBS) --only lock,design,bench,coverage --out $(BUILD)/signoff/bench_lane_115
	$(SIGNOFF) run signoff/markab_desp_115.toml -j $(SO_JOBS) --only lock,design,bench,coverage --out $(BUILD)/signoff/bench_top_115

early-115: kit
	$(SIGNOFF) run signoff/desp_lane_115.toml -j $(SO_JOBS) --early $(GRADE_PLACED_LANE) --out $(BUILD)/signoff/early_lane_115
	$(SIGNOFF) run signoff/markab_desp_115.toml -j $(SO_JOBS) --early $(GRADE_PLACED_TOP) --out $(BUILD)/signoff/early_top_115

# No banned cell, and the macros, die and pins where the 105 MHz databases
# have them
# The grade's pins are fixed where the 105 MHz databases placed them, so
# their placement status is left out of the comparison.
GRADE_LAYOUT_CHECKS = ECO_LANE_DEF=$(GRADE_LANE_DEF) ECO_TOP_DEF=$(GRADE_TOP_DEF) CENSUS_BUILD=$(GRADE_CHECK_BUILD) \
  MACRO_PLACEMENT_ARGS=--no-pin-status

checks-115-ci:
	$(GRADE_MAKE) xcheck xcheck-gates scanflush CHECK_BUILD=$(GRADE_CHECK_BUILD) CHECK_TOP_DB=$(GRADE_TOP_DB)
	$(GRADE_MAKE) equiv CHECK_BUILD=$(GRADE_CHECK_BUILD) CHECK_TOP_DB=$(GRADE_TOP_DB) EQUIV_BUDGET_S=600
	$(MAKE) --no-print-directory eco-no-banned macro-placement $(GRADE_LAYOUT_CHECKS)

checks-115:
	failed=0; \
	$(GRADE_MAKE) xcheck xcheck-gates scanflush equiv CHECK_BUILD=$(GRADE_CHECK_BUILD) CHECK_TOP_DB=$(GRADE_TOP_DB) || failed=1; \
	$(MAKE) --no-print-directory eco-no-banned macro-placement $(GRADE_LAYOUT_CHECKS) || failed=1; \
	$(GRADE_MAKE) flat-timing FLAT_BUILD=$(GRADE_CHECK_BUILD)/flat \
	  FLAT_LANE_DIR=$(BUILD)/signoff/desp_lane_115 FLAT_TOP_DIR=$(BUILD)/signoff/markab_desp_115 || failed=1; \
	exit $$failed

signoff-115:
	$(MAKE) --no-print-directory flow-115
	failed=0; \
	$(SIGNOFF) run signoff/desp_lane_115.toml -j $(SO_JOBS) $(SIGNOFF_ARGS) --out $(BUILD)/signoff/desp_lane_115 || failed=1; \
	$(SIGNOFF) run signoff/markab_desp_115.toml -j $(SO_JOBS) $(SIGNOFF_ARGS) --out $(BUILD)/signoff/markab_desp_115 || failed=1; \
	$(MAKE) --no-print-directory checks-115 || failed=1; \
	exit $$failed

# Revision B of both production tops. CI builds the 115 MHz revision's ECO,
# whose base it has built, with the slave's own test and the checks that
# need no sign-off run; the 105 MHz revision, whose base CI leaves to make
# signoff, runs there, as do both revisions' whole sign-off runs.
.PHONY: ci-revb signoff-revb

ci-revb:
	$(MAKE) --no-print-directory ahb-unit ahb-unit-released-fails
	$(GRADE_MAKE) revb
	$(GRADE_MAKE) checks-revb-ci

signoff-revb:
	$(MAKE) --no-print-directory revb
	failed=0; \
	$(SIGNOFF) run signoff/markab_desp$(GRADE_SUFFIX)_revb.toml -j $(SO_JOBS) $(SIGNOFF_ARGS) \
	  --out $(BUILD)/signoff/markab_desp$(GRADE_SUFFIX)_revb || failed=1; \
	$(MAKE) --no-print-directory checks-revb || failed=1; \
	$(MAKE) --no-print-directory ahb-unit ahb-unit-released-fails || failed=1; \
	exit $$failed

# Revision D of both production tops. CI runs the bench of both revisions,
# with the tests of the stop rule and the lock threshold's reset copy, the
# crossing unit test on the revision's RTL and on the released RTL, the
# bench on a planted fault of the west port's tready, and the
# 115 MHz revision's ECO with the checks that need no sign-off run; make
# signoff runs the rest, as for revision B.
.PHONY: ci-revd signoff-revd

ci-revd: $(ECO_RTL)/revd/files.f
	$(SIGNOFF) run signoff/markab_desp_revd.toml -j $(SO_JOBS) --only lock,design,bench --out $(BUILD)/signoff/bench_top_revd
	$(SIGNOFF) run signoff/markab_desp_115_revd.toml -j $(SO_JOBS) --only lock,design,bench --out $(BUILD)/signoff/bench_top_115_revd
	$(MAKE) --no-print-directory cdc-unit-revd cdc-unit-released-fails bench-fault
	$(GRADE_MAKE) revd
	$(GRADE_MAKE) checks-revd-ci

signoff-revd:
	$(MAKE) --no-print-directory revd
	failed=0; \
	$(SIGNOFF) run signoff/markab_desp$(GRADE_SUFFIX)_revd.toml -j $(SO_JOBS) $(SIGNOFF_ARGS) \
	  --out $(BUILD)/signoff/markab_desp$(GRADE_SUFFIX)_revd || failed=1; \
	$(MAKE) --no-print-directory checks-revd || failed=1; \
	$(MAKE) --no-print-directory cdc-unit-revd || failed=1; \
	$(MAKE) --no-print-directory cdc-unit-released-fails || failed=1; \
	$(MAKE) --no-print-directory bench-fault || failed=1; \
	exit $$failed
