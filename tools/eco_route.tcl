# Detailed routing of an ECO's nets with every other net held (laypnr)

# The layout tool's detailed route cures antenna violations with diodes at
# its end, and a diode is a cell that the splice of routed nets can't take.
# Bridges in metal alone cure them here.
proc eco_detailed_route {drc_report} {
  detailed_route -droute_end_iter 64 -verbose 1 -bridge_antennas -output_drc $drc_report
}
