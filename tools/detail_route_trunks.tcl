# Detailed routing takes the clock trunks first (laypnr: detailed_route -first_nets)

# A trunk that the router reached late was taken round a bank group at the
# 105 MHz top (3.45 mm for a 1.06 mm span), so the trunks are routed before
# the signals and give way last. The list replaces the flow's default
# arguments, which are repeated here.
source $::env(FLOW_REPO)/flow/hooks/clock_trunks.tcl

# The flow's routing step sets no do-not-use list, so the repair after it
# would use the kit update's banned cells
set_dont_use $::env(DONT_USE_CELLS)

set trunk_names {}
foreach net [clock_trunks::nets] {
  lappend trunk_names [$net getName]
}
set ::env(DETAILED_ROUTE_ARGS) [list -droute_end_iter 64 -verbose 1 -drc_report_iter_step 5 \
  -first_nets $trunk_names]
puts "Clock trunks routed first: [llength $trunk_names]"
