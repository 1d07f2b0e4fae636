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

# South: core clock at the middle, reset and interrupt to the east of it
set_io_pin_constraint -pin_names [ports core_clk] \
  -region [span bottom [expr {$middle_x - 5}] [expr {$middle_x + 5}]]
set_io_pin_constraint -pin_names [ports core_rst_n irq] \
  -region [span bottom [expr {$middle_x + 20}] [expr {$middle_x + 200}]]

# South: scan pins in the channel between the FFT cluster and the frame
# banks, the one place on the south edge where registers sit within a few
# hundred um of the edge. Each chain's input and output pins are neighbours,
# so that the stitch can begin and end the chain on registers near both.
source $::env(MACRO_SLOTS_TCL)
set sram_width [[[ord::get_db] findMaster sky130_sram_2kbyte_1rw1r_32x512_8] getWidth]
set sram_width [expr {double($sram_width) / [[ord::get_db_block] getDbUnitsPerMicron]}]
foreach slot $macro_slots {
  lassign $slot role index x y
  if {$role eq "fft_code" && $index == 1} {
    set channel_x0 [expr {$x + $sram_width + $macro_halo}]
  }
  if {$role eq "frame" && $index == 0} {
    set channel_x1 [expr {$x - $macro_halo}]
  }
}

set scan_pins {scan_en test_mode}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend scan_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}
foreach name $scan_pins {
  if {[get_ports -quiet $name] eq ""} {
    utl::error FLW 912 "No port $name"
  }
}

# Pins on the met2 track grid, at an even pitch across the channel
set track_pitch 0.46
set track_offset 0.23
set pitch [expr {($channel_x1 - $channel_x0) / [llength $scan_pins]}]
set position 0
foreach name $scan_pins {
  set x [expr {$channel_x0 + ($position + 0.5) * $pitch}]
  set x [expr {$track_offset + $track_pitch * round(($x - $track_offset) / $track_pitch)}]
  place_pin -pin_name $name -layer met2 -location [list $x 0.242] -force_to_die_boundary
  incr position
}
puts "Scan pins: [llength $scan_pins] from [format %.2f $channel_x0] to [format %.2f $channel_x1] um, pitch [format %.2f $pitch] um"
