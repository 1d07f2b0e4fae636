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
-include flow/checks.mk

# Sign-off command and the checks that CI runs
SIGNOFF   ?= signoff
SO_JOBS   ?= 4

.PHONY: ci bench-top bench-lane early-top early-lane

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

bench-lane:
	$(SIGNOFF) run signoff/desp_lane.toml -j $(SO_JOBS) --only lock,design,bench --out $(BUILD)/signoff/bench_lane

ci: model bench-top bench-lane
