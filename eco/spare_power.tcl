# Power of the spare cells of a routed database at the typical corner: the
# flip-flops' clock pins toggle with their leaf nets, the rest is leakage

source $::env(ECO_EXTRACT_TCL)

foreach liberty $::env(POWER_LIB_FILES) {
  read_liberty $liberty
}
read_db $::env(POWER_DB)
set ::clock_tree_built 1
read_sdc $::env(POWER_SDC)
set_propagated_clock [all_clocks]
source $::env(KIT_SETRC)
extract_for_timing $::env(POWER_RULES)

set spares [get_cells spare_*]
set flops [get_cells -filter "ref_name =~ *dfxtp*" spare_*]
puts "spare cells: [llength $spares], flip-flops: [llength $flops]"
report_power -instances $flops -digits 6
report_power -instances $spares -digits 6
report_power -digits 6
