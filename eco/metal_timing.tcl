# Setup and hold of a routed database at one corner, in a session of its own

source $::env(ECO_EXTRACT_TCL)

foreach liberty $::env(TIMING_LIB_FILES) {
  read_liberty $liberty
}
read_db $::env(TIMING_DB)
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]
source $::env(KIT_SETRC)
extract_for_timing $::env(TIMING_RULES)

puts "corner $::env(TIMING_CORNER)"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_checks -path_delay max -digits 3
report_checks -path_delay min -digits 3
