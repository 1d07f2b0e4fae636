
# Output strip of the 115 MHz grade, from the lane column's halo to the
# core's east edge, which keeps the output unit next to the east pins
set lane_master [[ord::get_db] findMaster desp_lane]
set lane_width [expr {double([$lane_master getWidth]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
set strip_x0 0.0
foreach slot $macro_slots {
  lassign $slot role index x y
  if {$role eq "lane"} {
    set strip_x0 [expr {max($strip_x0, $x + $lane_width + $macro_halo)}]
  }
}
lassign [ord::get_core_area] core_x0 core_y0 core_x1 core_y1
lappend unit_regions [list output_strip $strip_x0 $core_y0 $core_x1 $core_y1]
