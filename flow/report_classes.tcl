# Worst slack of a routed level by path class, and its clock tree, for one mode, corner and kit

source [file join [file dirname [file normalize [info script]]] .. tools extract.tcl]

set started [clock milliseconds]
set level $::env(REPORT_LEVEL)
set corner $::env(REPORT_CORNER)
if {$level ni {lane top}} {
  error "unknown level $level"
}
if {$corner eq "slow"} {
  set check setup
  set side max
  set latency_side late
} elseif {$corner eq "fast"} {
  set check hold
  set side min
  set latency_side early
} else {
  error "unknown corner $corner"
}
set fault [expr {[info exists ::env(REPORT_FAULT)] ? $::env(REPORT_FAULT) : ""}]
if {$fault ni {"" pattern class}} {
  error "unknown fault $fault"
}

# The report is kept in memory and written whole at the end, so that a
# session that stops leaves no report behind.
set lines {}
proc emit {args} {
  set line [join $args " "]
  lappend ::lines $line
  puts $line
}

emit classes $level $::env(REPORT_MODE) $corner $::env(REPORT_KIT)
emit input database $::env(REPORT_DB)
emit input constraints $::env(REPORT_SDC)
emit input setrc $::env(REPORT_SETRC)
emit input rules $::env(REPORT_RULES)
foreach liberty $::env(REPORT_LIB_FILES) {
  emit input liberty $liberty
}

# Database, parasitics and constraints
foreach liberty $::env(REPORT_LIB_FILES) {
  read_liberty $liberty
}
read_db $::env(REPORT_DB)
source $::env(REPORT_SETRC)
extract_for_timing $::env(REPORT_RULES)

# Read after extraction, as the routed checks do, so that the port budgets
# count from the register nearest the extracted mean clock arrival
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
set_propagated_clock [all_clocks]

foreach clock [all_clocks] {
  set reference [at_mean_arrival [get_name $clock]]
  set pin [expr {[llength $reference] == 4 ? [get_full_name [lindex $reference 3]] : "-"}]
  emit reference [get_name $clock] $pin
}

# Sets of cells and pins
proc names {objects} {
  set found {}
  foreach object $objects {
    dict set found [get_full_name $object] 1
  }
  return $found
}

proc without {objects excluded} {
  lmap object $objects {
    if {[dict exists $excluded [get_full_name $object]]} continue
    set object
  }
}

set register_names [names [all_registers -cells]]

# A pattern that matches no register stops the report, since a renamed
# register would otherwise drop its paths into another class unseen.
proc registers {class pattern} {
  if {$::fault eq "pattern" && [llength $::patterns] == 0} {
    append pattern _planted_fault
  }
  set cells [get_cells -quiet $pattern]
  set found [lmap cell $cells {
    if {![dict exists $::register_names [get_full_name $cell]]} continue
    set cell
  }]
  lappend ::patterns [list $class $pattern [llength $cells] [llength $found]]
  if {[llength $found] == 0} {
    error "$class: no register matches $pattern"
  }
  return $found
}

proc cells_of_type {class pattern} {
  set cells [get_cells -quiet -filter "ref_name =~ $pattern" *]
  lappend ::patterns [list $class "ref_name=$pattern" [llength $cells] [llength $cells]]
  if {[llength $cells] == 0} {
    error "$class: no cell of type $pattern"
  }
  return $cells
}

# Endpoints of the session, ports apart, by the name of their cell
set endpoint_pins {}
foreach pin [sta::endpoints] {
  if {[get_property $pin is_port]} continue
  dict lappend endpoint_pins [get_full_name [get_cells -of_objects $pin]] $pin
}

proc endpoints_of {cells} {
  set pins {}
  foreach cell $cells {
    set name [get_full_name $cell]
    if {[dict exists $::endpoint_pins $name]} {
      lappend pins {*}[dict get $::endpoint_pins $name]
    }
  }
  return $pins
}

proc endpoints_except {excluded} {
  set pins {}
  dict for {name cell_pins} $::endpoint_pins {
    if {![dict exists $excluded $name]} {
      lappend pins {*}$cell_pins
    }
  }
  return $pins
}

set patterns {}
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]

# Worst path of a class
# Each query gives the worst path of every path group, and a class may take
# several queries, so the worst is the least slack of them all.
proc worst {queries} {
  set best {}
  foreach arguments $queries {
    set empty 0
    foreach {option objects} $arguments {
      if {[llength $objects] == 0} {
        set empty 1
      }
    }
    if {$empty} {
      continue
    }
    foreach end [find_timing_paths -path_delay $::side {*}$arguments -group_path_count 1 -endpoint_path_count 1] {
      set slack [get_property $end slack]
      if {![string is double -strict $slack] || abs($slack) > 1e6} continue
      if {$best eq "" || $slack < [lindex $best 0]} {
        set best [list $slack [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
      }
    }
  }
  return $best
}

set classes {}

if {$level eq "lane"} {
  set registers [registers reg_to_reg *]
  dict set classes ports [list [list -from $inputs] [list -to $outputs]]
  dict set classes reg_to_reg [list [list -from $registers -to [endpoints_except {}]]]
} else {
  # Butterfly
  set butterfly [registers butterfly {u_fft/u_butterfly/*}]

  # SRAM capture
  # Each SRAM's read data is captured by the rd_data registers of its
  # wrapper: the frame banks, the FFT's six working memories and the user table.
  set srams [cells_of_type sram_capture sky130_sram_*]
  set bank_read [registers sram_capture {u_frame/g_bank*.u_bank/u_sram/rd_data*}]
  set capture [concat $bank_read \
    [registers sram_capture {u_fft/u_*/rd_data*}] \
    [registers sram_capture {u_users/u_table/rd_data*}]]

  # Registers that an SRAM output reaches, and any outside the patterns
  set capture_names [names $capture]
  set sram_outputs [get_pins -of_objects $srams -filter "direction == output"]
  set reached [lmap cell [get_fanout -from $sram_outputs -endpoints_only -only_cells] {
    if {![dict exists $register_names [get_full_name $cell]]} continue
    set cell
  }]
  set stray [without $reached $capture_names]
  emit capture [llength $srams] srams [llength $capture] registers [llength $reached] reached [llength $stray] outside
  foreach cell [lrange $stray 0 9] {
    emit capture_outside [get_full_name $cell]
  }

  # Crossbar hops, with the crossbar report's registers
  set read_crossbar [concat \
    [registers crossbar {u_frame/g_lane*.u_rxbar/smp_data*}] \
    [registers crossbar {u_frame/g_lane*.u_rxbar/smp_valid*}]]
  set write_crossbar [concat \
    [registers crossbar {u_frame/g_bank*.u_bank/write_data*}] \
    [registers crossbar {u_frame/g_bank*.u_bank/write_mask*}] \
    [registers crossbar {u_frame/g_bank*.u_bank/write_addr*}] \
    [registers crossbar {u_frame/g_bank*.u_bank/write_en*}]]
  set lanes [cells_of_type crossbar desp_lane]
  set lane_outputs [get_pins -of_objects $lanes -filter "direction == output"]
  set residual [lmap pin $lane_outputs {
    if {![string match */res_* [get_full_name $pin]]} continue
    set pin
  }]
  set other_lane_outputs [without $lane_outputs [names $residual]]
  lappend patterns [list crossbar "u_lane*/res_*" [llength $residual] [llength $residual]]
  if {[llength $residual] == 0} {
    error "crossbar: no lane pin matches u_lane*/res_*"
  }

  # Everything else
  # The class holds the paths of no other class and takes four queries,
  # because paths from the bank read registers and the lanes are left out
  # only where they end at their own crossbar hop.
  set start_class [names [concat $srams $bank_read $lanes]]
  set end_class [names [concat $butterfly $capture $read_crossbar $write_crossbar]]
  set other_starts [without [all_registers -cells] $start_class]
  set other_ends [endpoints_except $end_class]
  set read_ends [endpoints_of $read_crossbar]
  set write_ends [endpoints_of $write_crossbar]

  dict set classes butterfly [list [list -to [endpoints_of $butterfly]]]
  dict set classes sram_capture [list [list -from $srams] [list -to [endpoints_of $capture]]]
  dict set classes crossbar [list \
    [list -from $bank_read -to $read_ends] \
    [list -through $residual -to $write_ends]]
  dict set classes ports [list [list -from $inputs] [list -to $outputs]]
  dict set classes other [list \
    [list -from [concat $other_starts $bank_read $lanes] -to $other_ends] \
    [list -from [concat $other_starts $lanes] -to $read_ends] \
    [list -from [concat $other_starts $bank_read] -to $write_ends] \
    [list -from $lanes -through $other_lane_outputs -to $write_ends]]
}

foreach entry $patterns {
  emit pattern {*}$entry
}

# The planted fault loses the last class, whose paths then go untimed
if {$fault eq "class"} {
  dict unset classes [lindex [dict keys $classes] end]
}

# Slack by class
# Every path lies in at least one class, so the least class slack must be
# the overall worst slack. A difference means that a class misses paths.
proc slack_line {class found} {
  if {$found eq ""} {
    emit slack $::check $class none - -
  } else {
    emit slack $::check $class [format %.4f [lindex $found 0]] {*}[lrange $found 1 2]
  }
}

set overall [worst [list {}]]
slack_line overall $overall
set least {}
dict for {class queries} $classes {
  set found [worst $queries]
  slack_line $class $found
  if {$found ne "" && ($least eq "" || [lindex $found 0] < [lindex $least 0])} {
    set least $found
  }
}
if {$overall ne "" && ($least eq "" || abs([lindex $least 0] - [lindex $overall 0]) > 1e-4)} {
  error "the classes miss the worst path, [lindex $overall 1] to [lindex $overall 2] at [lindex $overall 0] ns"
}

# Clock tree
# Latency is the arrival at the clock pins of the level's own registers,
# on the side of the corner's check; SRAMs and lanes are left out.
set arrival_property [expr {$side eq "max" ? "arrival_max_rise" : "arrival_min_rise"}]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set values {}
  foreach pin [all_registers -clock $name -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {![string match sky130_fd_sc_hd__* [get_property $cell ref_name]]} continue
    set value [get_property $pin $arrival_property]
    if {![string is double -strict $value] || abs($value) > 1e6} {
      error "$name: no clock arrival at [get_full_name $pin]"
    }
    lappend values $value
  }
  if {[llength $values] == 0} {
    error "$name reaches no register"
  }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  emit latency $name $latency_side pins [llength $values] min [format %.4f $low] max [format %.4f $high] \
    mean [format %.4f $mean] skew [format %.4f [expr {$high - $low}]]
}

# Buffers and inverters whose output carries a clock, by clock and type
set buffer_types {}
set tree_cells {}
foreach cell [get_cells *] {
  set type [get_property $cell ref_name]
  if {![dict exists $buffer_types $type]} {
    set library_cell [lindex [get_lib_cells -quiet */$type] 0]
    dict set buffer_types $type [expr {$library_cell ne "" && ([get_property $library_cell is_buffer] || [get_property $library_cell is_inverter])}]
  }
  if {![dict get $buffer_types $type]} continue
  set output [get_pins -of_objects $cell -filter "direction == output"]
  if {![sta::is_clock $output]} continue
  foreach clock [get_property $output clocks] {
    dict incr tree_cells [list [get_name $clock] $type]
  }
}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set total 0
  foreach key [lsort [dict keys $tree_cells]] {
    lassign $key tree_clock type
    if {$tree_clock ne $name} continue
    set count [dict get $tree_cells $key]
    emit tree $name $type $count
    incr total $count
  }
  emit tree_total $name $total
}

emit elapsed [format %.1f [expr {([clock milliseconds] - $started) / 1000.0}]]
emit end

set handle [open $::env(REPORT_OUT).new w]
puts $handle [join $lines "\n"]
close $handle
file rename -force $::env(REPORT_OUT).new $::env(REPORT_OUT)
