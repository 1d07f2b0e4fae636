# Flat timing of the top with its lanes' own netlist and parasitics, one mode at one corner

# Port budget reference
# The top's port budgets count from the register that the top's own timing
# takes as nearest the mean clock arrival, with each lane and SRAM seen as
# one clock pin. This session finds it as sign-off does, from the top's
# netlist with the lanes' timing views, and the flat session then counts
# from that same register instead of a mean over the lanes' flops too.
if {$::env(FLAT_STEP) eq "reference"} {
  foreach liberty [concat $::env(FLAT_LIB_FILES) $::env(FLAT_LANE_LIB)] {
    read_liberty $liberty
  }
  read_verilog $::env(FLAT_TOP_NETLIST)
  link_design markab_desp
  read_spef $::env(FLAT_TOP_SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(FLAT_SDC)
  set handle [open $::env(FLAT_REFERENCE) w]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set pin [lindex [at_mean_arrival $name] end]
    puts $handle [list $name [get_full_name $pin] [format %.4f [mean_clock_arrival $name]]]
    puts "reference $name [get_full_name $pin] mean arrival [format %.3f [mean_clock_arrival $name]]"

    # Which clock pins the mean is taken over
    set counts {}
    foreach sink [dict keys [lindex [::clock_arrival::measure $name] 1]] {
      set cell [get_property [get_cells -of_objects $sink] ref_name]
      set kind [expr {[string match sky130_sram_* $cell] ? "sram" : [string match desp_lane $cell] ? "lane" : "register"}]
      dict incr counts $kind
    }
    puts "reference $name clock pins $counts"
  }
  close $handle
  exit
}

# Inputs
puts "FLAT inputs begin"
puts "mode $::env(FLAT_MODE)"
puts "corner $::env(FLAT_CORNER)"
foreach name {FLAT_LANE_NETLIST FLAT_TOP_NETLIST FLAT_TOP_SPEF FLAT_LANE_SPEF FLAT_SDC} {
  set path $::env($name)
  puts "input $name $path [clock format [file mtime $path] -format {%Y-%m-%d %H:%M:%S} -gmt 1]"
}
puts "FLAT inputs end"

# Views and netlists
# The lane's netlist is read ahead of the top's, so that the three copies
# link as the lane's own cells and not as a black box.
foreach liberty $::env(FLAT_LIB_FILES) {
  read_liberty $liberty
}
read_verilog $::env(FLAT_LANE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design markab_desp

# Parasitics
puts "FLAT parasitics begin"
set lanes [lmap cell [get_cells -filter "ref_name == desp_lane" *] { get_full_name $cell }]
puts "lanes in netlist: $lanes"
read_spef $::env(FLAT_TOP_SPEF)
puts "spef markab_desp $::env(FLAT_TOP_SPEF)"
foreach lane $::env(FLAT_LANE_INSTANCES) {
  read_spef -path $lane $::env(FLAT_LANE_SPEF)
  puts "spef $lane $::env(FLAT_LANE_SPEF)"
}

# Unused outputs (tie cells, unread SRAM data bits, antenna loads) have no
# wire and so no parasitics. Only a driver with loads and no parasitics
# means that a SPEF is missing or does not match the netlist.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated {}
set partial {}
set list unannotated
foreach line [split $annotation "\n"] {
  if {[regexp {^Found (\d+) unannotated drivers} $line -> count]} {
    puts "unannotated drivers $count"
    set list unannotated
  } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line -> count]} {
    puts "partially unannotated drivers $count"
    set list partial
  } elseif {[string trim $line] ne ""} {
    lappend $list [string trim $line]
  }
}
set loaded {}
foreach name $unannotated {
  set driver [get_pins -quiet $name]
  if {$driver eq ""} {
    set driver [get_ports -quiet $name]
  }
  set net [get_nets -quiet -of_objects $driver]
  if {$net eq ""} continue
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  set outputs [get_ports -quiet -of_objects $net -filter "direction == output"]
  if {[llength $loads] + [llength $outputs] > 0} {
    lappend loaded $name
  }
}
puts "unannotated drivers with loads [llength $loaded]"
foreach name [lrange $loaded 0 19] {
  puts "  unannotated $name"
}
foreach name $partial {
  puts "  partial $name"
}
puts "FLAT parasitics end"

# Constraints
# A copy of the SDC counts its port budgets from the reference registers
# found above. Flat, a mean over every register would take in the lanes'
# flops as well as the top's.
set references {}
set handle [open $::env(FLAT_REFERENCE)]
foreach line [split [string trim [read $handle]] "\n"] {
  lassign $line name pin mean
  dict set references $name $pin
}
close $handle
if {[dict size $references] == 0} {
  error "no port budget reference in $::env(FLAT_REFERENCE)"
}
set handle [open $::env(FLAT_SDC)]
set text [read $handle]
close $handle
set helper "source /opt/signoff/sdc.tcl"
if {[llength [regexp -all -inline -line "^[string map {. \\.} $helper]\$" $text]] != 1} {
  error "$::env(FLAT_SDC) does not source the port budget helper exactly once"
}
set override [format {proc at_mean_arrival {clock} {
  set pins {%s}
  return [list -clock $clock -reference_pin [get_pins [dict get $pins $clock]]]
}} $references]
set copy [file rootname $::env(FLAT_REFERENCE)].sdc
set handle [open $copy w]
puts -nonewline $handle [string map [list $helper "$helper\n$override"] $text]
close $handle

set ::clock_tree_built 1
puts "FLAT sdc begin"
read_sdc $copy
puts "FLAT sdc end"
set_propagated_clock [all_clocks]

# Port budget reference of each clock, beside the flat mean
puts "FLAT clocks begin"
foreach clock [all_clocks] {
  set name [get_name $clock]
  if {![dict exists $references $name]} {
    error "no port budget reference for clock $name"
  }
  puts "clock $name reference [dict get $references $name] flat mean arrival [format %.3f [mean_clock_arrival $name]]"
}
puts "FLAT clocks end"

# Slack over all endpoints
puts "FLAT setup begin"
report_worst_slack -max -digits 3
report_tns -max -digits 3
puts "FLAT setup end"
puts "FLAT hold begin"
report_worst_slack -min -digits 3
report_tns -min -digits 3
puts "FLAT hold end"

puts "FLAT endpoints begin"
check_setup -verbose -unconstrained_endpoints
puts "FLAT endpoints end"

# Worst paths
puts "FLAT worst_setup begin"
report_checks -path_delay max -group_path_count 1 -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} -digits 3
puts "FLAT worst_setup end"
puts "FLAT worst_hold begin"
report_checks -path_delay min -group_path_count 1 -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} -digits 3
puts "FLAT worst_hold end"

# Paths of each lane
# From and to a lane's registers includes its inner paths. Through its pins
# are the paths that cross its boundary, to or from the top or another lane.
foreach lane $lanes {
  set registers {}
  foreach cell [all_registers -cells] {
    if {[string match $lane/* [get_full_name $cell]]} {
      lappend registers $cell
    }
  }
  set boundary [get_pins $lane/*]
  foreach {delay check} {max setup min hold} {
    puts "FLAT from_${lane}_$check begin"
    report_checks -path_delay $delay -from $registers -group_path_count 1 -sort_by_slack -digits 3
    puts "FLAT from_${lane}_$check end"
    puts "FLAT to_${lane}_$check begin"
    report_checks -path_delay $delay -to $registers -group_path_count 1 -sort_by_slack -digits 3
    puts "FLAT to_${lane}_$check end"
    puts "FLAT across_${lane}_$check begin"
    report_checks -path_delay $delay -through $boundary -group_path_count 1 -sort_by_slack -digits 3
    puts "FLAT across_${lane}_$check end"
  }
}
