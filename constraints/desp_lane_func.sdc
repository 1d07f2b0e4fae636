# Despread lane, functional mode for sign-off

source [file join [file dirname [info script]] desp_lane.sdc]

# Mode
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
