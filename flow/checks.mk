# The project's own checks beside sign-off: unknown outputs after reset, scan
# shift of the layout netlists, and equivalence of each level with its RTL.
# They read the flow's results and never rebuild them, so 'make flow' comes
# first; a missing input fails the check.

include tools/checks.mk

CHECK_BUILD   := $(abspath $(BUILD))/checks
CHECK_THREADS ?= 3
CHECK_KIT_LIB := $(FLOW_SLOW_LIB)
CHECK_SRAM_LIBS := $(foreach sram,$(FLOW_SRAMS),$(FLOW_KIT)/sky130_sram_macros/lib/$(sram)_TT_1p8V_25C.lib)

.PHONY: checks checks-faults xcheck xcheck-fault scanflush scanflush-fault \
        scan-netlists equiv equiv-fault

checks: xcheck scanflush equiv
checks-faults: xcheck-fault scanflush-fault equiv-fault

# Unknown outputs after reset
xcheck:
	$(CHECK_TOOL_ENV) $(PYTHON) scripts/xcheck.py --out $(CHECK_BUILD)/xcheck

xcheck-fault:
	$(CHECK_TOOL_ENV) $(PYTHON) scripts/xcheck.py --out $(CHECK_BUILD)/xcheck_fault --plant-fault

# Scan shift
# Placed netlists by default; a later stage's netlist can be given instead
SCAN_LANE_DB      ?= $(LANE_RESULTS)/3_place.odb
SCAN_TOP_DB       ?= $(TOP_RESULTS)/3_place.odb
SCAN_LANE_NETLIST ?= $(CHECK_BUILD)/netlists/desp_lane.v
SCAN_TOP_NETLIST  ?= $(CHECK_BUILD)/netlists/markab_desp.v
SCAN_LANE_CHAINS  ?= $(LANE_BUILD)/scan/chains.json
SCAN_TOP_CHAINS   ?= $(TOP_BUILD)/scan/chains.json
SCAN_MODELS       := tests/models/sram_models.sv

# Written on every call, in under a second, so that no flow target is asked for
scan-netlists:
	$(call check-netlist,$(SCAN_LANE_DB),$(CHECK_BUILD)/netlists/desp_lane.v,$(CHECK_THREADS))
	$(call check-netlist,$(SCAN_TOP_DB),$(CHECK_BUILD)/netlists/markab_desp.v,$(CHECK_THREADS))

SCAN_LANE_ARGS = --level lane --netlist $(SCAN_LANE_NETLIST) --chains $(SCAN_LANE_CHAINS)
SCAN_TOP_ARGS  = --level top --netlist $(SCAN_TOP_NETLIST) --chains $(SCAN_TOP_CHAINS) \
                 --lane-netlist $(SCAN_LANE_NETLIST) --models $(SCAN_MODELS)

scanflush: scan-netlists
	$(CHECK_TOOL_ENV) $(PYTHON) scripts/scanflush.py $(SCAN_LANE_ARGS) --out $(CHECK_BUILD)/scanflush/lane
	$(CHECK_TOOL_ENV) $(PYTHON) scripts/scanflush.py $(SCAN_TOP_ARGS) --out $(CHECK_BUILD)/scanflush/top

# The faults cut the lane's chain 0 and the top's first chain of its own flops
scanflush-fault: scan-netlists
	$(CHECK_TOOL_ENV) $(PYTHON) scripts/scanflush.py $(SCAN_LANE_ARGS) --out $(CHECK_BUILD)/scanflush_fault/lane --plant-fault 0
	$(CHECK_TOOL_ENV) $(PYTHON) scripts/scanflush.py $(SCAN_TOP_ARGS) --out $(CHECK_BUILD)/scanflush_fault/top --plant-fault 6

# Equivalence
# Synthesized netlists by default, the last netlist of each level once the
# flow gives one. Scan is held off and its outputs are taken off both sides.
# At the top the lane is a box compared at its pins, and proved on its own.
# The top's stitch feeds the lanes' scan inputs from other scan_in bits than
# the RTL does, so the top also holds scan_in at 0, which in functional
# mode reaches nothing else.
EQUIV_LANE_NETLIST ?= $(LANE_BUILD)/synth/desp_lane.v
EQUIV_TOP_NETLIST  ?= $(TOP_BUILD)/synth/markab_desp.v
EQUIV_BUDGET_S     ?= 1200
EQUIV_TOP_HELD     := scan_en=0 $(foreach bit,$(shell seq 0 15),scan_in[$(bit)]=0)

EQUIV_LANE_ARGS = --top desp_lane --sources designs/desp_lane.json --lib $(CHECK_KIT_LIB) \
  --clock core_clk --constant scan_en=0 --remove-port scan_out \
  --budget $(EQUIV_BUDGET_S) --threads $(CHECK_THREADS)
EQUIV_TOP_ARGS = --top markab_desp --sources rtl/files.f --blackbox desp_lane \
  $(foreach lib,$(CHECK_KIT_LIB) $(CHECK_SRAM_LIBS),--lib $(lib)) \
  --clock core_clk --clock hclk $(foreach held,$(EQUIV_TOP_HELD),--constant '$(held)') --remove-port scan_out \
  --budget $(EQUIV_BUDGET_S) --threads $(CHECK_THREADS)

equiv:
	$(CHECK_TOOL_ENV) $(PYTHON) scripts/equiv.py $(EQUIV_LANE_ARGS) --netlist $(EQUIV_LANE_NETLIST) --out $(CHECK_BUILD)/equiv/lane
	$(CHECK_TOOL_ENV) $(PYTHON) scripts/equiv.py $(EQUIV_TOP_ARGS) --netlist $(EQUIV_TOP_NETLIST) --out $(CHECK_BUILD)/equiv/top

equiv-fault:
	$(CHECK_TOOL_ENV) $(PYTHON) scripts/equiv.py $(EQUIV_LANE_ARGS) --netlist $(EQUIV_LANE_NETLIST) --out $(CHECK_BUILD)/equiv_fault/lane --plant-fault
	$(CHECK_TOOL_ENV) $(PYTHON) scripts/equiv.py $(EQUIV_TOP_ARGS) --netlist $(EQUIV_TOP_NETLIST) --out $(CHECK_BUILD)/equiv_fault/top --plant-fault
