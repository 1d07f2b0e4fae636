# Steps of the kit update ECO on the layout tool's own commands (laypnr)

# Opens the edit session on the routed design, ahead of any change
proc eco_open {} {
  follow_edits
}

# Extraction of the routed design with the updated kit's rules, handed to
# the timer
proc eco_extract {} {
  extract_parasitics -for_timing -ext_model_file $::env(KIT_RCX_MAX)
}

# Places and routes what changed, then routes it in detail and extracts it
# with the updated kit's rules
proc eco_route {} {
  set result [follow_edits -detailed -extract_args [list -ext_model_file $::env(KIT_RCX_MAX)]]
  puts "ECO route: $result"
}

# Repair on extracted wires of the updated kit, routed and extracted again
# after each round. -all_gains is left off, since at a narrow miss it moves
# the clocks of late registers, and the ECO holds every leaf's arrival.
proc eco_repair {} {
  repair_routed_timing \
    -extract_args [list -ext_model_file $::env(KIT_RCX_MAX)] \
    -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(ECO_HOLD_MARGIN)
}

# Opens the edit session on a routed design that holds no global routes,
# such as one read back from a spliced DEF
proc eco_open_detailed {} {
  follow_edits -detailed -extract_args [list -ext_model_file $::env(KIT_RCX_MAX)]
}
