# Timing of routed databases by path class on the installed and the updated
# kit. The sessions read databases and views and build nothing, so a missing
# input fails. This file must be read after the flow's and the kit's.

.PHONY: kit-timing kit-timing-fault

CLASSES_NAME    ?= frozen
CLASSES_BUILD    = $(abspath $(BUILD))/reports/kit_timing/$(CLASSES_NAME)
CLASSES_THREADS ?= 4
CLASSES_LEVELS  := lane top
CLASSES_MODES   := func shift
CLASSES_CORNERS := slow fast
CLASSES_KITS    := installed updated

# Databases and views
# The top reads the lane's timing views, which were written on the installed
# kit. Unless CLASSES_UPDATED_LANE_VIEWS names views of the lane timed on the
# updated kit, the top's updated sessions see the update on the top's own
# wires only.
CLASSES_LANE_DB            ?= $(LANE_RESULTS)/6_final.odb
CLASSES_TOP_DB             ?= $(TOP_RESULTS)/6_final.odb
CLASSES_SRAM_VIEWS         ?= $(TOP_BUILD)/views
CLASSES_LANE_VIEWS         ?= $(LANE_VIEWS)
CLASSES_UPDATED_LANE_VIEWS ?= $(CLASSES_LANE_VIEWS)

# $(call classes_*,LEVEL,MODE,CORNER,KIT)
classes_db    = $(if $(filter lane,$(1)),$(CLASSES_LANE_DB),$(CLASSES_TOP_DB))
classes_sdc   = $(if $(filter lane,$(1)),$(call LANE_MODE_SDC,$(2)),$(call TOP_MODE_SDC,$(2)))
classes_lane_views = $(if $(filter updated,$(4)),$(CLASSES_UPDATED_LANE_VIEWS),$(CLASSES_LANE_VIEWS))
classes_libs  = $(call corner_lib,$(3)) $(if $(filter top,$(1)), \
  $(foreach sram,$(FLOW_SRAMS),$(CLASSES_SRAM_VIEWS)/$(sram)_$(3).lib) $(call classes_lane_views,$(1),$(2),$(3),$(4))/desp_lane_$(3).lib)
classes_setrc = $(if $(filter updated,$(4)),$(KIT_SETRC),$(FLOW_PLATFORM_DIR)/setRC.tcl)
classes_rules = $(if $(filter updated,$(4)),$(if $(filter slow,$(3)),$(KIT_RCX_MAX),$(KIT_RCX_MIN)),$(call corner_rules,$(3)))
classes_kit   = $(if $(filter updated,$(4)),$(KIT_MANIFEST))

# One session
# $(call classes_session,LEVEL,MODE,CORNER,KIT)
# The inputs are stamped by content rather than named as prerequisites, so
# that no flow stage is redone for a report.
define classes_session
$(CLASSES_BUILD)/$(1)_$(2)_$(3)_$(4).sha: $(call classes_kit,$(1),$(2),$(3),$(4)) FORCE
	$$(call stamp,$(call classes_db,$(1)) $(call classes_sdc,$(1),$(2)) $(call classes_libs,$(1),$(2),$(3),$(4)) \
	  $(call classes_setrc,$(1),$(2),$(3),$(4)) $(call classes_rules,$(1),$(2),$(3),$(4)) flow/report_classes.tcl,)

$(CLASSES_BUILD)/$(1)_$(2)_$(3)_$(4).rpt: $(CLASSES_BUILD)/$(1)_$(2)_$(3)_$(4).sha
	rm -f $$@
	REPORT_LEVEL=$(1) REPORT_MODE=$(2) REPORT_CORNER=$(3) REPORT_KIT=$(4) \
	REPORT_DB=$(call classes_db,$(1)) REPORT_SDC=$(call classes_sdc,$(1),$(2)) \
	REPORT_LIB_FILES='$(strip $(call classes_libs,$(1),$(2),$(3),$(4)))' \
	REPORT_SETRC=$(call classes_setrc,$(1),$(2),$(3),$(4)) REPORT_RULES=$(call classes_rules,$(1),$(2),$(3),$(4)) \
	REPORT_OUT=$$@ \
	$$(call layout-script,flow/report_classes.tcl,$(CLASSES_BUILD)/$(1)_$(2)_$(3)_$(4).log,$(CLASSES_THREADS))
endef

$(foreach level,$(CLASSES_LEVELS),$(foreach mode,$(CLASSES_MODES),$(foreach corner,$(CLASSES_CORNERS),$(foreach kit,$(CLASSES_KITS), \
  $(eval $(call classes_session,$(level),$(mode),$(corner),$(kit)))))))

CLASSES_REPORTS = $(foreach level,$(CLASSES_LEVELS),$(foreach mode,$(CLASSES_MODES),$(foreach corner,$(CLASSES_CORNERS), \
  $(foreach kit,$(CLASSES_KITS),$(CLASSES_BUILD)/$(level)_$(mode)_$(corner)_$(kit).rpt))))

# $(call classes_summary,ARGS)
classes_summary = $(PYTHON) scripts/report_classes.py --dir $(CLASSES_BUILD) --name $(CLASSES_NAME) \
  --levels $(CLASSES_LEVELS) --modes $(CLASSES_MODES) --corners $(CLASSES_CORNERS) --dont-use $(KIT_DONT_USE) $(1)

kit-timing: $(CLASSES_REPORTS)
	$(call classes_summary,--rst $(CLASSES_BUILD)/kit_timing.rst --json $(CLASSES_BUILD)/kit_timing.json)

# Planted faults
# A session must stop without a report when its first register pattern
# matches nothing or when a class is lost, and the summary must fail on a
# lost report and on a report without its latency lines.
CLASSES_FAULT_BUILD = $(CLASSES_BUILD)/fault

kit-timing-fault: $(CLASSES_REPORTS)
	mkdir -p $(CLASSES_FAULT_BUILD)
	for fault in pattern class; do \
	  case $$fault in pattern) expected='no register matches';; class) expected='the classes miss the worst path';; esac; \
	  rm -f $(CLASSES_FAULT_BUILD)/lane_$$fault.rpt; \
	  status=0; \
	  REPORT_LEVEL=lane REPORT_MODE=func REPORT_CORNER=slow REPORT_KIT=installed REPORT_FAULT=$$fault \
	  REPORT_DB=$(call classes_db,lane) REPORT_SDC=$(call classes_sdc,lane,func) \
	  REPORT_LIB_FILES='$(strip $(call classes_libs,lane,func,slow,installed))' \
	  REPORT_SETRC=$(call classes_setrc,lane,func,slow,installed) REPORT_RULES=$(call classes_rules,lane,func,slow,installed) \
	  REPORT_OUT=$(CLASSES_FAULT_BUILD)/lane_$$fault.rpt \
	  $(LAYOUT_EXE) -exit -no_init -threads $(CLASSES_THREADS) flow/report_classes.tcl > $(CLASSES_FAULT_BUILD)/lane_$$fault.log 2>&1 || status=$$?; \
	  grep -h '^Error' $(CLASSES_FAULT_BUILD)/lane_$$fault.log; \
	  if [ $$status -eq 0 ] || [ -e $(CLASSES_FAULT_BUILD)/lane_$$fault.rpt ] || ! grep -q "$$expected" $(CLASSES_FAULT_BUILD)/lane_$$fault.log; then \
	    echo "kit-timing-fault: the session with the $$fault fault did not stop on it"; exit 1; \
	  fi; \
	done
	for fault in missing-report missing-section; do \
	  status=0; $(call classes_summary,--plant-fault $$fault) > $(CLASSES_FAULT_BUILD)/summary_$$fault.log || status=$$?; \
	  tail -1 $(CLASSES_FAULT_BUILD)/summary_$$fault.log; \
	  if [ $$status -ne 1 ]; then echo "kit-timing-fault: the summary with $$fault ended with exit $$status"; exit 1; fi; \
	done
	@echo "kit-timing-fault: the lost pattern, the lost class, the lost report and the lost section were all caught"
