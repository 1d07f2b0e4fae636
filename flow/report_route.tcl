# Routed timing of one level in one mode at one corner, on extracted wires

source [file join [file dirname [file normalize [info script]]] .. tools extract.tcl]

foreach liberty $::env(REPORT_LIB_FILES) {
  read_liberty $liberty
}
read_db $::env(REPORT_DB)
source $::env(FLOW_PLATFORM_DIR)/setRC.tcl
extract_for_timing $::env(REPORT_RULES)

# Constraints
# They are read after extraction and with the tree built, so that port
# budgets count from the registers' extracted mean clock arrival. The markers
# let the check find any warning that the reading gave.
set ::clock_tree_built 1
puts "FLOWCHECK sdc begin"
read_sdc $::env(REPORT_SDC)
puts "FLOWCHECK sdc end"
set_propagated_clock [all_clocks]

# Slack
puts "FLOWCHECK setup begin"
report_worst_slack -max -digits 3
report_tns -max -digits 3
puts "FLOWCHECK setup end"
puts "FLOWCHECK hold begin"
report_worst_slack -min -digits 3
report_tns -min -digits 3
puts "FLOWCHECK hold end"

# Unconstrained endpoints
puts "FLOWCHECK endpoints begin"
check_setup -verbose -unconstrained_endpoints
puts "FLOWCHECK endpoints end"

# Worst paths, and the paths of the floorplan
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} -digits 3
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 3
foreach {name option pattern} $::env(REPORT_PATHS) {
  puts "\npath group $name: $option $pattern"
  set objects [concat [get_pins -quiet $pattern] [get_ports -quiet $pattern]]
  if {[llength $objects] == 0} {
    puts "path group $name: no pins or ports match"
    continue
  }
  report_checks -path_delay max $option $objects -digits 3 -fields {cap fanout}
}
