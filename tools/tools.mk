# Commands of the team's synthesis, layout, simulation and equivalence tools

SYNTH_EXE  ?= gatesyn
LAYOUT_EXE ?= laypnr
SIM_EXE    ?= poppy
EQUIV_EXE  ?= eqcheck

SYNTH_SCRIPT  := tools/synth.tcl
SYNTH_SDC_DIR ?= /opt/signoff
SYNTH_EFFORT  ?= high

# Cells are grouped into their RTL modules, for counts by unit and names
# that show the unit in layout reports
SYNTH_GROUP_MODULES ?= 1

# Synthesis of one level
# $(call synthesize,TOP,FILELIST,SDC,NETLIST,LIBS,BLACKBOXES,KEEP_MODULES,THREADS)
# The reports and log land beside the netlist.
define synthesize
	mkdir -p $(dir $(4))
	SYNTH_TOP='$(1)' SYNTH_FILELIST='$(abspath $(2))' SYNTH_SDC='$(abspath $(3))' \
	SYNTH_NETLIST='$(abspath $(4))' SYNTH_REPORT_DIR='$(abspath $(dir $(4)))' \
	SYNTH_LIBS='$(5)' SYNTH_TECH_LEF='$(FLOW_TECH_LEF)' \
	SYNTH_BLACKBOXES='$(6)' SYNTH_KEEP_MODULES='$(7)' SYNTH_THREADS='$(8)' \
	SYNTH_SDC_DIR='$(SYNTH_SDC_DIR)' SYNTH_EFFORT='$(SYNTH_EFFORT)' SYNTH_GROUP_MODULES='$(SYNTH_GROUP_MODULES)' \
	SYNTH_SOURCE_ROOT='$(abspath $(FLOW_SOURCES))' \
	$(SYNTH_EXE) $(SYNTH_SCRIPT) > $(dir $(4))synth.log 2>&1 \
	  || { tail -20 $(dir $(4))synth.log; exit 1; }
endef

# Layout
# The ORFS makefile runs every OpenROAD step on the layout tool, and the
# flow's own OpenROAD scripts run on it the same way.
LAYOUT_PATH := $(shell command -v $(LAYOUT_EXE))
LAYOUT_MAKE_VARS = OPENROAD_EXE=$(LAYOUT_PATH) \
  GLOBAL_ROUTE_ARGS='$(LAYOUT_GLOBAL_ROUTE_ARGS)' \
  POST_DETAIL_ROUTE_TCL=$(CURDIR)/tools/route_repair.tcl \
  FLOW_ROUTE_REPAIR_RULES=$(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre

# Without -keep_to_tracks the global router lays wires off the track grid on
# the upper layers wherever a channel is full, which hides real overflow.
LAYOUT_GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -keep_to_tracks

# $(call layout-script,SCRIPT,LOG,THREADS)
define layout-script
	$(LAYOUT_EXE) -exit -no_init -threads $(3) $(1) > $(2) 2>&1 \
	  || { tail -20 $(2); exit 1; }
endef
