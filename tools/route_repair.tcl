# Timing repair on extracted wires after detailed routing (laypnr)

# The flow's repairs before routing work on estimated wires, which read the
# slow corner up to 0.2 ns better than extraction with the maximum-RC rules.
repair_routed_timing \
  -extract_args [list -ext_model_file $::env(FLOW_ROUTE_REPAIR_RULES)] \
  -setup_margin 0.03 -hold_margin 0.1 -all_gains
