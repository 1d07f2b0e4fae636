# Tool commands of the project's own checks

# The checks reach the simulator and the equivalence checker through this
# adapter, whose subcommands name no tool
CHECK_TOOL_ENV = CHECK_TOOL='$(PYTHON) $(CURDIR)/tools/check_tools.py' \
  SIM_EXE=$(SIM_EXE) SYNTH_EXE=$(SYNTH_EXE) EQUIV_EXE=$(EQUIV_EXE)

# $(call check-netlist,DATABASE,NETLIST,THREADS): Verilog of a saved layout stage
define check-netlist
	mkdir -p $(dir $(2))
	NETLIST_DB=$(1) NETLIST_OUT=$(2) $(call layout-script,scripts/write_netlist.tcl,$(2).log,$(3))
endef
