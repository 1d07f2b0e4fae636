# Clock skew of the routed top: port registers, and each SRAM against the
# registers that capture its read data

source [file join [file dirname [file normalize [info script]]] .. tools extract.tcl]

foreach liberty $::env(REPORT_LIB_FILES) {
  read_liberty $liberty
}
read_db $::env(REPORT_DB)
source $::env(FLOW_PLATFORM_DIR)/setRC.tcl
extract_for_timing $::env(REPORT_RULES)
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
set_propagated_clock [all_clocks]

proc arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

proc spread {label pins} {
  set values {}
  foreach pin $pins {
    lappend values [arrival $pin]
  }
  if {$values eq ""} {
    error "no clock pins for $label"
  }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts [format "%-44s %5d pins  arrival %.3f to %.3f ns, mean %.3f, skew %.3f ns" \
    $label [llength $values] $low $high $mean [expr {$high - $low}]]
  return $mean
}

proc clock_pins {cells} {
  set pins {}
  foreach cell $cells {
    set name [get_full_name $cell]
    if {$name eq ""} {
      continue
    }
    set pin [get_pins -quiet $name/CLK]
    if {$pin ne ""} {
      lappend pins $pin
    }
  }
  return $pins
}

# Port registers of the core clock
set core_inputs [get_ports -quiet $::env(REPORT_CORE_INPUTS)]
set core_outputs [get_ports -quiet $::env(REPORT_CORE_OUTPUTS)]
set input_registers [get_fanout -from $core_inputs -endpoints_only -only_cells]
set output_registers [get_fanin -to $core_outputs -startpoints_only -only_cells]
spread "core_clk input-port registers" [clock_pins $input_registers]
spread "core_clk output-port registers" [clock_pins $output_registers]
spread "core_clk all port registers" [concat [clock_pins $input_registers] [clock_pins $output_registers]]

# Each SRAM's read clock against its capture registers
foreach macro [get_cells -hier *u_macro] {
  set name [get_full_name $macro]
  set parent [string range $name 0 [expr {[string last / $name] - 1}]]
  set clock [get_pins $name/clk1]
  set capture [clock_pins [get_cells -quiet "${parent}/rd_data*"]]
  set sram [arrival $clock]
  set mean [spread "$parent capture registers" $capture]
  puts [format "%-44s SRAM clk1 %.3f ns, %+.3f ns against the capture mean" $parent $sram [expr {$sram - $mean}]]
}
