# Signal pins exactly as recorded from the 105 MHz database, each fixed (FIRM), so
# that the pin placer leaves them where they are

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set count 0
set handle [open $::env(FLOW_PIN_PLACES)]
foreach line [split [read $handle] "\n"] {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  lassign $line name layer_name x0 y0 x1 y1
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 913 "No port $name"
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [$tech findLayer $layer_name] $x0 $y0 $x1 $y1
  $bpin setPlacementStatus FIRM
  incr count
}
close $handle
puts "Pins placed as recorded: $count"
