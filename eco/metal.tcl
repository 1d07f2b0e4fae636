# Metal-only ECO on a revision C database. Every cell keeps its place and
# master, so the base layers stay: revision bits move between the outputs
# of their tie cells, the patch's gates take the nearest free spares of
# their masters, a new register takes a free spare flip-flop on a leaf of
# its own clock and joins that clock's scan chain, and changed registers
# take new data nets. Old logic that no longer drives anything stays where
# it is. eco/revc_route.tcl then routes the changed nets with all other
# wiring held.

define_corners slow fast
foreach liberty $::env(ECO_SLOW_LIB_FILES) {
  read_liberty -corner slow $liberty
}
foreach liberty $::env(ECO_FAST_LIB_FILES) {
  read_liberty -corner fast $liberty
}
read_db $::env(METAL_DB_IN)
set db [ord::get_db]
set block [ord::get_db_block]

set changed [dict create]
proc mark {net} {
  global changed
  if {$net ne "NULL"} {
    dict set changed [$net getName] 1
  }
}
set used {}
set moved_bits 0

# Revision bits
# The tie check's report of the new netlist names the output that each bit
# takes; a bit whose tie cell in the database uses the other output moves.
set handle [open $::env(METAL_TIES)]
foreach line [split [read $handle] "\n"] {
  if {![regexp {^bit +(\d+): pass (\S+)/(HI|LO),} $line -> bit name pin]} {
    continue
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 960 "No tie cell $name in the database"
  }
  set other [expr {$pin eq "HI" ? "LO" : "HI"}]
  set wanted [$inst findITerm $pin]
  set current [$inst findITerm $other]
  set net [$current getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] < 2} {
    continue
  }
  set spare_net [$wanted getNet]
  $current disconnect
  if {$spare_net ne "NULL"} {
    $wanted disconnect
    $current connect $spare_net
    mark $spare_net
  }
  $wanted connect $net
  mark $net
  lappend used [$inst getName]
  incr moved_bits
  puts "Metal: revision bit $bit moves from $other to $pin"
}
close $handle

# Patch
set handle [open $::env(METAL_PATCH)]
set entries [split [string trim [read $handle]] "\n"]
close $handle

# Spares by master, with their places
set free [dict create]
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![string match *_conb_1 [$inst getName]]} {
    dict lappend free [[$inst getMaster] getName] $inst
  }
}

# Leaves of the patch, and the place around which its spares are taken. A
# leaf on a new register is resolved once that register has its spare.
set nets [dict create]
set late_leaves {}
set sum_x 0
set sum_y 0
set count 0
foreach entry $entries {
  lassign $entry kind name
  if {$kind eq "leaf"} {
    lassign $entry kind name inst_name pin
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      lappend late_leaves [list $name $inst_name $pin]
      continue
    }
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
      utl::error FLW 962 "$inst_name/$pin has no net"
    }
    dict set nets $name $net
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
    incr count
  } elseif {$kind eq "port"} {
    lassign $entry kind name port
    set net [[$block findBTerm $port] getNet]
    set sinks [$net getITerms]
    if {[llength $sinks] == 1 && [regexp {__(buf|clkbuf)_} [[[lindex $sinks 0] getInst] getMaster] getName]]} {
      set net [[[[lindex $sinks 0] getInst] findITerm X] getNet]
    }
    dict set nets $name $net
  }
}
if {$count == 0} {
  utl::error FLW 963 "The patch has no leaf in the database"
}
set centre_x [expr {$sum_x / $count}]
set centre_y [expr {$sum_y / $count}]

proc nearest_free {master x y {accept {}}} {
  global free
  if {![dict exists $free $master]} {
    utl::error FLW 964 "No spare of $master: the patch must use the spare mix alone"
  }
  set best ""
  set best_distance 0
  foreach inst [dict get $free $master] {
    if {$accept ne "" && ![{*}$accept $inst]} {
      continue
    }
    lassign [$inst getLocation] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 965 "No free spare of $master left"
  }
  set remaining {}
  foreach inst [dict get $free $master] {
    if {$inst ne $best} {
      lappend remaining $inst
    }
  }
  dict set free $master $remaining
  return $best
}

proc patch_net {name} {
  global nets block
  if {![dict exists $nets $name]} {
    set base $name
    set index 0
    while {[$block findNet $name] ne "NULL"} {
      set name "${base}_metal[incr index]"
    }
    dict set nets $base [odb::dbNet_create $block $name]
    return [dict get $nets $base]
  }
  return [dict get $nets $name]
}

# A spare's pins leave its group's tie net for the patch's nets
proc take_spare {inst connections} {
  global used
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "CLK"} {
      continue
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
      $iterm disconnect
      mark $old
    }
  }
  foreach {pin net_name} $connections {
    if {$pin eq "CLK"} {
      continue
    }
    set net [patch_net $net_name]
    [$inst findITerm $pin] connect $net
    mark $net
  }
  lappend used [$inst getName]
}

# Clock of a leaf net: the port or clock gate output at its root
proc clock_root {net} {
  for {set depth 0} {$depth < 40} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {__(clkbuf|clkinv|buf|inv|clkdlybuf)} $master]} {
      return "[$inst getName]/[[$driver getMTerm] getName]"
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# Registers: changed ones take new data nets; new ones, which the database
# lacks, are gathered with their pins
set new_registers 0
set new_pins [dict create]
set new_masters [dict create]
foreach entry $entries {
  lassign $entry kind name master pin net_name
  if {$kind ne "register"} {
    continue
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    dict lappend new_pins $name $pin $net_name
    dict set new_masters $name $master
    continue
  }
  if {$inst ne "NULL"} {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    set new [patch_net $net_name]
    if {$old ne $new} {
      if {$old ne "NULL"} {
        $iterm disconnect
        mark $old
      }
      $iterm connect $new
      mark $new
    }
    continue
  }
}

# New registers take a free spare flip-flop on a leaf of their clock, which
# the netlist's clock roots give
set clocks [dict create]
set handle [open $::env(METAL_CLOCKS)]
foreach line [split [string trim [read $handle]] "\n"] {
  if {$line ne ""} {
    dict set clocks [lindex $line 0] [lindex $line 1]
  }
}
close $handle
proc on_clock {inst} {
  return [expr {[clock_root [[$inst findITerm CLK] getNet]] eq $::wanted_clock}]
}
dict for {name connections} $new_pins {
  if {![dict exists $clocks $name]} {
    utl::error FLW 966 "No clock for the new register $name"
  }
  set clock [dict get $clocks $name]
  # A plain register of the new netlist takes the scan twin among the spares
  set master [string map {__dfxtp_1 __sdfxtp_1 __edfxtp_1 __sedfxtp_1} [dict get $new_masters $name]]
  set ::wanted_clock $clock
  set spare [nearest_free $master $centre_x $centre_y on_clock]
  take_spare $spare $connections
  set spare_name [$spare getName]
  $spare rename $name
  if {[[$spare findITerm Q] getNet] eq "NULL"} {
    set output [odb::dbNet_create $block "[string map {/ _} $name]_q"]
    [$spare findITerm Q] connect $output
    mark $output
  }
  puts "Metal: $spare_name becomes register $name on [[$spare findITerm CLK] getNet] ($clock)"
  incr new_registers

  # Scan: after the nearest flip-flop of the same clock in a chain
  set best ""
  set best_distance 0
  lassign [$spare getLocation] sx sy
  foreach other [$block getInsts] {
    if {$other eq $spare || [string match spare_* [$other getName]]} {
      continue
    }
    set scan [$other findITerm SCE]
    if {$scan eq "NULL" || [$scan getNet] eq "NULL" || [[$scan getNet] getName] ne $::env(METAL_SCAN_ENABLE)} {
      continue
    }
    lassign [$other getLocation] ox oy
    set distance [expr {abs($ox - $sx) + abs($oy - $sy)}]
    if {$best ne "" && $distance >= $best_distance} {
      continue
    }
    if {[clock_root [[$other findITerm CLK] getNet]] ne $clock} {
      continue
    }
    set best $other
    set best_distance $distance
  }
  if {$best eq ""} {
    utl::error FLW 967 "No chain flip-flop on $clock for $name"
  }
  set chain_net [[$best findITerm Q] getNet]
  set successor ""
  foreach iterm [$chain_net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      set successor $iterm
    }
  }
  set output [[$spare findITerm Q] getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block "${name}_q"]
    [$spare findITerm Q] connect $output
  }
  [$spare findITerm SCD] connect $chain_net
  [$spare findITerm SCE] connect [[$best findITerm SCE] getNet]
  mark $chain_net
  mark [[$best findITerm SCE] getNet]
  if {$successor ne ""} {
    $successor disconnect
    $successor connect $output
  }
  mark $output
  puts "Metal: $name joins the chain after [$best getName]"
}

# Leaves on new registers
foreach leaf $late_leaves {
  lassign $leaf name inst_name pin
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    utl::error FLW 961 "Leaf $inst_name of the patch is not in the database"
  }
  dict set nets $name [[$inst findITerm $pin] getNet]
}

# Gates onto spares
set mapped 0
foreach entry $entries {
  lassign $entry kind name master connections
  if {$kind ne "cell"} {
    continue
  }
  set spare [nearest_free $master $centre_x $centre_y]
  take_spare $spare $connections
  puts "Metal: [$spare getName] takes $name ($master)"
  incr mapped
}

# Wires of every net whose pins changed go, and are routed again
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "Metal: $moved_bits revision bits moved, $mapped gates and $new_registers registers on spares, [dict size $changed] nets to route"

# Change list in the routing script's form: the cells whose pins were
# rewired stand as added, so that held wires over their pins are released
set report [open $::env(METAL_CHANGES) w]
foreach name [lsort -unique $used] {
  set inst [$block findInst $name]
  puts $report [list added $name [[$inst getMaster] getName]]
}
foreach name [lsort [dict keys $changed]] {
  puts $report [list net $name]
}
close $report

check_placement
write_db $::env(METAL_DB_OUT)
write_def $::env(METAL_DEF_OUT)
