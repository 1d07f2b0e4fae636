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
            set ::leaf_sink [list $sx $sy [expr {abs($sx - $x) + abs($sy - $y)}]]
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

# Feed buffers
# Many of the top's groups stand in channels and beside the lanes, up to
# 1.2 mm from the nearest register. A branch that long on a leaf delayed its
# sinks by up to 1.8 ns behind a one-drive leaf buffer, and by 0.5 ns behind
# stronger ones. Where the nearest sink of the chosen leaf lies more than
# SPARE_FEED_UM away, the group's flip-flops are clocked by a feed buffer
# of their own (spare_N_clkfeed, SPARE_FEED_MASTER) on the free sites
# nearest that sink, so that the leaf takes one input pin and a short
# branch, and the buffer drives the long wire.
set feed_um [expr {[info exists ::env(SPARE_FEED_UM)] ? $::env(SPARE_FEED_UM) : 0}]
set feed_master_name [expr {[info exists ::env(SPARE_FEED_MASTER)] ? $::env(SPARE_FEED_MASTER) : "sky130_fd_sc_hd__clkbuf_4"}]
set site_width [expr {round(0.46 * $dbu)}]
set row_height [expr {round(2.72 * $dbu)}]

# Free stretches of each row, from its fill cells, and the li1 and met1 of
# clock nets, which no feed buffer may sit under
set fill_runs [dict create]
if {$feed_um > 0} {
  set by_row [dict create]
  foreach inst [$block getInsts] {
    if {[string match sky130_fd_sc_hd__fill_* [[$inst getMaster] getName]]} {
      set box [$inst getBBox]
      dict lappend by_row [$box yMin] [list [$box xMin] [$box xMax] [$inst getOrient]]
    }
  }
  dict for {y fills} $by_row {
    set runs {}
    foreach fill [lsort -integer -index 0 $fills] {
      lassign $fill x0 x1 orient
      if {[llength $runs] && [lindex $runs end 1] == $x0} {
        lset runs end 1 $x1
      } else {
        lappend runs [list $x0 $x1 $orient]
      }
    }
    dict set fill_runs $y $runs
  }
  # The planned spares take their sites first
  dict for {index cells} $groups {
    foreach cell $cells {
      set width [[$db findMaster [dict get $cell master]] getWidth]
      set x [dict get $cell x]
      set y [dict get $cell y]
      if {![dict exists $fill_runs $y]} {
        continue
      }
      set runs {}
      foreach run [dict get $fill_runs $y] {
        lassign $run x0 x1 orient
        if {$x0 < $x + $width && $x < $x1} {
          if {$x0 < $x} {
            lappend runs [list $x0 $x $orient]
          }
          if {$x + $width < $x1} {
            lappend runs [list [expr {$x + $width}] $x1 $orient]
          }
        } else {
          lappend runs $run
        }
      }
      dict set fill_runs $y $runs
    }
  }
  # A feed buffer lies wholly inside a placement region or wholly out
  set feed_regions {}
  foreach group [$block getGroups] {
    set region [$group getRegion]
    if {$region ne "NULL"} {
      foreach box [$region getBoundaries] {
        lappend feed_regions [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set clock_boxes [dict create]
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} {
      continue
    }
    $shapes begin [$net getWire]
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set layer [[$via getBottomLayer] getName]
      } else {
        set layer [[$shape getTechLayer] getName]
      }
      if {$layer ni {li1 met1}} {
        continue
      }
      set box [$shape getBox]
      for {set row [expr {([$box yMin] - $row_height) / $row_height}]} {$row <= [$box yMax] / $row_height} {incr row} {
        dict lappend clock_boxes $row [list [expr {[$box xMin] - $site_width}] [expr {[$box xMax] + $site_width}]]
      }
    }
  }
}

# The left edge, row and orientation of the free place nearest (x, y) for a
# cell of the given width, with a site of room on each side
proc feed_site {x y width} {
  global fill_runs clock_boxes site_width row_height dbu feed_regions
  set best ""
  set best_distance 0
  dict for {row_y runs} $fill_runs {
    set dy [expr {abs($row_y - $y)}]
    if {$dy > 60 * $dbu || ($best ne "" && $dy >= $best_distance)} {
      continue
    }
    set blocked {}
    set row_index [expr {$row_y / $row_height}]
    if {[dict exists $clock_boxes $row_index]} {
      set blocked [dict get $clock_boxes $row_index]
    }
    foreach run $runs {
      lassign $run x0 x1 orient
      set start [expr {$x0 + $site_width}]
      set end [expr {$x1 - $site_width - $width}]
      if {$end < $start} {
        continue
      }
      set wanted [list [expr {$x - $width / 2}]]
      foreach box $blocked {
        lappend wanted [expr {[lindex $box 1]}] [expr {[lindex $box 0] - $width}]
      }
      foreach want $wanted {
        set left [expr {min(max($want, $start), $end)}]
        set left [expr {$x0 + (($left - $x0) / $site_width) * $site_width}]
        if {$left < $start} {
          incr left $site_width
        }
        if {$left > $end} {
          continue
        }
        set distance [expr {abs($left + $width / 2 - $x) + $dy}]
        if {$best ne "" && $distance >= $best_distance} {
          continue
        }
        set clear 1
        foreach box $blocked {
          if {[lindex $box 0] < $left + $width && [lindex $box 1] > $left} {
            set clear 0
            break
          }
        }
        foreach box $feed_regions {
          lassign $box rx0 ry0 rx1 ry1
          set overlaps [expr {$left < $rx1 && $left + $width > $rx0 && $row_y < $ry1 && $row_y + $row_height > $ry0}]
          set inside [expr {$rx0 <= $left && $left + $width <= $rx1 && $ry0 <= $row_y && $row_y + $row_height <= $ry1}]
          if {$overlaps && !$inside} {
            set clear 0
            break
          }
        }
        if {$clear} {
          set best [list $left $row_y $orient]
          set best_distance $distance
        }
      }
    }
  }
  return $best
}

# Takes a placed cell's stretch out of its row's free runs
proc take_site {left row_y width} {
  global fill_runs site_width
  set runs {}
  foreach run [dict get $fill_runs $row_y] {
    lassign $run x0 x1 orient
    if {$x0 <= $left && $left + $width <= $x1} {
      if {$x0 < $left - $site_width} {
        lappend runs [list $x0 [expr {$left - $site_width}] $orient]
      }
      if {$left + $width + $site_width < $x1} {
        lappend runs [list [expr {$left + $width + $site_width}] $x1 $orient]
      }
    } else {
      lappend runs $run
    }
  }
  dict set fill_runs $row_y $runs
}

# Groups
set tie_master sky130_fd_sc_hd__conb_1
set added {}
set new_insts {}
set clock_joins {}
set feeds 0
dict for {index cells} $groups {
  unset -nocomplain feed_net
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
        if {[info exists feed_net]} {
          $iterm connect $feed_net
          continue
        }
        set leaf [nearest_leaf $x $y]
        lassign $::leaf_sink sink_x sink_y sink_distance
        if {$feed_um > 0 && $sink_distance > $feed_um * $dbu} {
          set feed_master [$db findMaster $feed_master_name]
          set width [$feed_master getWidth]
          set site [feed_site $sink_x $sink_y $width]
          if {$site eq ""} {
            utl::error FLW 989 "No free site for the feed buffer of group $index near ([expr {$sink_x / $dbu}], [expr {$sink_y / $dbu}])"
          }
          lassign $site left row_y orient
          take_site $left $row_y $width
          set feed [odb::dbInst_create $block $feed_master "spare_${index}_clkfeed"]
          $feed setOrient $orient
          $feed setLocation $left $row_y
          $feed setPlacementStatus PLACED
          lappend new_insts $feed
          lappend added [$feed getName]
          set feed_net [odb::dbNet_create $block "spare_${index}_clk"]
          $feed_net setSigType CLOCK
          [$feed findITerm A] connect $leaf
          [$feed findITerm X] connect $feed_net
          $iterm connect $feed_net
          mark $leaf
          mark $feed_net
          lappend clock_joins [list [$feed getName] [$leaf getName] A]
          incr feeds
          puts "Spares: group $index clocked by [$feed getName] at ([expr {$left / $dbu}], [expr {$row_y / $dbu}]) on [$leaf getName], [expr {$sink_distance / $dbu}] um from its nearest sink"
          continue
        }
        $iterm connect $leaf
        mark $leaf
        lappend clock_joins [list [$inst getName] [$leaf getName]]
      } else {
        $iterm connect $low
      }
    }
  }
}
puts "Spares: [llength $new_insts] cells in [dict size $groups] groups, [llength $clock_joins] clock pins on leaf nets, $feeds of them feed buffers"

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
