# Clock nets of a routed level, with their routed length against the span of
# their pins: trunks (nets that drive only other tree cells) and leaves

read_db $::env(REPORT_DB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Tree cells are the clock buffers, inverters and gates; every other load of
# a clock net is a sink (a register, an SRAM or a lane's clock pin)
proc tree_cell {master} {
  return [regexp {__(clkbuf|clkinv|clkdlybuf|buf|inv|sdlclkp|dlclkp)_} [$master getName]]
}

set rows {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set loads 0
  set sinks 0
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    lappend xs $x
    lappend ys $y
    if {[$iterm isInputSignal] || [[$iterm getMTerm] getIoType] eq "INPUT"} {
      incr loads
      if {![tree_cell [[$iterm getInst] getMaster]]} {
        incr sinks
      }
    }
  }
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  if {$loads == 0 || [llength $xs] < 2} {
    continue
  }
  set kind [expr {$sinks > 0 ? "leaf" : "trunk"}]
  set span [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
                       + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    puts "trunk [$net getName]: no routed wire"
    set routed -1
  } else {
    set routed [expr {double([$wire getLength]) / $dbu}]
  }
  set rule [$net getNonDefaultRule]
  set rule_name [expr {$rule eq "NULL" ? "-" : [$rule getName]}]
  lappend rows [list [$net getName] $kind $loads $span $routed $rule_name]
}

# Trunks by routed length, then the leaves whose wire is longest against
# their span (a detour) or longest outright
proc table {title rows} {
  puts "\n$title"
  puts [format "%-36s %-5s %6s %10s %10s %7s %s" net kind loads span_um routed_um ratio rule]
  foreach row $rows {
    lassign $row name kind loads span routed rule_name
    set ratio [expr {$span > 0 ? $routed / $span : 0.0}]
    puts [format "%-36s %-5s %6d %10.1f %10.1f %7.2f %s" $name $kind $loads $span $routed $ratio $rule_name]
  }
}

set trunks {}
set leaves {}
foreach row $rows {
  if {[lindex $row 1] eq "trunk"} {
    lappend trunks $row
  } else {
    lassign $row name kind loads span routed
    lappend leaves [linsert $row end [expr {$routed - $span}]]
  }
}
table "trunks, longest routed first" [lsort -real -decreasing -index 4 $trunks]
table "leaves, largest detour (routed less span) first" [lrange [lsort -real -decreasing -index 6 $leaves] 0 19]
table "leaves, longest routed first" [lrange [lsort -real -decreasing -index 4 $leaves] 0 9]
puts "\nclock nets: [llength $trunks] trunks, [llength $leaves] leaves"
