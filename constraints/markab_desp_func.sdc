# Markab-DESP top, functional mode for sign-off

source [file join [file dirname [info script]] markab_desp.sdc]

# Mode
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
