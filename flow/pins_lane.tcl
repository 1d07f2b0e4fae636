# Lane pins by edge and prefix

lassign [ord::get_die_area] die_x0 die_y0 die_x1 die_y1
set height [expr {$die_y1 - $die_y0}]

proc ports {args} {
  set names {}
  foreach pattern $args {
    foreach port [get_ports -quiet $pattern] {
      lappend names [get_name $port]
    }
  }
  if {$names eq ""} {
    utl::error FLW 911 "No port matches $args"
  }
  return $names
}

proc span {edge from to} {
  return [format "%s:%.2f-%.2f" $edge $from $to]
}

# West, facing the frame banks: configuration at the top, samples and
# residuals in the middle, clock, reset and scan at the bottom
set_io_pin_constraint -pin_names [ports cfg_*] \
  -region [span left [expr {$die_y0 + 0.62 * $height}] [expr {$die_y1 - 10}]]
set_io_pin_constraint -pin_names [ports smp_* res_*] \
  -region [span left [expr {$die_y0 + 0.36 * $height}] [expr {$die_y0 + 0.60 * $height}]]
set_io_pin_constraint -pin_names [ports core_clk rst_n lane_en scan_* test_mode] \
  -region [span left [expr {$die_y0 + 10}] [expr {$die_y0 + 0.34 * $height}]]

# East, facing the output strip: symbols and end-of-pass results
set_io_pin_constraint -pin_names [ports sym_* stat_*] \
  -region [span right [expr {$die_y0 + 10}] [expr {$die_y1 - 10}]]
