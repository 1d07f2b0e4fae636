# Layout checks of a routed level: placement, macros, supplies and wiring

read_db $::env(REPORT_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Placement
if {[catch {check_placement -verbose} message]} {
  puts "FLOWCHECK placement fail $message"
} else {
  puts "FLOWCHECK placement pass"
}

# Macros
# Each macro lies inside the core, on the 5 nm grid, fixed, and clear of
# every other macro.
set die [$block getDieArea]
set grid [expr {round(0.005 * $dbu)}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin]
      || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    puts "FLOWCHECK macro $name outside"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    puts "FLOWCHECK macro $name off_grid"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    puts "FLOWCHECK macro $name not_fixed [$inst getPlacementStatus]"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      puts "FLOWCHECK macro [[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
    }
  }
}
puts "FLOWCHECK macros [llength $macros]"

# Supplies
# Every supply pin of every instance is on a net of its own kind.
set supply_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} {
      continue
    }
    incr supply_pins
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      puts "FLOWCHECK supply [$inst getName]/[[$iterm getMTerm] getName] unconnected"
    } elseif {[$net getSigType] ne $kind} {
      puts "FLOWCHECK supply [$inst getName]/[[$iterm getMTerm] getName] on [$net getName]"
    }
  }
}
puts "FLOWCHECK supply_pins $supply_pins"
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    if {[catch {check_power_grid -net [$net getName]} message]} {
      puts "FLOWCHECK grid [$net getName] fail $message"
    } else {
      puts "FLOWCHECK grid [$net getName] pass"
    }
  }
}

# Wiring
# A signal net with two or more terminals and no wire is unrouted.
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK RESET}} {
    continue
  }
  set terms [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$terms < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    puts "FLOWCHECK unrouted [$net getName]"
  } else {
    incr routed
  }
}
puts "FLOWCHECK routed_nets $routed"
