# SRAM views for the top's power

.PHONY: sram-power-views sram-power-views-check sram-power-views-fault

# The SRAMs have no characterized power and are counted at a fixed figure
# each (macro_mw in the sign-off configurations). The kit's views also hold
# a fixed internal power on both clock pins, which sign-off would add on top
# (82 mW for the 15 SRAMs at the workload). Sign-off reads a copy with the
# internal and leakage power groups left out and every timing group as the
# kit has it.
POWER_BUILD      := $(abspath $(BUILD))/power
POWER_KIT_LIBS   := $(foreach sram,$(FLOW_SRAMS),$(FLOW_KIT)/sky130_sram_macros/lib/$(sram)_TT_1p8V_25C.lib)
POWER_SRAM_LIBS  := $(foreach sram,$(FLOW_SRAMS),$(POWER_BUILD)/views/$(sram)_TT_1p8V_25C.lib)

$(POWER_BUILD)/views/%_TT_1p8V_25C.lib: $(FLOW_KIT)/sky130_sram_macros/lib/%_TT_1p8V_25C.lib scripts/sram_power_view.py
	$(FLOW_PYTHON) scripts/sram_power_view.py write --lib $< --out $@

sram-power-views: $(POWER_SRAM_LIBS)

sram-power-views-check: $(POWER_SRAM_LIBS)
	$(FLOW_PYTHON) scripts/sram_power_view.py check --lib $(POWER_KIT_LIBS) --view $(POWER_SRAM_LIBS)

# A copy with one clock power group put back and one with a changed delay,
# for each SRAM; passes only if the check catches each by its own miss
sram-power-views-fault: $(POWER_SRAM_LIBS)
	rm -rf $(POWER_BUILD)/fault
	$(FLOW_PYTHON) scripts/sram_power_view.py check --lib $(POWER_KIT_LIBS) --view $(POWER_SRAM_LIBS) --plant-fault $(POWER_BUILD)/fault

# The top's sign-off configurations name these views, so every run of them
# needs them first
signoff signoff-eco signoff-115 signoff-revb signoff-revd ci-revd early-top early-ci early-115 bench-top bench-top-mutants bench-115: \
  $(POWER_SRAM_LIBS)

ci: sram-power-views-check sram-power-views-fault
