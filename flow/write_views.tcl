# Timing view of a routed partition at one corner, and its abstract LEF

source [file join [file dirname [file normalize [info script]]] .. tools extract.tcl]

foreach liberty $::env(VIEW_LIB_FILES) {
  read_liberty $liberty
}
read_db $::env(VIEW_DB)

# The SDC has no set_driving_cell, which would count the clock port's driver
# into every arc of the view.
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_PLATFORM_DIR)/setRC.tcl
extract_for_timing $::env(VIEW_RULES)

# The model holds the latency to the registers, not the clock's source latency
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $::env(VIEW_LIBRARY) $::env(VIEW_LIB)

if {[info exists ::env(VIEW_LEF)] && $::env(VIEW_LEF) ne ""} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
