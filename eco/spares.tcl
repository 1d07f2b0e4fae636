# Spare groups into a copy of a routed database, at the places that
# scripts/spare_plan.py chose. Inputs are tied to the group's tie cell and
# outputs left open. A spare flip-flop would be an unclocked register with
# its clock tied, so its clock joins a leaf net of the clock that its
# neighbours use. eco/revc_route.tcl then routes the tie nets and the new
# branches of the leaf nets with all other wiring held.

read_db $::env(SPARE_DB_IN)
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# One cell a line: group, name, master, x, y, orientation
set groups [dict create]
set handle [open $::env(SPARE_PLAN)]
foreach line [split [string trim [read $handle]] "\n"] {
  lassign $line index name master x y orient
  dict lappend groups $index [dict create name $name master $master x $x y $y orient $orient]
}
close $handle

# Base state, for the report
set base_places [dict create]
foreach inst [$block getInsts] {
  dict set base_places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

set changed [dict create]
proc mark {net} {
  global changed
  dict set changed [$net getName] 1
}

# Leaf nets
# A spare flip-flop joins a leaf net of the clock that its neighbours use:
# the root (clock port or clock gate output) of the nearest register's leaf.
# Of the leaf nets under that root it takes the one with the nearest sink,
# counting 25 um for each spare already on a leaf, so that the added load
# spreads while each new branch stays short. Joined to the leaf of the
# nearest register alone, up to 22 spares gathered on one leaf in the top's
# channels and moved its sinks' arrival by up to 1.5 ns; with 150 um a spare,
# branches of up to 80 um moved a lane leaf's sinks by 0.033 ns.
set bin [expr {50 * $dbu}]
set sinks [dict create]
set leaves [dict create]
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    continue
  }
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL" || ![$clock isInputSignal]} {
    continue
  }
  if {![regexp {__s?e?df} [[$inst getMaster] getName]]} {
    continue
  }
  set net [$clock getNet]
  lassign [$inst getLocation] x y
  dict lappend sinks "[expr {$x / $bin}],[expr {$y / $bin}]" [list $x $y $net]
  dict set leaves [$net getName] $net
}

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
    if {![regexp {__(clkbuf|clkinv|buf|inv|clkdlybuf)} [[$inst getMaster] getName]]} {
      return "[$inst getName]/[[$driver getMTerm] getName]"
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# Each leaf's root
set roots [dict create]
dict for {name net} $leaves {
  dict set roots $name [clock_root $net]
}
set uses [dict create]

proc nearest_leaf {x y} {
  global sinks bin dbu roots uses
  set bx [expr {$x / $bin}]
  set by [expr {$y / $bin}]
  set penalty [expr {25 * $dbu}]

  # The root of the nearest register's leaf
  set root ""
  for {set ring 0} {$ring < 40 && $root eq ""} {incr ring} {
    set best_distance -1
    for {set i [expr {$bx - $ring}]} {$i <= $bx + $ring} {incr i} {
      for {set j [expr {$by - $ring}]} {$j <= $by + $ring} {incr j} {
        if {[dict exists $sinks "$i,$j"]} {
          foreach sink [dict get $sinks "$i,$j"] {
            lassign $sink sx sy net
            set distance [expr {abs($sx - $x) + abs($sy - $y)}]
            if {$best_distance < 0 || $distance < $best_distance} {
              set best_distance $distance
              set root [dict get $roots [$net getName]]
            }
          }
        }
      }
    }
  }
  if {$root eq ""} {
    utl::error FLW 990 "No register clock within reach of ([expr {$x / $dbu}], [expr {$y / $dbu}])"
  }

  # The leaf under that root with the nearest sink, spares counted
  set best ""
  set best_score 0
  for {set ring 0} {$ring < 60} {incr ring} {
    if {$best ne "" && $best_score <= ($ring - 1) * $bin} {
      break
    }
    for {set i [expr {$bx - $ring}]} {$i <= $bx + $ring} {incr i} {
      for {set j [expr {$by - $ring}]} {$j <= $by + $ring} {incr j} {
        if {max(abs($i - $bx), abs($j - $by)) != $ring || ![dict exists $sinks "$i,$j"]} {
          continue
        }
        foreach sink [dict get $sinks "$i,$j"] {
          lassign $sink sx sy net
          if {[dict get $roots [$net getName]] ne $root} {
            continue
          }
          set count [expr {[dict exists $uses [$net getName]] ? [dict get $uses [$net getName]] : 0}]
          set score [expr {abs($sx - $x) + abs($sy - $y) + $count * $penalty}]
          if {$best eq "" || $score < $best_score} {
            set best $net
            set best_score $score
          }
        }
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 998 "No leaf of $root within reach of ([expr {$x / $dbu}], [expr {$y / $dbu}])"
  }
  dict incr uses [$best getName]
  return $best
}

# Groups
set tie_master sky130_fd_sc_hd__conb_1
set added {}
set new_insts {}
set clock_joins {}
dict for {index cells} $groups {
  set members {}
  set tie ""
  foreach cell $cells {
    set master [$db findMaster [dict get $cell master]]
    if {$master eq "NULL"} {
      utl::error FLW 991 "No master [dict get $cell master]"
    }
    set name [dict get $cell name]
    if {[$block findInst $name] ne "NULL"} {
      utl::error FLW 992 "Instance $name already exists"
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient [dict get {N R0 FS MX S R180 FN MY} [dict get $cell orient]]
    $inst setLocation [dict get $cell x] [dict get $cell y]
    $inst setPlacementStatus PLACED
    lappend members $inst
    lappend new_insts $inst
    lappend added $name
    if {[$master getName] eq $tie_master} {
      set tie $inst
    }
  }
  if {$tie eq ""} {
    utl::error FLW 993 "Group $index has no tie cell"
  }
  set low [odb::dbNet_create $block "spare_${index}_low"]
  [$tie findITerm LO] connect $low
  mark $low
  foreach inst $members {
    if {$inst eq $tie} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "CLK"} {
        lassign [$inst getLocation] x y
        set leaf [nearest_leaf $x $y]
        $iterm connect $leaf
        mark $leaf
        lappend clock_joins [list [$inst getName] [$leaf getName]]
      } else {
        $iterm connect $low
      }
    }
  }
}
puts "Spares: [llength $new_insts] cells in [dict size $groups] groups, [llength $clock_joins] flip-flops on leaf nets"

# Fill gives way under the new cells
set removed_fill 0
set fill_by_row [dict create]
foreach inst [$block getInsts] {
  if {[string match sky130_fd_sc_hd__fill_* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    dict lappend fill_by_row $y $inst
  }
}
foreach inst $new_insts {
  set box [$inst getBBox]
  set y [$box yMin]
  if {![dict exists $fill_by_row $y]} {
    continue
  }
  set kept {}
  foreach fill [dict get $fill_by_row $y] {
    set fill_box [$fill getBBox]
    if {[$fill_box xMax] > [$box xMin] && [$fill_box xMin] < [$box xMax]} {
      odb::dbInst_destroy $fill
      incr removed_fill
    } else {
      lappend kept $fill
    }
  }
  dict set fill_by_row $y $kept
}
puts "Spares: $removed_fill fill cells give way"

# Regions
# The places are on free sites already, so the spares are not legalized:
# the legalizer moved legal spares by up to 550 um in a first trial. A spare
# inside a placement region joins the region's group, since a region's sites
# belong to its members alone.
set region_boxes {}
foreach group [$block getGroups] {
  set region [$group getRegion]
  if {$region eq "NULL"} {
    continue
  }
  foreach box [$region getBoundaries] {
    lappend region_boxes [list $group [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set joined 0
foreach inst $new_insts {
  set bounds [$inst getBBox]
  set x [expr {([$bounds xMin] + [$bounds xMax]) / 2}]
  set y [expr {([$bounds yMin] + [$bounds yMax]) / 2}]
  foreach entry $region_boxes {
    lassign $entry group x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      $group addInst $inst
      incr joined
      break
    }
  }
}
puts "Spares: $joined joined the region they lie in"
filler_placement $::env(ECO_FILL_CELLS)
global_connect

# The base has tie cells that abut others, legal without the padding that
# the legalizer is given, so the check runs without it
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
check_placement -verbose

# The leaf nets keep their wires: the router adds the branch to each new
# sink and leaves the rest as it is. Routed again whole, with every other
# wire held, the lane's leaf nets came out up to three times as long and
# their sinks arrived up to 0.112 ns later at the slow corner.

# Report, in the change list's form of revision B
set report [open $::env(SPARE_CHANGES) w]
foreach name $added {
  puts $report [list added $name [[[$block findInst $name] getMaster] getName]]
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
  if {[$block findInst $name] eq "NULL"} {
    puts $report [list filler_removed $name [lindex [dict get $base_places $name] 0]]
    incr fill_removed
  }
}
foreach name [lsort [dict keys $changed]] {
  puts $report [list net $name]
}
foreach join $clock_joins {
  puts $report [list clock_sink {*}$join]
}
close $report
puts "Spares: $fill_removed fillers removed, $fill_added added, [dict size $changed] nets to route"

write_db $::env(SPARE_DB_OUT)
write_def $::env(SPARE_DEF_OUT)
