# Kit update: a derived copy of the installed kit under build/, and its check

.PHONY: kit kit-check kit-check-fault kit-platform

# Installed sources, as the flow reads them
KIT_SOURCE_TECH_LEF := $(INSTALLED_PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
KIT_SOURCE_SETRC    := $(INSTALLED_PLATFORM_DIR)/setRC.tcl
KIT_SOURCE_RULES    := $(foreach corner,fast typical slow,$(call installed_rules,$(corner)))
KIT_SOURCE_LIBS     := $(FLOW_SLOW_LIB) $(FLOW_TYPICAL_LIB) $(FLOW_FAST_LIB)
KIT_SOURCES          = --tech-lef $(KIT_SOURCE_TECH_LEF) --setrc $(KIT_SOURCE_SETRC) \
                       --rules $(KIT_SOURCE_RULES) --lib $(KIT_SOURCE_LIBS)

# Derived copy, for the ECO flow and the sign-off configuration
KIT_BUILD    := $(abspath $(BUILD))/kit
KIT_TECH_LEF := $(KIT_BUILD)/$(notdir $(KIT_SOURCE_TECH_LEF))
KIT_SETRC    := $(KIT_BUILD)/setRC.tcl
KIT_RCX_MIN  := $(KIT_BUILD)/rules.openrcx.sky130A.min.calibre
KIT_RCX_NOM  := $(KIT_BUILD)/rules.openrcx.sky130A.nom.calibre
KIT_RCX_MAX  := $(KIT_BUILD)/rules.openrcx.sky130A.max.calibre
KIT_DONT_USE := $(KIT_BUILD)/dont_use.txt
KIT_MANIFEST := $(KIT_BUILD)/manifest.json

KIT_CHECK_BUILD := $(abspath $(BUILD))/checks/kit

$(KIT_BUILD)/inputs.sha: FORCE
	$(call stamp,scripts/kit_update.py $(KIT_SOURCE_TECH_LEF) $(KIT_SOURCE_SETRC) $(KIT_SOURCE_RULES) $(KIT_SOURCE_LIBS),)

$(KIT_MANIFEST): $(KIT_BUILD)/inputs.sha
	$(FLOW_PYTHON) scripts/kit_update.py --out $(KIT_BUILD) $(KIT_SOURCES)

$(KIT_TECH_LEF) $(KIT_SETRC) $(KIT_RCX_MIN) $(KIT_RCX_NOM) $(KIT_RCX_MAX) $(KIT_DONT_USE): $(KIT_MANIFEST)

kit: $(KIT_MANIFEST)

kit-check: kit
	$(FLOW_PYTHON) scripts/check_kit.py --kit $(KIT_BUILD) --out $(KIT_CHECK_BUILD) $(KIT_SOURCES)

# Broken copies of the kit, each with one fault; passes only if the check
# catches every one of them and nothing else
kit-check-fault: kit
	$(FLOW_PYTHON) scripts/check_kit.py --kit $(KIT_BUILD) --out $(KIT_CHECK_BUILD)_fault --plant-fault $(KIT_SOURCES)

# The updated kit as a platform of the flow, for the speed grade: the
# installed platform with the kit's technology LEF and layer RC, and the
# banned cells added to its do-not-use list. Links are copied as files, since
# the installed platform links one of its rule files from a neighbour.
KIT_PLATFORM := $(KIT_BUILD)/platform

$(KIT_PLATFORM)/config.mk: $(KIT_MANIFEST)
	rm -rf $(KIT_PLATFORM)
	cp -rL $(INSTALLED_PLATFORM_DIR) $(KIT_PLATFORM)
	cp $(KIT_TECH_LEF) $(KIT_PLATFORM)/lef/sky130_fd_sc_hd.tlef
	cp $(KIT_SETRC) $(KIT_PLATFORM)/setRC.tcl
	printf '\n# Kit update\nexport DONT_USE_CELLS += %s\n' "$$(tr '\n' ' ' < $(KIT_DONT_USE))" >> $@

kit-platform: $(KIT_PLATFORM)/config.mk
