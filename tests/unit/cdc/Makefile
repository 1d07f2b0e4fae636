# Unit test of desp_regs, desp_ahb and desp_cdc
#
# RTL_DIR picks the sources, rtl/ by default. A revision's copy is run with,
# for example, make RTL_DIR=$(ROOT)/build/eco_rtl/revd/rtl BUILD=/tmp/cdc_revd.
ROOT    := $(abspath ../../..)
BUILD   ?= $(ROOT)/build/cdc
SEEDS   ?= 1 2 3 4
ROUNDS  ?= 6000
RTL_DIR ?= $(ROOT)/rtl
SOURCES := desp_regs.sv desp_ahb.sv desp_cdc.sv sync_bit.sv sync_reset.sv
RTL     := $(addprefix $(abspath $(RTL_DIR))/,$(SOURCES))

.PHONY: run run-four-state build broken clean FORCE

run: build
	@echo "cdc_tb on $(abspath $(RTL_DIR))"
	@set -e; for seed in $(SEEDS); do \
	  echo "cdc_tb seed $$seed"; \
	  $(BUILD)/obj/Vcdc_tb +rounds=$(ROUNDS) +verilator+seed+$$seed > $(BUILD)/seed$$seed.log 2>&1 \
	    || { grep -E 'ERROR at|failed' $(BUILD)/seed$$seed.log | head -20; exit 1; }; \
	  grep -E '^(commands|events|transfers|early|fabric resets|configuration|CMD writes|[0-9]+ passed)' $(BUILD)/seed$$seed.log; \
	done

build: $(BUILD)/obj/Vcdc_tb

# The same seeds in four states, on the simulator that the project's own
# checks use, reached through CHECK_TOOL (set by the top Makefile's
# CHECK_TOOL_ENV). The bench's last line decides with the simulator's exit.
run-four-state:
	@test -n "$(CHECK_TOOL)" || { echo "CHECK_TOOL is not set"; exit 1; }
	@for source in $(RTL); do test -f $$source || { echo "missing $$source"; exit 1; }; done
	@mkdir -p $(BUILD)/four_state
	@printf '%s\n' $(abspath cdc_tb.sv) $(RTL) > $(BUILD)/four_state/files.f
	@echo "cdc_tb in four states on $(abspath $(RTL_DIR))"
	@set -e; for seed in $(SEEDS); do \
	  echo "cdc_tb four-state seed $$seed"; \
	  $(CHECK_TOOL) simulate --top cdc_tb --files $(BUILD)/four_state/files.f --seed $$seed \
	    --plusarg rounds=$(ROUNDS) --log $(BUILD)/four_state/seed$$seed.log > /dev/null \
	    || { grep -E 'ERROR at|failed' $(BUILD)/four_state/seed$$seed.log | head -20; exit 1; }; \
	  grep -q '^[0-9][0-9]* passed, 0 failed$$' $(BUILD)/four_state/seed$$seed.log \
	    || { echo "no passing last line in $(BUILD)/four_state/seed$$seed.log"; exit 1; }; \
	  grep -E '^[0-9]+ passed' $(BUILD)/four_state/seed$$seed.log | tail -1; \
	done

# The folder in use is kept in the build, so that a run on another folder
# into the same build rebuilds the model
$(BUILD)/rtl_dir: FORCE
	@mkdir -p $(BUILD)
	@echo "$(abspath $(RTL_DIR))" | cmp -s - $@ || echo "$(abspath $(RTL_DIR))" > $@

$(BUILD)/obj/Vcdc_tb: cdc_tb.sv $(RTL) $(BUILD)/rtl_dir
	@for source in $(RTL); do test -f $$source || { echo "missing $$source"; exit 1; }; done
	verilator --binary --timing -j 2 -Wno-fatal --top-module cdc_tb -Mdir $(BUILD)/obj cdc_tb.sv $(RTL) > $(BUILD)/build.log 2>&1 \
	  || { tail -20 $(BUILD)/build.log; exit 1; }

# Each broken copy of the RTL must make the testbench fail
broken:
	python3 broken.py --root $(ROOT) --rtl $(abspath $(RTL_DIR)) --build $(BUILD)/broken

clean:
	rm -rf $(BUILD)
