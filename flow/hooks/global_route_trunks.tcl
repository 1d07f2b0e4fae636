# Set-up before global routing, with a wide rule on the clock trunks

source $::env(FLOW_REPO)/flow/hooks/global_route_setup.tcl
source $::env(FLOW_REPO)/flow/hooks/clock_trunks.tcl

# Double width on the clock layers and double spacing everywhere, so that a
# trunk claims its room in the channel before the signals fill it
create_ndr -name clock_trunk -spacing *2 -width {met3:met4 *2}
set trunk_count 0
foreach net [clock_trunks::nets] {
  assign_ndr -ndr clock_trunk -net [$net getName]
  incr trunk_count
}
puts "Clock trunks with the wide rule: $trunk_count"
