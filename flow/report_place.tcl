# Placed timing at both corners, with the paths that the floorplan serves

set corners $::env(CORNERS)
define_corners {*}$corners
foreach corner $corners {
  foreach liberty $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $liberty
  }
}
read_db $::env(REPORT_DB)
read_sdc $::env(REPORT_SDC)
source $::env(FLOW_PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

proc summary {title} {
  puts "\n$title"
  puts "setup"
  report_worst_slack -max -digits 3
  report_tns -max -digits 3
  puts "hold"
  report_worst_slack -min -digits 3
  report_tns -min -digits 3
  foreach corner $::corners {
    puts "\ncorner $corner"
    report_checks -path_delay min_max -scenes $corner -format slack_only -digits 3
  }
  report_checks -path_delay max -scenes slow -group_path_count 3 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3

  # Paths of the floorplan
  # Each entry is a name, a report_checks option (-from, -through or -to)
  # and a pin or port pattern; one that matches nothing is reported as such.
  foreach {name option pattern} $::env(REPORT_PATHS) {
    puts "\npath group $name: $option $pattern"
    set objects [concat [get_pins -quiet $pattern] [get_ports -quiet $pattern]]
    if {[llength $objects] == 0} {
      puts "path group $name: no pins or ports match"
      continue
    }
    report_checks -path_delay max -scenes slow $option $objects -digits 3 -fields {cap fanout}
  }
}

# The flow's own SDC leaves scan_en and test_mode free, so that shift paths
# get hold repair; the functional mode then holds both at 0.
summary "flow constraints"
foreach port $::env(REPORT_FUNC_ZERO) {
  set_case_analysis 0 [get_ports $port]
}
summary "functional mode (scan_en and test_mode at 0)"
