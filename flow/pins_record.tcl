# Pin places of a built database, one signal pin a line (name, layer and box
# in database units), for a derivative that keeps every pin where this one has it

read_db $::env(PINS_DB)
set block [ord::get_db_block]

set out [open $::env(PINS_OUT) w]
puts $out "# Written by flow/pins_record.tcl from [file tail $::env(PINS_DB)] of [$block getName], [$block getDbUnitsPerMicron] units a micron"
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
  puts $out [list [$bterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  incr count
}
close $out
puts "Pins recorded: $count"
