# Kit update ECO of one level, on a copy of its frozen routed database

# Views and database
define_corners slow fast
foreach liberty $::env(ECO_SLOW_LIB_FILES) {
  read_liberty -corner slow $liberty
}
foreach liberty $::env(ECO_FAST_LIB_FILES) {
  read_liberty -corner fast $liberty
}
read_db $::env(ECO_DB_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Layer capacitance of the updated technology LEF
# The database keeps the technology it was routed with, so its layers take
# the updated figures, which the wire estimates of repair read.
set handle [open $::env(KIT_TECH_LEF)]
set text [read $handle]
close $handle
set tech [[ord::get_db] getTech]
set layers_updated 0
set layer_name ""
set area ""
set edge 0
foreach line [split $text "\n"] {
  if {[regexp {^LAYER (\S+)} $line -> layer_name]} {
    set area ""
    set edge 0
  } elseif {[regexp {^\s+EDGECAPACITANCE\s+(\S+)\s*;} $line -> value]} {
    set edge $value
  } elseif {[regexp {^\s+CAPACITANCE\s+CPERSQDIST\s+(\S+)\s*;} $line -> value]} {
    set area $value
  } elseif {$layer_name ne "" && [regexp "^END $layer_name\\s*\$" $line]} {
    if {$area ne ""} {
      set layer [$tech findLayer $layer_name]
      if {$layer eq "NULL"} {
        utl::error FLW 951 "Layer $layer_name of the updated LEF is not in the database"
      }
      $layer setCapacitance $area
      $layer setEdgeCapacitance $edge
      incr layers_updated
    }
    set layer_name ""
  }
}
puts "ECO: capacitance of $layers_updated layers from $::env(KIT_TECH_LEF)"
if {$layers_updated < 6} {
  utl::error FLW 952 "Only $layers_updated layers with capacitance in $::env(KIT_TECH_LEF)"
}

# Constraints and wire values of the updated kit
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(ECO_MAX_TRANSITION)] && $::env(ECO_MAX_TRANSITION) ne ""} {
  set_max_transition $::env(ECO_MAX_TRANSITION) [current_design]
}
source $::env(KIT_SETRC)

# Banned cells
set handle [open $::env(KIT_DONT_USE)]
set banned [split [string trim [read $handle]] "\n"]
close $handle
if {[llength $banned] == 0} {
  utl::error FLW 953 "No banned cell in $::env(KIT_DONT_USE)"
}
set_dont_use [concat $banned $::env(ECO_DONT_USE)]

# Step procedures of the layout tool: opening the edit, routing it, repair
source $::env(ECO_STEPS_TCL)

# Frozen places and statuses, to lock every unchanged cell later
set frozen_status {}
foreach inst [$block getInsts] {
  dict set frozen_status [$inst getName] \
    [list [$inst getPlacementStatus] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
# Clock stages of the banned tree cells on the frozen wires
# Each stage is timed under the updated kit before any edit, so that the
# replacements can be sized to the frozen stage delay below.
proc tree_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        return $net
      }
    }
  }
  return NULL
}

proc pin_time {pin edge} {
  return [get_property $pin arrival_max_$edge]
}

# The edge at a tree net that becomes the registers' rising edge: the first
# load is followed down the tree, and each inverter on the way flips it
proc sink_edge {net} {
  set edge rise
  for {set depth 0} {$depth < 40} {incr depth} {
    set next NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set next $iterm
        break
      }
    }
    if {$next eq "NULL"} {
      return $edge
    }
    set inst [$next getInst]
    set output [tree_output $inst]
    if {$output eq "NULL"} {
      return $edge
    }
    if {[string match *inv* [[$inst getMaster] getName]]} {
      set edge [expr {$edge eq "rise" ? "fall" : "rise"}]
    }
    set net $output
  }
  return $edge
}

proc other_edge {edge} {
  return [expr {$edge eq "rise" ? "fall" : "rise"}]
}

proc stage_pins {inst} {
  set cell [get_cells [$inst getName]]
  set input [get_pins -of_objects $cell -filter "direction == input"]
  set loads [get_pins -of_objects [get_nets [[tree_output $inst] getName]] -filter "direction == input"]
  return [list $input $loads]
}

eco_extract
set frozen_input {}
set frozen_load {}
set frozen_edge {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $banned || [tree_output $inst] eq "NULL"} {
    continue
  }
  lassign [stage_pins $inst] input loads
  set edge [sink_edge [tree_output $inst]]
  dict set frozen_edge [$inst getName] $edge
  set input_edge [expr {[string match *inv* [[$inst getMaster] getName]] ? [other_edge $edge] : $edge}]
  dict set frozen_input [$inst getName] [pin_time $input $input_edge]
  foreach load $loads {
    dict set frozen_load [get_full_name $load] [pin_time $load $edge]
  }
}
puts "ECO: [dict size $frozen_input] banned tree cells timed on the frozen wires"

eco_open

# Replacements
# A banned buffer or inverter gives way in place to the strongest allowed
# cell of its kind, which is narrower, so nothing moves. The banned logic
# cells become two allowed cells of the same function, named after them.
proc master {name} {
  set found [[ord::get_db] findMaster $name]
  if {$found eq "NULL"} {
    utl::error FLW 954 "No cell $name"
  }
  return $found
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 955 "[$inst getName] has no pin $pin"
  }
  return [$iterm getNet]
}

proc new_cell {cell name inst offset} {
  set block [ord::get_db_block]
  set created [odb::dbInst_create $block [master $cell] $name]
  lassign [$inst getLocation] x y
  $created setOrient [$inst getOrient]
  $created setLocation [expr {$x + $offset}] $y
  $created setPlacementStatus PLACED
  return $created
}

proc connect {inst pin net} {
  if {$net ne "NULL"} {
    [$inst findITerm $pin] connect $net
  }
}

# Two-stage form of a banned logic cell: first cell, its inputs, the
# second cell, its other input, and the pin names of the two outputs
proc split_cell {inst first first_pins second second_pin first_out second_out} {
  set block [ord::get_db_block]
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  set output [expr {[dict exists $nets X] ? [dict get $nets X] : [dict get $nets Y]}]
  set width [[$inst getMaster] getWidth]
  set middle [odb::dbNet_create $block "${name}_eco_net"]

  set stage1 [new_cell $first "${name}_eco_0" $inst 0]
  foreach {to from} $first_pins {
    connect $stage1 $to [dict get $nets $from]
  }
  connect $stage1 $first_out $middle
  set stage2 [new_cell $second "${name}_eco_1" $inst [expr {$width / 2}]]
  connect $stage2 A $middle
  connect $stage2 B [dict get $nets $second_pin]
  connect $stage2 $second_out $output
  odb::dbInst_destroy $inst
  return [list "${name}_eco_0" "${name}_eco_1"]
}

# An inverter of the clock tree takes inv_12 too, which the tree builder
# already uses beside clkinv_16, since clkinv_8 has half the drive and would
# delay every sink below it. A clkbuf_16 with one load, a stage of the
# top's trunk, takes buf_12 for the same reason: with clkbuf_8 in each stage
# the far leaves of the top came 0.54 ns late at the slow corner.
set in_place {
  buf_16 buf_12
  bufbuf_16 buf_12
  bufinv_16 inv_12
  inv_16 inv_12
  clkinv_16 inv_12
  clkbuf_16 buf_12
}

# A banned cell of the clock tree that drives two or more loads becomes two
# cells of half its drive side by side, each driving the loads on its own
# side, so that everything below keeps its arrival. A sink then stays under
# the same place in the tree, on the frozen leaf net or on the half of it
# that the second cell drives. A cell with one load takes the replacement in
# place.
set tree_halves {
  clkbuf_16 clkbuf_8
  clkinv_16 clkinv_8
  inv_16 inv_8
  buf_16 buf_8
}

proc split_tree_cell {inst cell out_pin} {
  set block [ord::get_db_block]
  set name [$inst getName]
  set output [pin_net $inst $out_pin]
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  $inst swapMaster [master $cell]

  # Loads ordered along the wider side of their spread, halves apart
  set xs {}
  set ys {}
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set keyed {}
  foreach iterm $loads {
    lappend keyed [list [lindex [[$iterm getInst] getLocation] $axis] $iterm]
  }
  set keyed [lsort -integer -index 0 $keyed]
  set half [expr {[llength $keyed] / 2}]

  set second [new_cell $cell "${name}_eco_0" $inst [[$inst getMaster] getWidth]]
  connect $second A [pin_net $inst A]
  set net [odb::dbNet_create $block "${name}_eco_net"]
  $net setSigType CLOCK
  connect $second $out_pin $net
  foreach entry [lrange $keyed $half end] {
    set iterm [lindex $entry 1]
    $iterm disconnect
    $iterm connect $net
  }
  return [list "${name}_eco_0"]
}

# Whether a cell of the clock tree drives two or more loads
proc drives_tree {inst out_pin} {
  set output [[$inst findITerm $out_pin] getNet]
  if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} {
    return 0
  }
  set loads 0
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return [expr {$loads >= 2}]
}

set prefix sky130_fd_sc_hd__
set replaced {}
set new_cells {}
set tree_cells {}
foreach inst [$block getInsts] {
  set cell [[$inst getMaster] getName]
  if {$cell ni $banned} {
    continue
  }
  set kind [string range $cell [string length $prefix] end]
  set drive [lindex [split $kind _] end]
  set family [join [lrange [split $kind _] 0 end-1] _]
  set strength [expr {$drive in {2 4} ? $drive : 1}]
  set name [$inst getName]
  if {[dict exists $tree_halves $kind]} {
    set out_pin [expr {[string match *inv* $kind] ? "Y" : "X"}]
    if {[drives_tree $inst $out_pin]} {
      set half_cell $prefix[dict get $tree_halves $kind]
      set made [split_tree_cell $inst $half_cell $out_pin]
      lappend tree_cells [list $name $name] [list [lindex $made 0] $name]
      lappend replaced [list $name $cell "$half_cell+$half_cell"]
      lappend new_cells {*}$made
      continue
    }
  }
  if {[dict exists $in_place $kind]} {
    if {[dict exists $frozen_input $name]} {
      lappend tree_cells [list $name $name]
    }
    $inst swapMaster [master $prefix[dict get $in_place $kind]]
    lappend replaced [list $name $cell $prefix[dict get $in_place $kind]]
    continue
  }
  switch $family {
    xor3 {
      set made [split_cell $inst ${prefix}xor2_1 {A A B B} ${prefix}xor2_$strength C X X]
    }
    xnor3 {
      set made [split_cell $inst ${prefix}xor2_1 {A A B B} ${prefix}xnor2_$strength C X Y]
    }
    a2111o {
      set made [split_cell $inst ${prefix}a211o_1 {A1 A1 A2 A2 B1 B1 C1 C1} ${prefix}or2_$strength D1 X X]
    }
    a2111oi {
      set made [split_cell $inst ${prefix}a211o_1 {A1 A1 A2 A2 B1 B1 C1 C1} ${prefix}nor2_$strength D1 X Y]
    }
    mux4 {
      utl::error FLW 956 "$name: mux4 has no replacement here yet"
    }
    default {
      utl::error FLW 957 "$name: no replacement for $cell"
    }
  }
  lappend replaced [list $name $cell [join [lmap part $made { [[$block findInst $part] getMaster] getName }] +]]
  lappend new_cells {*}$made
}
puts "ECO: [llength $replaced] banned instances replaced, [llength $new_cells] new cells"

# Legal places for the new cells alone
# Every cell of the frozen database is locked while the new ones are
# legalized, so that untouched cells keep their places.
proc lock_frozen {frozen_status} {
  set block [ord::get_db_block]
  set locked 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $frozen_status $name] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      incr locked
    }
  }
  return $locked
}

proc unlock_frozen {frozen_status} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $frozen_status $name] && [$inst getPlacementStatus] eq "LOCKED"
        && [lindex [dict get $frozen_status $name] 0] eq "PLACED"} {
      $inst setPlacementStatus PLACED
    }
  }
}

remove_fillers
puts "ECO: [lock_frozen $frozen_status] frozen cells locked"
detailed_placement
unlock_frozen $frozen_status
check_placement

# Routing of the changed nets, then repair under the updated RC with the
# frozen cells locked, so that repair buffers and resizes only where there
# is room beside them
eco_route

# Stage delays of the tree held to the frozen ones
# A half-drive pair or a weaker cell changes the delay of its stage, and the
# change adds up along the tree. Each replacement, earliest stage first, takes
# the allowed size whose stage delay (its input to its loads, on the edge
# that reaches the registers as their rising edge) comes nearest the frozen
# one at the slow corner. This runs on the routed edit, and again once the
# untouched cells are back in place.
set tree_sizes {
  inv {inv_2 inv_4 inv_6 inv_8 inv_12 clkinv_2 clkinv_4 clkinv_8}
  buf {clkbuf_2 clkbuf_4 clkbuf_8 buf_4 buf_6 buf_8 buf_12}
}

proc stage_change {inst frozen_name} {
  global frozen_input frozen_load frozen_edge
  lassign [stage_pins $inst] input loads
  set edge [dict get $frozen_edge $frozen_name]
  set input_edge [expr {[string match *inv* [[$inst getMaster] getName]] ? [other_edge $edge] : $edge}]
  set now 0.0
  set before 0.0
  set count 0
  foreach load $loads {
    set load_name [get_full_name $load]
    if {![dict exists $frozen_load $load_name]} {
      continue
    }
    set now [expr {$now + [pin_time $load $edge]}]
    set before [expr {$before + [dict get $frozen_load $load_name]}]
    incr count
  }
  if {$count == 0} {
    return 0.0
  }
  return [expr {($now - $before) / $count - ([pin_time $input $input_edge] - [dict get $frozen_input $frozen_name])}]
}

proc match_tree {} {
  global tree_cells frozen_input tree_sizes prefix
  set block [ord::get_db_block]
  set ordered [lsort -real -index 0 [lmap entry $tree_cells {
    list [dict get $frozen_input [lindex $entry 1]] {*}$entry
  }]]
  set resized 0
  set worst_before 0.0
  set worst_after 0.0
  foreach entry $ordered {
    lassign $entry start name frozen_name
    set inst [$block findInst $name]
    set kind [string range [[$inst getMaster] getName] [string length $prefix] end]
    set family [expr {[string match *inv* $kind] ? "inv" : "buf"}]
    set first [stage_change $inst $frozen_name]
    set best [list [expr {abs($first)}] $kind]
    foreach size [dict get $tree_sizes $family] {
      $inst swapMaster [master $prefix$size]
      set change [expr {abs([stage_change $inst $frozen_name])}]
      if {$change < [lindex $best 0]} {
        set best [list $change $size]
      }
    }
    $inst swapMaster [master $prefix[lindex $best 1]]
    if {[lindex $best 1] ne $kind} {
      incr resized
    }
    set worst_before [expr {max($worst_before, abs($first))}]
    set worst_after [expr {max($worst_after, [lindex $best 0])}]
  }
  puts [format "ECO: %d of %d tree replacements resized, worst stage delay change %.3f ns before, %.3f ns after" \
    $resized [llength $ordered] $worst_before $worst_after]
}

# Final cells of each replacement, for the record
proc replacement_record {replaced} {
  set block [ord::get_db_block]
  set record {}
  foreach entry $replaced {
    lassign $entry name cell
    set made [lmap part [list $name "${name}_eco_0" "${name}_eco_1"] {
      if {[$block findInst $part] eq "NULL"} continue
      set part
    }]
    lappend record [list $name $cell [join [lmap part $made { [[$block findInst $part] getMaster] getName }] +]]
  }
  return $record
}

eco_open
match_tree

remove_fillers
lock_frozen $frozen_status
detailed_placement
unlock_frozen $frozen_status
check_placement
eco_route
eco_repair

# Untouched cells back to their frozen places
# Repair legalizes the cells it resizes or adds and may push a neighbour
# aside. Each cell that keeps its frozen name and size goes back to its
# frozen place and is locked, the changed cells are legalized around them,
# and their nets are routed again.
proc restore_untouched {frozen_status} {
  set block [ord::get_db_block]
  set moved 0
  set locked 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $frozen_status $name]} {
      continue
    }
    lassign [dict get $frozen_status $name] status cell location orient
    if {$status ne "PLACED" || [[$inst getMaster] getName] ne $cell} {
      continue
    }
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
      $inst setOrient $orient
      $inst setLocation {*}$location
      incr moved
    }
    $inst setPlacementStatus LOCKED
    incr locked
  }
  return [list $moved $locked]
}

eco_open
lassign [restore_untouched $frozen_status] moved locked
puts "ECO: $moved untouched cells put back, $locked locked"
remove_fillers
detailed_placement
eco_route
eco_open
match_tree
detailed_placement
eco_route

# A last repair with every untouched cell locked, for what the move back
# cost
eco_repair
unlock_frozen $frozen_status

# Fill and supplies
filler_placement $::env(ECO_FILL_CELLS)
global_connect
check_placement

# Record of the replacements
set handle [open $::env(ECO_REPORT) w]
foreach entry [replacement_record $replaced] {
  puts $handle [join $entry " "]
}
close $handle

write_db $::env(ECO_DB_OUT)
write_sdc $::env(ECO_SDC_OUT)
