# Antenna repair on the global routes, with a margin under the LEF ratios

# A 30% margin covers the detours that detailed routing adds to a net.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
global_connect
