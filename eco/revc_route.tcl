# Routing of an ECO's changed nets in a scratch session on the patched DEF,
# as for revision B. The router moves wires of neighbouring nets and clock
# trunks unless they are held, so every other net is made special here, its
# wires and vias turned into special wiring that the router treats as fixed
# metal. Only the changed nets are then routed; eco/def_splice.py takes
# their wiring into the patched DEF. A held net that a routed net could not
# pass in an earlier round is named in the release list and routed too.
#
# It runs in two stages. The first routes the new and changed nets whole,
# with the spare flip-flops' clock pins off their leaf nets. The second,
# on the first one's result, routes the leaf nets that take those pins as
# one incremental edit, in which the router keeps their wires and adds the
# branches. Both at once at the top left the router with 1,192 violations.
set stage $::env(REVC_ROUTE_STAGE)

read_lef $::env(REVC_TECH_LEF)
read_lef $::env(REVC_CELL_LEF)
foreach lef $::env(REVC_MACRO_LEFS) {
  read_lef $lef
}
foreach liberty $::env(ECO_SLOW_LIB_FILES) {
  read_liberty $liberty
}
read_def $::env(REVC_DEF_IN)
set block [ord::get_db_block]

# The constraints let the global router weigh nets by their slack
read_sdc $::env(ECO_SDC)

# Nets of the lane's port paths, which must keep their wiring
set protected [dict create]
if {[info exists ::env(REVC_PROTECTED)] && $::env(REVC_PROTECTED) ne ""} {
  set handle [open $::env(REVC_PROTECTED)]
  foreach line [split [string trim [read $handle]] "\n"] {
    dict set protected $line 1
  }
  close $handle
}
# A held net of a clock tree above its leaves is never routed again either,
# so that the tree's wires and layers stay as the flow built them. A leaf
# net, which drives clock pins of registers and blocks alone, may be.
# Revision D, like revision B, lets every tree net be routed again
# (REVC_HOLD_TREES=0).
proc protected {name} {
  global protected block
  if {[dict exists $protected [string map {\\ {}} $name]]} {
    return 1
  }
  if {[info exists ::env(REVC_HOLD_TREES)] && $::env(REVC_HOLD_TREES) eq "0"} {
    return 0
  }
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
    return 0
  }
  # A spare's feed buffer on a leaf leaves it a leaf
  foreach iterm [$net getITerms] {
    if {[string match spare_* [[$iterm getInst] getName]]} {
      continue
    }
    if {[$iterm isInputSignal] && ![[[$iterm getInst] getMaster] isBlock]
        && ![regexp {__(s?e?dfx|s?e?dfr|s?e?dfs|dlx|dlr)} [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

set routed [dict create]
set added {}
set clock_sinks {}
set changed_nets {}
set released {}
set handle [open $::env(REVC_RELEASE)]
foreach line [split [string trim [read $handle]] "\n"] {
  if {$line ne ""} {
    set net [$block findNet $line]
    if {$net eq "NULL"} {
      utl::error FLW 994 "Released net $line is not in the design"
    }
    if {[protected $line]} {
      puts "Held: $line of a port path or a clock tree stays as it is"
      continue
    }
    lappend released $line
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
close $handle
set handle [open $::env(REVC_CHANGES)]
foreach line [split [string trim [read $handle]] "\n"] {
  lassign $line kind name
  if {$kind eq "net"} {
    lappend changed_nets $name
  } elseif {$kind eq "clock_sink"} {
    # instance, leaf net and pin (CLK, or A of a feed buffer)
    set pin [expr {[llength $line] > 3 ? [lindex $line 3] : "CLK"}]
    lappend clock_sinks [list {*}[lrange $line 1 2] $pin]
  } elseif {$kind eq "added"} {
    lappend added $name
  }
}
close $handle

# The nets of this stage; in the first, the spare flip-flops' clock pins
# come off their leaf nets, which are then held with the rest
set leaf_names [lsort -unique [lmap pair $clock_sinks {lindex $pair 1}]]
if {$stage eq "nets"} {
  foreach name $changed_nets {
    if {$name ni $leaf_names} {
      dict set routed $name 1
    }
  }
  set spare_clock_pins {}
  foreach pair $clock_sinks {
    set iterm [[$block findInst [lindex $pair 0]] findITerm [lindex $pair 2]]
    lappend spare_clock_pins [list $iterm [$iterm getNet]]
    $iterm disconnect
  }
  set clock_sinks {}
} elseif {$stage eq "leaves"} {
  set routed [dict create]
  foreach name $leaf_names {
    dict set routed $name 1
  }
  # The first stage's nets may pass over a spare flip-flop's clock pin,
  # which was off its net there: a net with li1 or met1 on such a pin is
  # routed again
  set added [lsort -unique [lmap pair $clock_sinks {lindex $pair 0}]]
} else {
  utl::error FLW 999 "Unknown routing stage $stage"
}
foreach name $released {
  dict set routed $name 1
  if {$stage eq "nets" && $name in $leaf_names} {
    foreach pair $spare_clock_pins {
      lassign $pair iterm leaf
      if {[$leaf getName] eq $name && [$iterm getNet] eq "NULL"} {
        $iterm connect $leaf
      }
    }
  }
}

# The new cells sit where fillers were, under wires that may shut in their
# pins. A net with wire or via on li1 or met1 over a new cell is routed too,
# as is one within 3 um of a spot where two routed nets met in an earlier
# round.
set boxes {}
set dbu [$block getDbUnitsPerMicron]
if {$stage eq "leaves"} {
  # Only what lies on a new clock pin, with half a micron round it: taking
  # every net over the spare flip-flops and feed buffers rerouted 531 nets
  # of the 105 MHz top again and released 2,451 in all through the
  # violations that followed, and a path that crossed them lost 0.6 ns
  set margin [expr {$dbu / 2}]
  foreach pair $clock_sinks {
    lassign $pair inst_name net_name pin
    set box [[[$block findInst $inst_name] findITerm $pin] getBBox]
    lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
} else {
  foreach name $added {
    set box [[$block findInst $name] getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set spots {}
if {[file exists $::env(REVC_HOTSPOTS)]} {
  set handle [open $::env(REVC_HOTSPOTS)]
  foreach line [split [string trim [read $handle]] "\n"] {
    if {$line ne ""} {
      lassign $line x0 y0 x1 y1
      lappend spots [list [expr {round(($x0 - 3) * $dbu)}] [expr {round(($y0 - 3) * $dbu)}] \
        [expr {round(($x1 + 3) * $dbu)}] [expr {round(($y1 + 3) * $dbu)}]]
    }
  }
  close $handle
}
# 1 over a new cell, 2 near a hot spot alone, 0 elsewhere
proc over_new_cell {x0 y0 x1 y1} {
  global boxes spots
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    if {$x1 > $bx0 && $x0 < $bx1 && $y1 > $by0 && $y0 < $by1} {
      return 1
    }
  }
  foreach box $spots {
    lassign $box bx0 by0 bx1 by1
    if {$x1 > $bx0 && $x0 < $bx1 && $y1 > $by0 && $y0 < $by1} {
      return 2
    }
  }
  return 0
}
# A held clock net keeps new wires off its tracks on met2 to met4. The router
# applies a net's non-default spacing only to the nets that it routes, and
# new wires beside the trees' wires at the least spacing slowed a branch of
# core_clk by 0.12 ns at the slow corner in a first trial. The held wires are
# made wider by the rule's extra spacing, and by one pitch at least.
proc held_margin {net layer} {
  if {[$net getSigType] ne "CLOCK" || [$layer getName] ni {met2 met3 met4}} {
    return 0
  }
  set margin [$layer getPitch]
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL"} {
    set layer_rule [$rule getLayerRule $layer]
    if {$layer_rule ne "NULL"} {
      set margin [expr {max($margin, [$layer_rule getSpacing] - [$layer getSpacing])}]
    }
  }
  return $margin
}

# Held nets
set held 0
set held_nets {}
set released 0
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $routed [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set bounds [$wire getBBox]
  if {[over_new_cell [$bounds xMin] [$bounds yMin] [$bounds xMax] [$bounds yMax]]} {
    set blocking 0
    $shapes begin $wire
    while {$blocking != 1 && [$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set layer [[$via getBottomLayer] getName]
      } else {
        set layer [[$shape getTechLayer] getName]
      }
      set box [$shape getBox]
      if {$layer in {li1 met1}} {
        set kind [over_new_cell [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {$kind == 1 || ($kind == 2 && $blocking == 0)} {
          set blocking $kind
        }
      }
    }
    if {$blocking == 1 && [protected [$net getName]]} {
      utl::error FLW 996 "Net [$net getName] of a port path or a clock tree shuts in a new cell's pins"
    }
    if {$blocking && ![protected [$net getName]]} {
      dict set routed [$net getName] 1
      # A leaf net that shuts in a new cell's pins is routed whole in the
      # first stage, with its spares' clock pins back on it
      if {$stage eq "nets" && [$net getName] in $leaf_names} {
        foreach pair $spare_clock_pins {
          lassign $pair iterm leaf
          if {$leaf eq $net && [$iterm getNet] eq "NULL"} {
            $iterm connect $net
          }
        }
      }
      odb::dbWire_destroy $wire
      incr released
      continue
    }
  }
  set special [odb::dbSWire_create $net ROUTED]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lassign [$shape getViaXY] x y
      odb::dbSBox_create $special $via $x $y NONE
    } else {
      set box [$shape getBox]
      set layer [$shape getTechLayer]
      set extra [held_margin $net $layer]
      odb::dbSBox_create $special $layer [expr {[$box xMin] - $extra}] [expr {[$box yMin] - $extra}] \
        [expr {[$box xMax] + $extra}] [expr {[$box yMax] + $extra}] NONE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  lappend held_nets $net
  incr held
}
puts "Held nets: $held; nets to route: [dict size $routed], $released of them over new cells"
set handle [open $::env(REVC_ROUTED) w]
foreach name [lsort [dict keys $routed]] {
  puts $handle "net $name"
}
close $handle

# Global and detailed routing of the changed nets
# Every held wire is an obstacle to the global router already, so the
# flow's layer adjustments, which keep room for wires that are not routed
# yet, are taken at half. With the full adjustments the top's first trial
# left 773 gcell edges over by one to three tracks around the spares in the
# crowded channels; the detailed router settles such overflow, and each
# round's violations decide.
set_global_routing_layer_adjustment met1 0.3
set_global_routing_layer_adjustment met2 0.22
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.08

# Clock nets may use every layer that their kept wires use. Held to met1
# and met2, the leaf nets lost their upper segments in the incremental
# route and their sinks arrived up to 0.041 ns later at the slow corner.
set_routing_layers -signal met1-met4 -clock met1-met4

# The first stage routes its nets whole. The second is one incremental
# edit, made again inside the session: the new clock pins are taken off and
# put back, and any net released in an earlier round has one pin taken off
# and put back. The leaf nets keep their wires, and the router goes on from
# them.
if {$stage eq "nets"} {
  global_route -congestion_iterations 30 -allow_congestion -verbose
} else {
  set joins {}
  foreach pair $clock_sinks {
    lassign $pair inst_name net_name pin
    set iterm [[$block findInst $inst_name] findITerm $pin]
    set net [$block findNet $net_name]
    if {[$iterm getNet] ne $net} {
      utl::error FLW 997 "$inst_name/$pin is not on $net_name"
    }
    $iterm disconnect
    lappend joins [list $iterm $net]
  }
  global_route -start_incremental -congestion_iterations 30 -allow_congestion
  foreach join $joins {
    lassign $join iterm net
    $iterm connect $net
  }
  foreach name [dict keys $routed] {
    if {$name in $leaf_names} {
      continue
    }
    set net [$block findNet $name]
    set iterm [lindex [$net getITerms] 0]
    if {$iterm ne ""} {
      $iterm disconnect
      $iterm connect $net
    }
  }
  global_route -end_incremental -congestion_iterations 30 -allow_congestion -verbose
}
source $::env(ECO_ROUTE_TCL)
eco_detailed_route $::env(REVC_DRC_REPORT)

# Only the routed nets are taken from this DEF. The held wiring goes first,
# since DEF can't give a special wire of odd width in both directions, as
# some of the router's patches are.
foreach net $held_nets {
  $net destroySWires
}
# The spare flip-flops' clock pins go back onto their leaf nets, so that
# each net keeps its pins in the splice; the second stage adds their wires
if {$stage eq "nets"} {
  foreach pair $spare_clock_pins {
    lassign $pair iterm net
    if {[$iterm getNet] eq "NULL"} {
      $iterm connect $net
    }
  }
}
write_def $::env(REVC_DEF_OUT)
