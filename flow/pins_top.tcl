# Top-level pins by edge

lassign [ord::get_die_area] die_x0 die_y0 die_x1 die_y1
set middle_x [expr {($die_x0 + $die_x1) / 2}]
set middle_y [expr {($die_y0 + $die_y1) / 2}]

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

# West: samples, at mid-height
set_io_pin_constraint -pin_names [ports s_axis_*] \
  -region [span left [expr {$middle_y - 150}] [expr {$middle_y + 150}]]

# East: symbols and reports
set_io_pin_constraint -pin_names [ports m_axis_*] \
  -region [span right [expr {$middle_y - 400}] [expr {$middle_y + 400}]]

# North: AHB-Lite in the middle
set_io_pin_constraint -pin_names [ports h*] \
  -region [span top [expr {$middle_x - 400}] [expr {$middle_x + 400}]]

# South: core clock at the middle, scan to the west of it, reset and
# interrupt to the east
set_io_pin_constraint -pin_names [ports core_clk] \
  -region [span bottom [expr {$middle_x - 5}] [expr {$middle_x + 5}]]
set_io_pin_constraint -pin_names [ports scan_* test_mode] \
  -region [span bottom [expr {$middle_x - 600}] [expr {$middle_x - 20}]]
set_io_pin_constraint -pin_names [ports core_rst_n irq] \
  -region [span bottom [expr {$middle_x + 20}] [expr {$middle_x + 200}]]
