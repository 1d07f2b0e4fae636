# Routing of revision B's changed nets in a scratch session on the patched
# DEF. The router moves wires of neighbouring nets and clock trunks unless
# they are held, so every other net is made special here, its wires and
# vias turned into special wiring that the router treats as fixed metal.
# Only the changed nets are then routed; eco/def_splice.py takes their
# wiring into the patched DEF.

read_lef $::env(REVB_TECH_LEF)
read_lef $::env(REVB_CELL_LEF)
foreach lef $::env(REVB_MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(REVB_DEF_IN)
set block [ord::get_db_block]

set routed [dict create]
set added {}
set handle [open $::env(REVB_CHANGES)]
foreach line [split [string trim [read $handle]] "\n"] {
  lassign $line kind name
  if {$kind eq "net"} {
    dict set routed $name 1
  } elseif {$kind eq "added"} {
    lappend added $name
  }
}
close $handle

# The new cells sit where fillers were, under wires that may shut in their
# pins. A net with wire or via on li1 or met1 over a new cell is routed too.
set boxes {}
foreach name $added {
  set box [[$block findInst $name] getBBox]
  lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
proc over_new_cell {x0 y0 x1 y1} {
  global boxes
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    if {$x1 > $bx0 && $x0 < $bx1 && $y1 > $by0 && $y0 < $by1} {
      return 1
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
    while {!$blocking && [$shapes next $shape]} {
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
      if {$layer in {li1 met1} && [over_new_cell [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
        set blocking 1
      }
    }
    if {$blocking} {
      dict set routed [$net getName] 1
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
set handle [open $::env(REVB_ROUTED) w]
foreach name [lsort [dict keys $routed]] {
  puts $handle "net $name"
}
close $handle

# Global and detailed routing of the changed nets, as in the flow
set_global_routing_layer_adjustment met1 0.6
set_global_routing_layer_adjustment met2 0.45
set_global_routing_layer_adjustment met3 0.2
set_global_routing_layer_adjustment met4 0.15
set_routing_layers -signal met1-met4 -clock met3-met4
global_route -congestion_iterations 30 -verbose
detailed_route -droute_end_iter 64 -verbose 1 -output_drc $::env(REVB_DRC_REPORT)

# Only the routed nets are taken from this DEF. The held wiring goes first,
# since DEF can't give a special wire of odd width in both directions, as
# some of the router's patches are.
foreach net $held_nets {
  $net destroySWires
}
write_def $::env(REVB_DEF_OUT)
