# The project's own checks beside sign-off: unknown outputs after reset, scan
# shift of the routed netlists, and equivalence of each level's routed netlist
# with its RTL. They read the flow's results and never rebuild them, so
# 'make flow' comes first; a missing input fails the check.

include tools/checks.mk

CHECK_BUILD   ?= $(abspath $(BUILD))/checks
CHECK_THREADS ?= 3
CHECK_KIT_LIB := $(FLOW_SLOW_LIB)
CHECK_SRAM_LIBS := $(foreach sram,$(FLOW_SRAMS),$(FLOW_KIT)/sky130_sram_macros/lib/$(sram)_TT_1p8V_25C.lib)

.PHONY: checks checks-faults xcheck xcheck-fault xcheck-probe xcheck-gates scanflush scanflush-fault \
        check-netlists equiv equiv-fault

checks: xcheck xcheck-gates scanflush equiv
checks-faults: xcheck-fault xcheck-probe scanflush-fault equiv-fault

# Unknown outputs after reset
XCHECK_FILES ?= tests/xcheck/files$(GRADE_SUFFIX).f

xcheck:
	$(CHECK_TOOL_ENV) $(PYTHON) scripts/xcheck.py --files $(XCHECK_FILES) --out $(CHECK_BUILD)/xcheck

xcheck-fault:
	$(CHECK_TOOL_ENV) $(PYTHON) scripts/xcheck.py --files $(XCHECK_FILES) --out $(CHECK_BUILD)/xcheck_fault --plant-fault

# The AHB slave held in its reset-wait state from power-up, in the RTL run
xcheck-probe:
	$(CHECK_TOOL_ENV) $(PYTHON) scripts/xcheck.py --files $(XCHECK_FILES) --out $(CHECK_BUILD)/xcheck_probe --probe

# A revision's run is judged under a key of its own
XCHECK_GATES_KEY ?= xcheck_gates

# Routed netlists
# Both checks read the final database of each level. They are written again
# on every call, in a few seconds, so that no flow target is asked for.
CHECK_LANE_DB      ?= $(LANE_RESULTS)/6_final.odb
CHECK_TOP_DB       ?= $(TOP_RESULTS)/6_final.odb
CHECK_LANE_NETLIST := $(CHECK_BUILD)/netlists/desp_lane.v
CHECK_TOP_NETLIST  := $(CHECK_BUILD)/netlists/markab_desp.v

check-netlists:
	$(call check-netlist,$(CHECK_LANE_DB),$(CHECK_LANE_NETLIST),$(CHECK_THREADS))
	$(call check-netlist,$(CHECK_TOP_DB),$(CHECK_TOP_NETLIST),$(CHECK_THREADS))

# The same bench on the routed netlists of the top and the lane. It fails
# while the AHB slave's state can hold its value through reset, and is open
# while signoff/pending lists it.
xcheck-gates: check-netlists
	$(CHECK_TOOL_ENV) $(PYTHON) scripts/xcheck.py --netlist $(CHECK_TOP_NETLIST) --lane-netlist $(CHECK_LANE_NETLIST) \
	  --models $(SCAN_MODELS) --out $(CHECK_BUILD)/xcheck_gates --key $(XCHECK_GATES_KEY) --pending signoff/pending

# Scan shift
SCAN_LANE_NETLIST ?= $(CHECK_LANE_NETLIST)
SCAN_TOP_NETLIST  ?= $(CHECK_TOP_NETLIST)
SCAN_LANE_CHAINS  ?= $(LANE_BUILD)/scan/chains.json
SCAN_TOP_CHAINS   ?= $(TOP_BUILD)/scan/chains.json
SCAN_MODELS       := tests/models/sram_models.sv

SCAN_LANE_ARGS = --level lane --netlist $(SCAN_LANE_NETLIST) --chains $(SCAN_LANE_CHAINS)
SCAN_TOP_ARGS  = --level top --netlist $(SCAN_TOP_NETLIST) --chains $(SCAN_TOP_CHAINS) \
                 --lane-netlist $(SCAN_LANE_NETLIST) --models $(SCAN_MODELS)

scanflush: check-netlists
	$(CHECK_TOOL_ENV) $(PYTHON) scripts/scanflush.py $(SCAN_LANE_ARGS) --out $(CHECK_BUILD)/scanflush/lane
	$(CHECK_TOOL_ENV) $(PYTHON) scripts/scanflush.py $(SCAN_TOP_ARGS) --out $(CHECK_BUILD)/scanflush/top

# The faults cut the lane's chain 0 and the top's chain 6 at their last
# flops, and raise scan_en one edge late at each level
scanflush-fault: check-netlists
	$(CHECK_TOOL_ENV) $(PYTHON) scripts/scanflush.py $(SCAN_LANE_ARGS) --out $(CHECK_BUILD)/scanflush_fault/lane --plant-fault 0
	$(CHECK_TOOL_ENV) $(PYTHON) scripts/scanflush.py $(SCAN_TOP_ARGS) --out $(CHECK_BUILD)/scanflush_fault/top --plant-fault 6
	$(CHECK_TOOL_ENV) $(PYTHON) scripts/scanflush.py $(SCAN_LANE_ARGS) --out $(CHECK_BUILD)/scanflush_fault/lane_enable --late-enable
	$(CHECK_TOOL_ENV) $(PYTHON) scripts/scanflush.py $(SCAN_TOP_ARGS) --out $(CHECK_BUILD)/scanflush_fault/top_enable --late-enable

# Equivalence
# Scan is held off and its outputs are taken off both sides. At the top the
# lane is a box compared at its pins, and proved on its own.
EQUIV_LANE_NETLIST ?= $(CHECK_LANE_NETLIST)
EQUIV_TOP_NETLIST  ?= $(CHECK_TOP_NETLIST)
EQUIV_BUDGET_S     ?= 1200

EQUIV_LANE_ARGS = --top desp_lane --sources designs/desp_lane$(GRADE_SUFFIX).json --lib $(CHECK_KIT_LIB) \
  --clock core_clk --constant scan_en=0 --remove-port scan_out \
  --budget $(EQUIV_BUDGET_S) --threads $(CHECK_THREADS)
EQUIV_TOP_FILELIST ?= rtl/files$(GRADE_SUFFIX).f
EQUIV_TOP_ARGS = --top markab_desp --sources $(EQUIV_TOP_FILELIST) --blackbox desp_lane \
  $(foreach lib,$(CHECK_KIT_LIB) $(CHECK_SRAM_LIBS),--lib $(lib)) \
  --clock core_clk --clock hclk --constant scan_en=0 --remove-port scan_out \
  $(foreach lane,u_lane0 u_lane1 u_lane2,--tie-input "$(lane)/scan_in=5'b00000") \
  --budget $(EQUIV_BUDGET_S) --threads $(CHECK_THREADS)

# equiv-ci, in the top makefile, reads the same netlists
equiv equiv-fault equiv-ci: check-netlists

equiv:
	$(CHECK_TOOL_ENV) $(PYTHON) scripts/equiv.py $(EQUIV_LANE_ARGS) --netlist $(EQUIV_LANE_NETLIST) --out $(CHECK_BUILD)/equiv/lane
	$(CHECK_TOOL_ENV) $(PYTHON) scripts/equiv.py $(EQUIV_TOP_ARGS) --netlist $(EQUIV_TOP_NETLIST) --out $(CHECK_BUILD)/equiv/top

# The top alone, for a revision whose lanes are those of its base
.PHONY: equiv-top
equiv-top: check-netlists
	$(CHECK_TOOL_ENV) $(PYTHON) scripts/equiv.py $(EQUIV_TOP_ARGS) --netlist $(EQUIV_TOP_NETLIST) --out $(CHECK_BUILD)/equiv/top

# Each fault inverts the driver of a valid or ready output in a copy. Both
# proofs run, and the target ends like the check: with exit 1 when both find
# a difference, 0 when either proof passes, so that a missed fault shows, and
# 2 for anything else.
equiv-fault:
	codes=; \
	$(CHECK_TOOL_ENV) $(PYTHON) scripts/equiv.py $(EQUIV_LANE_ARGS) --netlist $(EQUIV_LANE_NETLIST) --out $(CHECK_BUILD)/equiv_fault/lane --plant-fault sym_valid; \
	codes="$$codes $$?"; \
	$(CHECK_TOOL_ENV) $(PYTHON) scripts/equiv.py $(EQUIV_TOP_ARGS) --netlist $(EQUIV_TOP_NETLIST) --out $(CHECK_BUILD)/equiv_fault/top --plant-fault s_axis_tready; \
	codes="$$codes $$?"; \
	echo "equivalence of the faulty copies, lane and top, exit$$codes"; \
	case "$$codes" in " 1 1") exit 1;; *0*) exit 0;; *) exit 2;; esac

# The AHB slave alone: every start state through a reset of minimum length,
# by simulation and by proof. Revision B must pass; the released slave fails
# (its reset-wait state survives the reset), which the second target shows.
.PHONY: ahb-unit ahb-unit-released
ahb-unit: $(ECO_RTL)/revb/files.f
	$(CHECK_TOOL_ENV) bash tests/unit/ahb/run.sh --rtl $(ECO_RTL)/revb/rtl/desp_ahb.sv --out $(abspath $(BUILD))/ahb_unit/revb

ahb-unit-released:
	$(CHECK_TOOL_ENV) bash tests/unit/ahb/run.sh --rtl rtl/desp_ahb.sv --out $(abspath $(BUILD))/ahb_unit/released

# For CI: the released slave must fail, with a counterexample of the proof
# and a miss of the testbench, not with a build or tool error
.PHONY: ahb-unit-released-fails
ahb-unit-released-fails:
	$(CHECK_TOOL_ENV) bash tests/unit/ahb/run.sh --rtl rtl/desp_ahb.sv --out $(abspath $(BUILD))/ahb_unit/released \
	  > $(abspath $(BUILD))/ahb_unit_released.log 2>&1; code=$$?; cat $(abspath $(BUILD))/ahb_unit_released.log; \
	[ $$code -ne 0 ] && grep -q '^pass  verilator-build' $(abspath $(BUILD))/ahb_unit_released.log \
	  && grep -q '^FAIL  proof-minimum: counterexample' $(abspath $(BUILD))/ahb_unit_released.log \
	  && grep -q '^FAIL  verilator-run: exit 1' $(abspath $(BUILD))/ahb_unit_released.log \
	  && echo "released slave fails as recorded"

# The crossing unit alone, with the registers and the slave: revision D
# must pass; the released RTL fails, since its core-side reset copy of
# lock_threshold is 256, and must fail on that check and not on a build
.PHONY: cdc-unit-revd cdc-unit-released-fails
cdc-unit-revd: $(ECO_RTL)/revd/files.f
	$(MAKE) --no-print-directory -C tests/unit/cdc run BUILD=$(abspath $(BUILD))/cdc_unit/revd RTL_DIR=$(abspath $(ECO_RTL))/revd/rtl
	$(CHECK_TOOL_ENV) $(MAKE) --no-print-directory -C tests/unit/cdc run-four-state BUILD=$(abspath $(BUILD))/cdc_unit/revd RTL_DIR=$(abspath $(ECO_RTL))/revd/rtl

cdc-unit-released-fails:
	$(MAKE) --no-print-directory -C tests/unit/cdc run BUILD=$(abspath $(BUILD))/cdc_unit/released \
	  > $(abspath $(BUILD))/cdc_unit_released.log 2>&1; code=$$?; cat $(abspath $(BUILD))/cdc_unit_released.log; \
	[ $$code -ne 0 ] && test -x $(abspath $(BUILD))/cdc_unit/released/obj/Vcdc_tb \
	  && grep -q 'shadow configuration not at reset values after a core reset' $(abspath $(BUILD))/cdc_unit_released.log \
	  && echo "released crossing fails as recorded"

# The testbench on revision D's RTL with one planted fault: the west port's
# tready high while the core is stopped and ingest closed. It passes only
# when the bench fails with the miss of its monitor of tready after STATUS
# reads idle. BENCH_FAULT=none runs the RTL unchanged, which must fail.
BENCH_FAULT ?= idle_tready
.PHONY: bench-fault
bench-fault: $(ECO_RTL)/revd/files.f
	$(CHECK_TOOL_ENV) $(PYTHON) scripts/bench_fault.py --design designs/markab_desp_revd.json --model tb/sram_models.sv \
	  --fault $(BENCH_FAULT) --out $(abspath $(BUILD))/bench_fault/$(BENCH_FAULT)
