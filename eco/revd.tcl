# Revision D: the stop rule's and the lock threshold's patch copied into a
# copy of revision B's routed database, as revision B's patch was. Registers
# that the patch drops leave their chains, and nets into the SRAMs' address
# and mask pins that are slower than the views allow get buffers. Only the
# new cells are legalized, every net whose pins changed loses its wires, and
# eco/revc_route.tcl routes those nets with all other wiring held.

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
source $::env(ECO_EXTRACT_TCL)

# SRAM address and mask pins
# This revision's SRAM views hold addr0, addr1 and wmask0 to 0.5 ns, the
# views' own limit for their other inputs. The base's wires are extracted,
# and each pin that they bring in slower than the target gets a buffer of
# its own beside it, so that only a short wire is left to drive. Repair on
# placement estimates in a first trial left six pins at up to 0.66 ns.
extract_for_timing $::env(KIT_RCX_MAX)
set slow_sram_pins {}
foreach pin [get_pins -quiet {*/u_macro/addr0[*] */u_macro/addr1[*] */u_macro/wmask0[*]}] {
  set slew [get_property $pin slew_max]
  if {$slew > $::env(REVD_SRAM_SLEW)} {
    lappend slow_sram_pins [list [sta::sta_to_db_pin $pin] $slew]
  }
}
puts "Revision D: [llength $slow_sram_pins] SRAM address and mask pins over $::env(REVD_SRAM_SLEW) ns in the base"

# Base state, for the report of what moved
set base_places [dict create]
foreach inst [$block getInsts] {
  dict set base_places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Patch
set handle [open $::env(REVD_PATCH)]
set entries [split [string trim [read $handle]] "\n"]
close $handle

# Names of the patch's cells and nets in the database
proc patch_name {name} {
  set slash [string last / $name]
  return "[string range $name 0 $slash]revd[string range $name [expr {$slash + 1}] end]"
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
set chained {}
set unchained {}

# Chain of a scan register: its scan output is followed to the next scan
# input, through the buffers and inverters that repair put between them and
# through the lanes' chains, up to the gate and buffer of the top's
# scan_out port
proc is_scan_buffer {inst} {
  return [regexp {__(buf|bufbuf|bufinv|clkbuf|clkdlybuf4s[0-9]+|dlygate4sd[0-9]|dlymetal6s[0-9]s|inv|clkinv|clkinvlp)_} [[$inst getMaster] getName]]
}
proc chain_step {net} {
  set frontier [list $net]
  for {set depth 0} {$depth < 16 && [llength $frontier] > 0} {incr depth} {
    set buffered {}
    foreach net $frontier {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
          return [list port [$bterm getName]]
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set load [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {[[$load getMaster] isBlock]} {
          if {[regexp {^scan_in\[(\d+)\]$} $pin -> index]} {
            return [list net [[$load findITerm "scan_out\[$index\]"] getNet]]
          }
        } elseif {$pin eq "SCD"} {
          return [list net [[$load findITerm Q] getNet]]
        } elseif {($pin eq "A" && [is_scan_buffer $load]) || [string match scan_out_gate_* [$load getName]]} {
          set output [$load findITerm X]
          if {$output eq "NULL"} {
            set output [$load findITerm Y]
          }
          set output [$output getNet]
          if {$output ne "NULL"} {
            lappend buffered $output
          }
        }
      }
    }
    set frontier $buffered
  }
  return {}
}
proc chain_port {inst} {
  set net [[$inst findITerm Q] getNet]
  for {set step 0} {$step < 20000} {incr step} {
    set next [chain_step $net]
    if {[llength $next] == 0} {
      break
    }
    lassign $next kind value
    if {$kind eq "port"} {
      return $value
    }
    set net $value
  }
  utl::error FLW 990 "No scan_out port behind [$inst getName]"
}

# Register names
# Synthesis names a register by its reset and enable type too, so a register
# whose type changed, or whose logic synthesis now maps otherwise, comes
# with a new name. The database's register of the same signal takes it.
set handle [open $::env(REVD_REGISTER_LIST)]
set synth_names [dict create]
set by_signal [dict create]
foreach name [split [string trim [read $handle]] "\n"] {
  dict set synth_names $name 1
  set dollar [string first "\$" $name]
  if {$dollar > 0} {
    dict lappend by_signal [string range $name 0 $dollar] $name
  }
}
close $handle
set renamed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $synth_names $name] || ![regexp {__s?e?dfx} [[$inst getMaster] getName]]} {
    continue
  }
  set dollar [string first "\$" $name]
  if {$dollar <= 0} {
    continue
  }
  set signal [string range $name 0 $dollar]
  if {![dict exists $by_signal $signal]} {
    continue
  }
  set candidates [dict get $by_signal $signal]
  if {[llength $candidates] != 1} {
    utl::error FLW 994 "[llength $candidates] registers of the patched netlist for $name"
  }
  set new_name [lindex $candidates 0]
  if {[$block findInst $new_name] ne "NULL"} {
    utl::error FLW 995 "$new_name is in revision B already"
  }
  lappend renamed [list $name $new_name]
  $inst rename $new_name
  dict set base_places $new_name [dict get $base_places $name]
  dict unset base_places $name
}
puts "Revision D: [llength $renamed] registers renamed to the patched netlist's names"

# New registers
# Each becomes the scan twin of its cell, clocked from the leaf net of the
# register it follows in its chain, and stitched in behind it.
set after [$block findInst $::env(REVD_CHAIN_AFTER)]
if {$after eq "NULL"} {
  utl::error FLW 972 "No register $::env(REVD_CHAIN_AFTER) to stitch behind"
}
set after_port [chain_port $after]
set clock_net [[$after findITerm CLK] getNet]
set enable_net [[$after findITerm SCE] getNet]
set chain_net [[$after findITerm Q] getNet]
set successor ""
foreach iterm [$chain_net getITerms] {
  if {[[$iterm getMTerm] getName] eq "SCD"} {
    if {$successor ne ""} {
      utl::error FLW 973 "Net [$chain_net getName] feeds two scan inputs"
    }
    set successor $iterm
  }
}
if {$successor eq ""} {
  utl::error FLW 974 "[$after getName] has no successor in its chain"
}

set new_registers {}
foreach entry $entries {
  lassign $entry kind name master
  if {$kind ne "register" || [$block findInst $name] ne "NULL"} {
    continue
  }
  if {![regsub {^sky130_fd_sc_hd__(e?)dfxtp_\d+$} $master {sky130_fd_sc_hd__s\1dfxtp_1} scan_master]} {
    utl::error FLW 975 "No scan twin for $master of $name"
  }
  set inst [odb::dbInst_create $block [$db findMaster $scan_master] $name]
  $inst setLocation {*}[$after getLocation]
  [$inst findITerm CLK] connect $clock_net
  [$inst findITerm SCE] connect $enable_net
  mark $clock_net
  mark $enable_net
  lappend new_registers $inst
  lappend added $name
  lappend chained [list $name $after_port]
}

# Chain 15: after, new registers in patch order, successor
set previous $chain_net
foreach inst $new_registers {
  [$inst findITerm SCD] connect $previous
  mark $previous
  set output [odb::dbNet_create $block "[$inst getName]_q"]
  [$inst findITerm Q] connect $output
  set previous $output
}
if {[llength $new_registers] > 0} {
  $successor disconnect
  $successor connect $previous
  mark $chain_net
  mark $previous
}

# Leaves: register outputs and ports
# Each leaf reaches the patch through a buffer of its own beside its driver,
# so that the patch's wires load no kept net. Without them the first trial
# hung the patch on u_sched/done's net, whose clock-to-output grew to 3.1 ns.
set nets [dict create]
set leaf_buffers {}
proc leaf_buffer {net name x y} {
  global db block leaf_buffers
  set buffer [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__buf_2] [patch_name "${name}_leafbuf"]]
  set output [odb::dbNet_create $block [patch_name "${name}_leaf"]]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  $buffer setLocation $x $y
  mark $net
  mark $output
  lappend leaf_buffers $buffer
  return $output
}
foreach entry $entries {
  lassign $entry kind name
  if {$kind eq "leaf"} {
    lassign $entry kind name inst_name pin
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      utl::error FLW 976 "Leaf $inst_name of the patch is not in the database"
    }
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      utl::error FLW 977 "$inst_name/$pin has no net"
    }
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    dict set nets $name [leaf_buffer $net $name $x $y]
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
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    dict set nets $name [leaf_buffer $net $name $x $y]
  }
}

# Nets that the base has already: the patch reads them behind a buffer too
set plain_nets [dict create]
foreach net [$block getNets] {
  dict set plain_nets [string map {\\ {}} [$net getName]] $net
}
set matched 0
foreach entry $entries {
  lassign $entry kind name base_name
  if {$kind ne "match"} {
    continue
  }
  if {![dict exists $plain_nets $base_name]} {
    utl::error FLW 996 "Net $base_name of revision B, matched to $name, is not in the database"
  }
  set net [dict get $plain_nets $base_name]
  set driver "NULL"
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "NULL"} {
    utl::error FLW 997 "Net $base_name of revision B has no driving cell"
  }
  set box [$driver getBBox]
  dict set nets $name [leaf_buffer $net $name [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  incr matched
}
puts "Revision D: $matched nets of the patch taken from revision B"

proc patch_net {name} {
  global nets block
  if {![dict exists $nets $name]} {
    dict set nets $name [odb::dbNet_create $block [patch_name $name]]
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

# Changed registers take the patch's nets
set old_nets {}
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

# Registers that the patch drops
# Their data and enable cones go with the dead logic below. What still
# reads one afterwards must be its chain, which then takes its scan input.
set dropped {}
foreach pattern $::env(REVD_DROPPED) {
  set found 0
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend dropped $inst
      incr found
    }
  }
  if {$found == 0} {
    utl::error FLW 991 "No register of revision B matches $pattern"
  }
}
foreach inst $dropped {
  lappend unchained [list [$inst getName] [chain_port $inst]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {D DE} && $net ne "NULL"} {
      $iterm disconnect
      lappend old_nets [$net getName]
      mark $net
    }
  }
}

# Dead logic
# A net that drives no pin and no port loses its driver, back through the
# cone, as long as the driver is a gate.
proc sweep {} {
  global old_nets block changed removed removed_nets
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
}
sweep

foreach inst $dropped {
  set scan_in [[$inst findITerm SCD] getNet]
  set output [[$inst findITerm Q] getNet]
  foreach iterm [$output getITerms] {
    if {$iterm eq [$inst findITerm Q]} {
      continue
    }
    set load [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {!($pin eq "SCD" || ([is_scan_buffer $load] && $pin eq "A") ||
          ([[$load getMaster] isBlock] && [string match scan_in* $pin]))} {
      utl::error FLW 992 "[$inst getName] is still read by [$load getName]/$pin"
    }
    $iterm disconnect
    $iterm connect $scan_in
  }
  if {[llength [$output getBTerms]] > 0} {
    utl::error FLW 993 "[$inst getName] drives a port"
  }
  mark $scan_in
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && $net ne $output && [$net getSigType] ni {POWER GROUND}} {
      mark $net
      lappend old_nets [$net getName]
    }
  }
  lappend removed [$inst getName]
  dict unset changed [$output getName]
  lappend removed_nets [$output getName]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}
sweep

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
puts "Revision D: [llength $added] cells added, [llength $removed] removed, [dict size $changed] nets to route"

# Placement
# The new cells start at the centre of what they connect to, and only they
# are legalized. Fillers give way in a window around them, and the gaps are
# filled again afterwards.
# A buffer for each slow SRAM pin, at the pin
set sram_buffers {}
set index 0
foreach entry $slow_sram_pins {
  lassign $entry iterm slew
  set net [$iterm getNet]
  set buffer [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__buf_4] "revd_sram_buffer_$index"]
  set output [odb::dbNet_create $block "revd_sram_net_$index"]
  $iterm disconnect
  $iterm connect $output
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  set box [$iterm getBBox]
  $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  mark $net
  mark $output
  lappend sram_buffers $buffer
  incr index
}

set new_insts [concat $new_registers $patch_cells $leaf_buffers $sram_buffers]
set placed_new [dict create]
foreach inst [concat $leaf_buffers $sram_buffers] {
  dict set placed_new [$inst getName] 1
  lappend added [$inst getName]
}
for {set round 0} {$round < 4} {incr round} {
  foreach inst [concat $new_registers $patch_cells] {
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
set margin [expr {int($::env(REVD_WINDOW_UM) * [$block getDbUnitsPerMicron])}]
set window [list [expr {$x_min - $margin}] [expr {$y_min - $margin}] [expr {$x_max + $margin}] [expr {$y_max + $margin}]]
puts "Revision D window: $window"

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
puts "Revision D: [llength $fillers] fillers give way"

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
# Synthesis left small drivers that the routed nets outgrow, so repair works
# on the patch, with a margin for the wires to come. Every other cell and
# net is held.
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
report_check_types -max_slew -max_capacitance -violators
repair_design -slew_margin $::env(REVD_REPAIR_MARGIN) -cap_margin $::env(REVD_REPAIR_MARGIN)
report_check_types -max_slew -max_capacitance -violators
detailed_placement

# Setup of the patch
# The patch rebuilds the sequencer's state logic down to registers, the
# OR of all 128 fresh bits among it, over wires that the first trial left
# 1.0 ns short. Repair sizes and buffers the patch's cells alone.
estimate_parasitics -placement
report_worst_slack -max -digits 3
repair_timing -setup -setup_margin $::env(REVD_SETUP_MARGIN)
report_worst_slack -max -digits 3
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
set report [open $::env(REVD_CHANGES) w]
# Repair may take out buffers of the patch again, and their nets
set added [lmap name $added {expr {[$block findInst $name] ne "NULL" ? $name : [continue]}}]
foreach name [dict keys $changed] {
  if {[$block findNet $name] eq "NULL"} {
    dict unset changed $name
  }
}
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
foreach entry $renamed {
  puts $report [list renamed {*}$entry]
}
foreach entry $chained {
  puts $report [list chained {*}$entry]
}
foreach entry $unchained {
  puts $report [list unchained {*}$entry]
}
foreach name [lsort [dict keys $changed]] {
  puts $report [list net $name]
}
foreach name $removed_nets {
  puts $report [list net_removed $name]
}
close $report
puts "Revision D: $fill_removed fillers removed, $fill_added added"

write_db $::env(REVD_DB_OUT)
write_def $::env(REVD_DEF_OUT)
