# Supply grid of a placed level: connectivity of both nets and a static drop
# estimate at the slow corner, fed at the level's supply pins

foreach liberty $::env(SLOW_LIB_FILES) {
  read_liberty $liberty
}
read_db $::env(REPORT_DB)
read_sdc $::env(REPORT_SDC)
source $::env(FLOW_PLATFORM_DIR)/setRC.tcl

# A grid with a shape that reaches none of the others stops here
foreach net {VDD VSS} {
  if {![check_power_grid -net $net]} {
    utl::error FLW 951 "Supply net $net is not connected"
  }
}

# The estimate takes the timer's default activity, and the SRAMs, which have
# no characterized power, add nothing
set_pdnsim_net_voltage -net VDD -voltage $::env(REPORT_SUPPLY_VOLTS)
set_pdnsim_net_voltage -net VSS -voltage 0
analyze_power_grid -net VDD
analyze_power_grid -net VSS
