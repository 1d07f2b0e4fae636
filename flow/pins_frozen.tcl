# Pin places of a built database, written as place_pin commands, so that a
# derivative's floorplan puts every signal pin exactly where that one has it

read_db $::env(PINS_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set out [open $::env(PINS_OUT) w]
puts $out "# Written by flow/pins_frozen.tcl from [file tail $::env(PINS_DB)] of [$block getName]"
set count 0
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set bpins [$bterm getBPins]
  if {[llength $bpins] != 1} {
    error "pin [$bterm getName] has [llength $bpins] shapes, where one is expected"
  }
  set boxes [[lindex $bpins 0] getBoxes]
  if {[llength $boxes] != 1} {
    error "pin [$bterm getName] has [llength $boxes] boxes, where one is expected"
  }
  set box [lindex $boxes 0]
  set layer [[$box getTechLayer] getName]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set width [expr {double([$box xMax] - [$box xMin]) / $dbu}]
  set height [expr {double([$box yMax] - [$box yMin]) / $dbu}]
  puts $out [list place_pin -pin_name [$bterm getName] -layer $layer -location [list $x $y] -pin_size [list $width $height]]
  incr count
}
close $out
puts "Pins written: $count"
