# Timing repair of revision D on its routed database, on extracted wires.
# Repair before routing works on placement estimates, and the patch's
# sequencer paths came out 0.4 ns short once routed in a first trial. Only
# the patch's cells and nets may change here; every other cell and net but
# fillers is held, and every other cell locked in place (held alone, one
# moved by half a micron in a first trial).

define_corners slow fast
foreach liberty $::env(ECO_SLOW_LIB_FILES) {
  read_liberty -corner slow $liberty
}
foreach liberty $::env(ECO_FAST_LIB_FILES) {
  read_liberty -corner fast $liberty
}
read_db $::env(ECO_DB_IN)
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $::env(KIT_SETRC)
set handle [open $::env(KIT_DONT_USE)]
set_dont_use [split [string trim [read $handle]] "\n"]
close $handle

source $::env(ECO_STEPS_TCL)
eco_open_detailed

# The patch: its cells, and the nets that it routed
set patch_cells [dict create]
set patch_nets [dict create]
set handle [open $::env(REVD_CHANGES)]
foreach line [split [string trim [read $handle]] "\n"] {
  lassign $line kind name
  if {$kind eq "added"} {
    dict set patch_cells $name 1
  }
}
close $handle
set handle [open $::env(REVD_ROUTED)]
foreach line [split [string trim [read $handle]] "\n"] {
  lassign $line kind name
  dict set patch_nets $name 1
}
close $handle
set held 0
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $patch_cells [$inst getName]] &&
      ![regexp {__(fill|decap|tapvpwrvgnd)_} [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
    incr held
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
}
foreach net [$block getNets] {
  if {![dict exists $patch_nets [$net getName]] && [$net getSigType] ni {POWER GROUND}} {
    $net setDoNotTouch 1
  }
}
puts "Revision D timing: [dict size $patch_cells] cells and [dict size $patch_nets] nets of the patch, $held cells held"

eco_extract
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -group_path_count 3 -digits 3
eco_repair
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}

# Fill and supplies
filler_placement $::env(ECO_FILL_CELLS)
global_connect
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
check_placement
eco_extract
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_checks -path_delay max -group_path_count 3 -digits 3
report_checks -path_delay min -group_path_count 3 -digits 3

# SRAM address and mask pins against this revision's views
set worst 0
set worst_pin ""
foreach pin [get_pins -quiet {*/u_macro/addr0[*] */u_macro/addr1[*] */u_macro/wmask0[*]}] {
  set slew [get_property $pin slew_max]
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
}
puts [format "SRAM address and mask pins: worst slew %.3f ns at %s" $worst $worst_pin]
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $::env(ECO_DB_OUT)
write_sdc $::env(ECO_SDC_OUT)
