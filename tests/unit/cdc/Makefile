# Unit test of desp_regs, desp_ahb and desp_cdc
ROOT   := $(abspath ../../..)
BUILD  ?= $(ROOT)/build/cdc
SEEDS  ?= 1 2 3 4
ROUNDS ?= 6000
RTL    := $(addprefix $(ROOT)/rtl/,desp_regs.sv desp_ahb.sv desp_cdc.sv sync_bit.sv sync_reset.sv)

.PHONY: run build broken clean

run: build
	@set -e; for seed in $(SEEDS); do \
	  echo "cdc_tb seed $$seed"; \
	  $(BUILD)/obj/Vcdc_tb +rounds=$(ROUNDS) +verilator+seed+$$seed > $(BUILD)/seed$$seed.log 2>&1 \
	    || { grep -E 'ERROR at|failed' $(BUILD)/seed$$seed.log | head -20; exit 1; }; \
	  grep -E '^(commands|events|transfers|early|fabric resets|configuration|CMD writes|[0-9]+ passed)' $(BUILD)/seed$$seed.log; \
	done

build: $(BUILD)/obj/Vcdc_tb

$(BUILD)/obj/Vcdc_tb: cdc_tb.sv $(RTL)
	mkdir -p $(BUILD)
	verilator --binary --timing -j 2 -Wno-fatal --top-module cdc_tb -Mdir $(BUILD)/obj cdc_tb.sv $(RTL) > $(BUILD)/build.log 2>&1 \
	  || { tail -20 $(BUILD)/build.log; exit 1; }

# Each broken copy of the RTL must make the testbench fail
broken:
	python3 broken.py --root $(ROOT) --build $(BUILD)/broken

clean:
	rm -rf $(BUILD)
