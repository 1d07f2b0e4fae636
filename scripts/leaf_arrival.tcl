# Clock arrival at every clock sink of one routed level at one corner, written for the comparison

source [file join [file dirname [file normalize [info script]]] .. tools extract.tcl]

foreach liberty $::env(LEAF_LIB_FILES) {
  read_liberty $liberty
}
read_db $::env(LEAF_DB)

# Planted fault
# The fault swaps the leaf buffer or inverter of one flop's clock for the
# weakest clock cell of its kind.
# It lives in this session alone, and the database is not written.
set fault ""
if {[info exists ::env(LEAF_FAULT)] && $::env(LEAF_FAULT) ne "" && $::env(LEAF_FAULT) ne "0"} {
  set clock_pins {}
  foreach pin [all_registers -clock_pins] {
    if {[string match sky130_fd_sc_hd__* [get_property [get_cells -of_objects $pin] ref_name]]} {
      dict set clock_pins [get_full_name $pin] $pin
    }
  }
  set first [lindex [lsort [dict keys $clock_pins]] 0]
  set fault_net [get_nets -of_objects [dict get $clock_pins $first]]
  set driver [get_pins -of_objects $fault_net -filter "direction == output"]
  set buffer [get_cells -of_objects $driver]
  set master [get_property $buffer ref_name]
  if {[regexp {^sky130_fd_sc_hd__(clk)?buf_\d+$} $master]} {
    set weakest sky130_fd_sc_hd__clkbuf_1
  } elseif {[regexp {^sky130_fd_sc_hd__(clk)?inv_\d+$} $master]} {
    set weakest sky130_fd_sc_hd__clkinv_1
  } else {
    error "the clock of $first is driven by $master, neither a buffer nor an inverter"
  }
  replace_cell $buffer $weakest
  set fault [list [get_full_name $buffer] $master $weakest [get_full_name $fault_net]]
  puts "fault: [get_full_name $buffer] changed from $master to $weakest"
}

# Parasitics
if {[info exists ::env(LEAF_SPEF)] && $::env(LEAF_SPEF) ne ""} {
  read_spef $::env(LEAF_SPEF)
  set parasitics "spef $::env(LEAF_SPEF)"
} else {
  source $::env(FLOW_PLATFORM_DIR)/setRC.tcl
  extract_for_timing $::env(LEAF_RULES)
  set parasitics "rules $::env(LEAF_RULES)"
}

set ::clock_tree_built 1
read_sdc $::env(LEAF_SDC)
set_propagated_clock [all_clocks]

# Port registers
# A port held constant by the mode (scan_en, test_mode) reaches every scan
# flop, so it is left out of the search.
set static_names {}
foreach name $::env(LEAF_STATIC_PORTS) {
  set port [get_ports -quiet $name]
  if {$port eq ""} {
    error "no port $name to leave out of the port search"
  }
  lappend static_names [get_full_name $port]
}
set inputs [lmap port [all_inputs -no_clocks] {
  if {[get_full_name $port] in $static_names} continue
  set port
}]
set port_cells {}
foreach cell [concat [get_fanout -from $inputs -endpoints_only -only_cells] \
                     [get_fanin -to [all_outputs] -startpoints_only -only_cells]] {
  dict set port_cells [get_full_name $cell] 1
}

# Sinks
proc arrival {pin property} {
  set value [get_property $pin $property]
  if {[string is double -strict $value] && abs($value) < 1e6} {
    return [format %.6f $value]
  }
  return -
}

set sinks {}
set counts {flop 0 port 0 sram 0 lane 0}
foreach pin [all_registers -clock_pins] {
  set cell [get_cells -of_objects $pin]
  set name [get_full_name $cell]
  set master [get_property $cell ref_name]
  if {[string match sky130_sram_* $master]} {
    set kind sram
  } elseif {$master eq "desp_lane"} {
    set kind lane
  } elseif {[string match sky130_fd_sc_hd__* $master]} {
    set kind [expr {[dict exists $port_cells $name] ? "port" : "flop"}]
  } else {
    error "clock pin [get_full_name $pin] belongs to $master, which is neither a cell, an SRAM nor a lane"
  }
  dict incr counts $kind
  set clocks [join [lsort [lmap clock [get_property $pin clocks] { get_name $clock }]] ,]
  if {$clocks eq ""} {
    set clocks -
  }
  lappend sinks [list [get_full_name $pin] $kind $clocks \
    [arrival $pin arrival_max_rise] [arrival $pin arrival_min_rise] \
    [arrival $pin arrival_max_fall] [arrival $pin arrival_min_fall]]
}

# Every SRAM's two clock pins and every lane's clock pin must be among them
set sink_names {}
foreach sink $sinks {
  dict set sink_names [lindex $sink 0] 1
}
foreach cell [get_cells -quiet -filter "ref_name =~ sky130_sram_*" *] {
  foreach port {clk0 clk1} {
    if {![dict exists $sink_names [get_full_name $cell]/$port]} {
      error "SRAM [get_full_name $cell] has no clock sink $port"
    }
  }
}
foreach cell [get_cells -quiet -filter "ref_name == desp_lane" *] {
  if {![dict exists $sink_names [get_full_name $cell]/core_clk]} {
    error "lane [get_full_name $cell] has no clock sink core_clk"
  }
}

# Arrivals file
set out [open $::env(LEAF_OUT) w]
puts $out "level\t$::env(LEAF_LEVEL)"
puts $out "side\t$::env(LEAF_SIDE)"
puts $out "corner\t$::env(LEAF_CORNER)"
puts $out "database\t$::env(LEAF_DB)"
puts $out "constraints\t$::env(LEAF_SDC)"
puts $out "parasitics\t$parasitics"
puts $out "liberty\t[join $::env(LEAF_LIB_FILES) { }]"
puts $out "static_ports\t[join $static_names { }]"
if {$fault ne ""} {
  puts $out "fault\t[join $fault \t]"
  foreach pin [lsort [lmap pin [get_pins -of_objects $fault_net -filter "direction == input"] { get_full_name $pin }]] {
    if {[dict exists $sink_names $pin]} {
      puts $out "fault_sink\t$pin"
    }
  }
}
puts $out "columns\tpin\tclass\tclocks\tlate_rise\tearly_rise\tlate_fall\tearly_fall"
foreach sink [lsort -index 0 $sinks] {
  puts $out "sink\t[join $sink \t]"
}
puts $out "end\t[llength $sinks]"
close $out
puts "leaf arrivals: [llength $sinks] sinks ($counts) written to $::env(LEAF_OUT)"
