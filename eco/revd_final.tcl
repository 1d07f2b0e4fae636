# Revision D's routed database from the spliced DEF, with its wiring,
# timing and slew checked on the updated kit's extraction rules

source $::env(ECO_EXTRACT_TCL)
source $::env(ECO_CHECK_TCL)

define_corners slow fast
foreach liberty $::env(ECO_SLOW_LIB_FILES) {
  read_liberty -corner slow $liberty
}
foreach liberty $::env(ECO_FAST_LIB_FILES) {
  read_liberty -corner fast $liberty
}
read_lef $::env(REVB_TECH_LEF)
read_lef $::env(REVB_CELL_LEF)
foreach lef $::env(REVB_MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(REVB_DEF_IN)

set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $::env(KIT_SETRC)

check_placement
set opens [eco_wiring_faults]
if {$opens > 0} {
  utl::error FLW 980 "Revision D: $opens wiring faults after the splice"
}

extract_for_timing $::env(KIT_RCX_MAX)
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_checks -path_delay max -group_path_count 3 -digits 3
report_checks -path_delay min -group_path_count 3 -digits 3

# SRAM address and mask pins against this revision's views
set worst 0
set worst_pin ""
foreach pin [get_pins -quiet {*/u_macro/addr0[*] */u_macro/addr1[*] */u_macro/wmask0[*]}] {
  set slew [get_property $pin slew_max]
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
}
puts [format "SRAM address and mask pins: worst slew %.3f ns at %s" $worst $worst_pin]
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $::env(ECO_DB_OUT)
write_sdc $::env(ECO_SDC_OUT)
