# Crossbar hops of the routed top: worst setup path of each lane, with its routed wire length

source [file join [file dirname [file normalize [info script]]] .. tools extract.tcl]

foreach liberty $::env(REPORT_LIB_FILES) {
  read_liberty $liberty
}
read_db $::env(REPORT_DB)

# Parasitics
if {[info exists ::env(REPORT_SPEF)] && $::env(REPORT_SPEF) ne ""} {
  read_spef $::env(REPORT_SPEF)
  set parasitics "read from $::env(REPORT_SPEF)"
} else {
  source $::env(FLOW_PLATFORM_DIR)/setRC.tcl
  extract_for_timing $::env(REPORT_RULES)
  set parasitics "extracted with $::env(REPORT_RULES)"
}

set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
set_propagated_clock [all_clocks]

# Registers by pattern
# A pattern that matches no register stops the report, since a renamed
# register would otherwise leave a hop untimed.
set register_names {}
foreach cell [all_registers -cells] {
  dict set register_names [get_full_name $cell] 1
}
set patterns {}

proc registers {pattern} {
  set cells [get_cells -quiet $pattern]
  set found [lmap cell $cells {
    if {![dict exists $::register_names [get_full_name $cell]]} continue
    set cell
  }]
  lappend ::patterns [list $pattern [llength $cells] [llength $found]]
  if {[llength $found] == 0} {
    error "no register matches $pattern"
  }
  return $found
}

set bank_read [registers {u_frame/g_bank*.u_bank/u_sram/rd_data*}]
set read_crossbar [concat \
  [registers {u_frame/g_lane*.u_rxbar/smp_data*}] \
  [registers {u_frame/g_lane*.u_rxbar/smp_valid*}]]
set write_crossbar [concat \
  [registers {u_frame/g_bank*.u_bank/write_data*}] \
  [registers {u_frame/g_bank*.u_bank/write_mask*}] \
  [registers {u_frame/g_bank*.u_bank/write_addr*}] \
  [registers {u_frame/g_bank*.u_bank/write_en*}]]

set banks {}
foreach cell $bank_read {
  regexp {g_bank\[(\d+)\]} [get_full_name $cell] -> bank
  dict set banks $bank 1
}

set crossbar_lanes {}
foreach cell $read_crossbar {
  if {![regexp {^u_frame/g_lane\[(\d+)\]\.} [get_full_name $cell] -> lane]} {
    error "no lane index in [get_full_name $cell]"
  }
  dict lappend crossbar_lanes $lane $cell
}

set lane_cells [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} \
  [get_cells -quiet -filter "ref_name == desp_lane" u_lane*]]
lappend patterns [list "u_lane* (desp_lane)" [llength $lane_cells] [llength $lane_cells]]
if {[llength $lane_cells] == 0} {
  error "no desp_lane instance matches u_lane*"
}

# Worst path and its wires
# The length of a net is its whole routed tree, every branch included, so a
# net with several loads counts more wire than this path runs along.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

proc worst_path {hop lane arguments} {
  set ends [find_timing_paths -path_delay max {*}$arguments -group_path_count 1 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    error "$hop lane $lane: no timed path"
  }
  set end [lindex $ends 0]
  set start_pin [get_property $end startpoint]
  set end_pin [get_property $end endpoint]
  set outer [list [get_full_name [get_cells -of_objects $start_pin]] [get_full_name [get_cells -of_objects $end_pin]]]

  set cells {}
  set nets {}
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    set cell [get_full_name [get_cells -of_objects $pin]]
    if {$cell ni $outer} {
      dict set cells $cell 1
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} {
      dict set nets [get_full_name $net] $net
    }
  }

  set wire 0.0
  set longest ""
  set longest_length -1.0
  dict for {name net} $nets {
    set db_net [sta::sta_to_db_net $net]
    set routed [$db_net getWire]
    if {$routed eq "NULL" || $routed eq ""} {
      error "$hop lane $lane: net $name has no routed wire"
    }
    set length [expr {double([$routed getLength]) / $::micron}]
    set wire [expr {$wire + $length}]
    if {$length > $longest_length} {
      set longest $name
      set longest_length $length
    }
  }

  with_output_to_variable text {
    report_checks -path_delay max {*}$arguments -group_path_count 1 -fields {cap fanout} -digits 3
  }
  return [dict create hop $hop lane $lane slack [get_property $end slack] \
    start [get_full_name $start_pin] end [get_full_name $end_pin] \
    cells [dict size $cells] nets [dict size $nets] wire $wire \
    longest $longest longest_length $longest_length text $text]
}

# Bank to lane, read crossbar register by register
set rows {}
foreach lane [lsort -integer [dict keys $crossbar_lanes]] {
  lappend rows [worst_path bank_to_lane $lane [list -from $bank_read -to [dict get $crossbar_lanes $lane]]]
}

# Lane to bank, from the residual pins of each lane
foreach cell $lane_cells {
  set name [get_full_name $cell]
  set residual [get_pins -quiet $name/res_*]
  if {[llength $residual] == 0} {
    error "$name has no res_* pins"
  }
  lappend rows [worst_path lane_to_bank $name [list -through $residual -to $write_crossbar]]
}

# Report
set report [open $::env(REPORT_OUT).rpt w]
puts $report "Crossbar hops of markab_desp, $::env(REPORT_CORNER) corner, functional mode"
puts $report ""
puts $report "database    $::env(REPORT_DB)"
puts $report "constraints $::env(REPORT_SDC)"
puts $report "parasitics  $parasitics"
foreach liberty $::env(REPORT_LIB_FILES) {
  puts $report "liberty     $liberty"
}
puts $report ""
puts $report [format "%-44s %7s %10s" pattern cells registers]
foreach entry $patterns {
  puts $report [format "%-44s %7d %10d" {*}$entry]
}
puts $report "banks read by the read crossbar: [dict size $banks]"
puts $report ""
puts $report "Worst setup path of each hop and lane"
puts $report ""
puts $report [format "%-13s %-8s %9s %6s %5s %9s %12s" hop lane "slack ns" cells nets "wire um" "longest um"]
foreach row $rows {
  puts $report [format "%-13s %-8s %9.3f %6d %5d %9.1f %12.1f" \
    [dict get $row hop] [dict get $row lane] [dict get $row slack] [dict get $row cells] \
    [dict get $row nets] [dict get $row wire] [dict get $row longest_length]]
}
puts $report ""
foreach row $rows {
  puts $report "[dict get $row hop] [dict get $row lane]"
  puts $report "  start        [dict get $row start]"
  puts $report "  end          [dict get $row end]"
  puts $report "  longest net  [dict get $row longest]"
}
puts $report ""
puts $report "Paths"
foreach row $rows {
  puts $report "\n[dict get $row hop] [dict get $row lane]"
  puts $report [dict get $row text]
}
close $report

# JSON copy of the table
proc quote {text} {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

set items [lmap row $rows {
  format {{"hop": %s, "lane": %s, "slack_ns": %.4f, "start": %s, "end": %s, "cells": %d, "nets": %d, "wire_um": %.2f, "longest_net": %s, "longest_net_um": %.2f}} \
    [quote [dict get $row hop]] [quote [dict get $row lane]] [dict get $row slack] \
    [quote [dict get $row start]] [quote [dict get $row end]] [dict get $row cells] [dict get $row nets] \
    [dict get $row wire] [quote [dict get $row longest]] [dict get $row longest_length]
}]
set matches [lmap entry $patterns {
  format {{"pattern": %s, "cells": %d, "registers": %d}} [quote [lindex $entry 0]] [lindex $entry 1] [lindex $entry 2]
}]
set json [open $::env(REPORT_OUT).json w]
puts $json "{"
puts $json "  \"design\": \"markab_desp\","
puts $json "  \"corner\": [quote $::env(REPORT_CORNER)],"
puts $json "  \"mode\": \"func\","
puts $json "  \"database\": [quote $::env(REPORT_DB)],"
puts $json "  \"parasitics\": [quote $parasitics],"
puts $json "  \"patterns\": \[\n    [join $matches ",\n    "]\n  \],"
puts $json "  \"paths\": \[\n    [join $items ",\n    "]\n  \]"
puts $json "}"
close $json
puts "crossbar report written to $::env(REPORT_OUT).rpt"
