# Wiring check of a spliced ECO database (laypnr)

# Opens, dangling wires and rings by metal alone; returns the count
proc eco_wiring_faults {} {
  return [check_wiring]
}
