# A functional ECO's patch copied into a copy of the base's routed
# database, as for revision B. Changed registers keep their names and
# places and take new data and enable nets; a changed output takes the
# patch's net at the input of its port buffers. The old logic that no
# longer drives anything goes, and only the new cells are legalized. Every
# net whose pins changed loses its wires here, and eco/revb_route.tcl
# routes those nets with all other wiring held.

define_corners slow fast
foreach liberty $::env(ECO_SLOW_LIB_FILES) {
  read_liberty -corner slow $liberty
}
foreach liberty $::env(ECO_FAST_LIB_FILES) {
  read_liberty -corner fast $liberty
}
read_db $::env(ECO_DB_IN)
set db [ord::get_db]
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $::env(KIT_SETRC)

# Base state, for the report of what moved
set base_places [dict create]
foreach inst [$block getInsts] {
  dict set base_places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Patch
set handle [open $::env(REVC_PATCH)]
set entries [split [string trim [read $handle]] "\n"]
close $handle

# Names of the patch's cells and nets in the database. A name that the
# base already has gets a prefix; the revision field's tie cells keep
# theirs, which the base lacks.
proc patch_name {name {kind inst}} {
  global block
  if {$kind eq "inst" && [$block findInst $name] eq "NULL"} {
    return $name
  }
  if {$kind eq "net" && [$block findNet $name] eq "NULL"} {
    return $name
  }
  set slash [string last / $name]
  return "[string range $name 0 $slash]revc[string range $name [expr {$slash + 1}] end]"
}

set changed [dict create]
proc mark {net} {
  global changed
  if {$net ne "NULL"} {
    dict set changed [$net getName] 1
  }
}

set added {}
set removed {}
set removed_nets {}

# Registers
# The patch takes only changed registers, which the base holds by name
foreach entry $entries {
  lassign $entry kind name
  if {$kind eq "register" && [$block findInst $name] eq "NULL"} {
    utl::error FLW 972 "Register $name of the patch is not in the base"
  }
}
set new_registers {}

# Leaves: register outputs and ports
set nets [dict create]
foreach entry $entries {
  lassign $entry kind name
  if {$kind eq "leaf"} {
    lassign $entry kind name inst_name pin
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      utl::error FLW 976 "Leaf $inst_name of the patch is not in the database"
    }
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
      utl::error FLW 977 "$inst_name/$pin has no net"
    }
    dict set nets $name $net
  } elseif {$kind eq "port"} {
    # A port is read behind its input buffer, as the rest of the design reads it
    lassign $entry kind name port
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
      utl::error FLW 978 "No port $port"
    }
    set net [$bterm getNet]
    set sinks [$net getITerms]
    if {[llength $sinks] == 1} {
      set buffer [[lindex $sinks 0] getInst]
      if {[regexp {__(buf|clkbuf)_} [[$buffer getMaster] getName]]} {
        set net [[$buffer findITerm X] getNet]
      }
    }
    dict set nets $name $net
  }
}

proc patch_net {name} {
  global nets block
  if {![dict exists $nets $name]} {
    dict set nets $name [odb::dbNet_create $block [patch_name $name net]]
  }
  return [dict get $nets $name]
}

# Patch cells
set patch_cells {}
foreach entry $entries {
  lassign $entry kind name master connections
  if {$kind ne "cell"} {
    continue
  }
  set inst [odb::dbInst_create $block [$db findMaster $master] [patch_name $name]]
  foreach {pin net_name} $connections {
    set net [patch_net $net_name]
    [$inst findITerm $pin] connect $net
    mark $net
  }
  lappend patch_cells $inst
  lappend added [$inst getName]
}

# Changed outputs take the patch's net at the input of their port buffers,
# walked back from the port through buffers that drive nothing else
set old_nets {}
foreach entry $entries {
  lassign $entry kind port net_name
  if {$kind ne "output"} {
    continue
  }
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    utl::error FLW 986 "No port $port in the base"
  }
  set net [$bterm getNet]
  set sink ""
  while 1 {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      utl::error FLW 987 "Net [$net getName] of $port has no driver"
    }
    set inst [$driver getInst]
    if {![regexp {__(buf|clkbuf)_} [[$inst getMaster] getName]]} {
      break
    }
    set sink [$inst findITerm A]
    set net [$sink getNet]
    if {[llength [$net getITerms]] != 2 || [llength [$net getBTerms]] != 0} {
      break
    }
  }
  if {$sink eq ""} {
    utl::error FLW 988 "Output $port has no port buffer to take the patch"
  }
  set old [$sink getNet]
  set new [patch_net $net_name]
  $sink disconnect
  lappend old_nets [$old getName]
  mark $old
  $sink connect $new
  mark $new
}

# Changed registers take the patch's nets
foreach entry $entries {
  lassign $entry kind name master pin net_name
  if {$kind ne "register"} {
    continue
  }
  set inst [$block findInst $name]
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 979 "[$inst getName] ([[$inst getMaster] getName]) has no pin $pin, as $master has"
  }
  set old [$iterm getNet]
  set new [patch_net $net_name]
  if {$old eq $new} {
    continue
  }
  if {$old ne "NULL"} {
    $iterm disconnect
    lappend old_nets [$old getName]
    mark $old
  }
  $iterm connect $new
  mark $new
}

# Dead logic
# A net that drives no pin and no port loses its driver, back through the
# cone, as long as the driver is a gate.
while {[llength $old_nets] > 0} {
  set net [$block findNet [lindex $old_nets 0]]
  set old_nets [lrange $old_nets 1 end]
  if {$net eq "NULL"} {
    continue
  }
  set driver ""
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      incr loads
    }
  }
  if {$loads > 0 || [llength [$net getBTerms]] > 0} {
    continue
  }
  if {$driver eq ""} {
    dict unset changed [$net getName]
    lappend removed_nets [$net getName]
    odb::dbNet_destroy $net
    continue
  }
  set inst [$driver getInst]
  if {[$inst isBlock] || [regexp {__(s?e?dfx|dlx|sdlclkp|dlclkp)} [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set input [$iterm getNet]
    if {[$iterm isInputSignal] && $input ne "NULL"} {
      lappend old_nets [$input getName]
      mark $input
    }
  }
  lappend removed [$inst getName]
  odb::dbInst_destroy $inst
  dict unset changed [$net getName]
  lappend removed_nets [$net getName]
  odb::dbNet_destroy $net
}

# Wires of every net whose pins changed go, and are routed again
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    dict unset changed $name
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "Patch: [llength $added] cells added, [llength $removed] removed, [dict size $changed] nets to route"

# Placement
# The new cells start at the centre of what they connect to, and only they
# are legalized. Fillers give way in a window around them, and the gaps are
# filled again afterwards.
set new_insts [concat $new_registers $patch_cells]
set placed_new [dict create]
for {set round 0} {$round < 4} {incr round} {
  foreach inst $new_insts {
    set count 0
    set sum_x 0
    set sum_y 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} {
          continue
        }
        if {[lsearch -exact $new_insts $other_inst] >= 0 && ![dict exists $placed_new [$other_inst getName]]} {
          continue
        }
        lassign [$other_inst getLocation] x y
        incr sum_x $x
        incr sum_y $y
        incr count
      }
    }
    if {$count > 0} {
      $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
      dict set placed_new [$inst getName] 1
    }
  }
}
set count 0
set sum_x 0
set sum_y 0
foreach inst $new_insts {
  if {[dict exists $placed_new [$inst getName]]} {
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
    incr count
  }
}
foreach inst $new_insts {
  if {![dict exists $placed_new [$inst getName]]} {
    $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
  }
}
set x_min 1e12
set y_min 1e12
set x_max -1e12
set y_max -1e12
foreach inst $new_insts {
  lassign [$inst getLocation] x y
  set x_min [expr {min($x_min, $x)}]
  set y_min [expr {min($y_min, $y)}]
  set x_max [expr {max($x_max, $x)}]
  set y_max [expr {max($y_max, $y)}]
  $inst setPlacementStatus PLACED
}
set margin [expr {int($::env(REVC_WINDOW_UM) * [$block getDbUnitsPerMicron])}]
set window [list [expr {$x_min - $margin}] [expr {$y_min - $margin}] [expr {$x_max + $margin}] [expr {$y_max + $margin}]]
puts "Patch window: $window"

set fillers {}
foreach inst [$block getInsts] {
  if {![string match sky130_fd_sc_hd__fill_* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMax] > [lindex $window 0] && [$box xMin] < [lindex $window 2] &&
      [$box yMax] > [lindex $window 1] && [$box yMin] < [lindex $window 3]} {
    lappend fillers $inst
  }
}
foreach inst $fillers {
  odb::dbInst_destroy $inst
}
puts "Patch: [llength $fillers] fillers give way"

set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_insts $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
source $::env(FLOW_REPO)/flow/hooks/detail_place_setup.tcl
detailed_placement

# Slew and capacitance of the patch's nets
# Synthesis leaves small drivers that the routed nets outgrow (1.62 ns of
# slew against 1.5 in revision B's first trial), so repair works on the
# patch alone, with a margin for the wires to come. Every other cell and net
# is held.
set held_insts {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_insts $inst] < 0 && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held_insts $inst
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {![dict exists $changed [$net getName]] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
estimate_parasitics -placement
repair_design -slew_margin $::env(REVC_REPAIR_MARGIN) -cap_margin $::env(REVC_REPAIR_MARGIN)
detailed_placement
foreach inst $held_insts {
  $inst setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 0
}

# Cells that repair added, and their nets, belong to the patch
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $base_places $name] || [lsearch -exact $added $name] >= 0} {
    continue
  }
  lappend added $name
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      mark $net
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
}

foreach inst $locked {
  $inst setPlacementStatus PLACED
}
filler_placement $::env(ECO_FILL_CELLS)
global_connect

# The base has tie cells that abut others, legal without the padding that
# the legalizer is given, so the check runs without it
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
check_placement -verbose

# Report
# Cells added, removed, resized and moved against the base, fillers apart,
# and the nets to route
set report [open $::env(REVC_CHANGES) w]
foreach name $added {
  puts $report [list added $name [[[$block findInst $name] getMaster] getName]]
}
foreach name $removed {
  puts $report [list removed $name [lindex [dict get $base_places $name] 0]]
}
set fill_added 0
set fill_removed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $base_places $name]} {
    if {[string match sky130_fd_sc_hd__fill_* $master]} {
      puts $report [list filler_added $name $master]
      incr fill_added
    }
    continue
  }
  lassign [dict get $base_places $name] base_master x y
  if {$base_master ne $master} {
    puts $report [list resized $name $base_master $master]
  }
  if {[list $x $y] ne [$inst getLocation]} {
    puts $report [list moved $name $x $y {*}[$inst getLocation]]
  }
}
foreach name [dict keys $base_places] {
  if {[$block findInst $name] eq "NULL" && [lsearch -exact $removed $name] < 0} {
    puts $report [list filler_removed $name [lindex [dict get $base_places $name] 0]]
    incr fill_removed
  }
}
foreach name [lsort [dict keys $changed]] {
  puts $report [list net $name]
}
foreach name $removed_nets {
  puts $report [list net_removed $name]
}
close $report
puts "Patch: $fill_removed fillers removed, $fill_added added"

write_db $::env(REVC_DB_OUT)
write_def $::env(REVC_DEF_OUT)
