# Timing repair on extracted wires after detailed routing (laypnr)

# The flow's repairs before routing work on estimated wires, which read the
# slow corner up to 0.2 ns better than extraction with the maximum-RC rules.
repair_routed_timing \
  -extract_args [list -ext_model_file $::env(FLOW_ROUTE_REPAIR_RULES)] \
  -setup_margin 0.03 -hold_margin 0.1 -all_gains

# The func constraints hold scan_en and test_mode constant, so the repair
# above never sees the slew on their trees, which sign-off limits in every
# mode. A second pass with the constants lifted repairs those limits only:
# its setup margin is far below zero, so it asks no path for speed.
if {[info exists ::env(FLOW_FREE_CONSTANTS)] && $::env(FLOW_FREE_CONSTANTS) ne ""} {
  set constant_ports [get_ports $::env(FLOW_FREE_CONSTANTS)]
  unset_case_analysis $constant_ports
  repair_routed_timing \
    -extract_args [list -ext_model_file $::env(FLOW_ROUTE_REPAIR_RULES)] \
    -setup_margin -9.0 -skip_hold -rounds 2
  set_case_analysis 0 $constant_ports
}
