# Timing repair once the clock tree stands

# Port budgets count from the registers' mean clock arrival once the tree is
# built, so the constraints are read again before any repair.
set ::clock_tree_built 1
source $::env(FLOW_REPAIR_SDC)
set_propagated_clock [all_clocks]

# The flow may hold slew tighter than the SDC. The stage SDCs keep this
# limit through routing and its repair; sign-off reads the SDC itself.
if {[info exists ::env(FLOW_MAX_TRANSITION)]} {
  set_max_transition $::env(FLOW_MAX_TRANSITION) [current_design]
}
estimate_parasitics -placement

source $::env(FLOW_REPO)/flow/hooks/block_diodes.tcl
source $::env(FLOW_REPO)/flow/hooks/macro_outputs.tcl

# The func constraints hold scan_en and test_mode constant, so no repair
# sees the slew on their trees, while sign-off holds every net to the limit
# in every mode. Their trees are repaired here with the constants lifted.
if {[info exists ::env(FLOW_FREE_CONSTANTS)] && $::env(FLOW_FREE_CONSTANTS) ne ""} {
  set constant_ports [get_ports $::env(FLOW_FREE_CONSTANTS)]
  unset_case_analysis $constant_ports
  repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
  set_case_analysis 0 $constant_ports
}
repair_timing_helper

# New cells join the region they were placed in before legalizing, or the
# legalizer moves them out of every region
source $::env(FLOW_REPO)/flow/hooks/detail_place_setup.tcl
detailed_placement
check_placement -verbose
global_connect

report_clock_skew -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
