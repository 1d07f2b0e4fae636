# Timing ECO of the 115 MHz grade's routed top, on a copy of its database.
# Repair before routing strung a dozen small buffers along each of the long
# east data nets, from the FIFOs' output registers through the lane column
# to the pins, and the report port missed flat timing by 0.059 ns. Those
# buffers are taken out, the nets are buffered anew and only they are
# routed again. Taking the buffers out alone left the inverters between
# them driving 1 mm of wire, at 1.85 ns of slew against 1.5.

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

# Constraints and the updated kit's wires
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $::env(KIT_SETRC)
set handle [open $::env(KIT_DONT_USE)]
set banned [split [string trim [read $handle]] "\n"]
close $handle
set_dont_use [concat $::env(ECO_DONT_USE) $banned]

source $::env(ECO_STEPS_TCL)
eco_open
eco_extract
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Buffer chains of the east data nets
# From each data pin whose path keeps less than the chain slack, the net is
# followed back through buffers and inverters to its register. The buffers
# go; the inverters stay, in pairs, so that no polarity changes.
set chain {}
set ports 0
foreach bterm [$block getBTerms] {
  if {![string match m_axis_*_tdata* [$bterm getName]]} {
    continue
  }
  if {[get_property [get_ports [$bterm getName]] slack_max] > $::env(ECO_CHAIN_SLACK)} {
    continue
  }
  incr ports
  set net [$bterm getNet]
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {__(buf|clkbuf|inv|clkinv)_} $master]} {
      break
    }
    if {[regexp {__(buf|clkbuf)_} $master]} {
      lappend chain [$inst getName]
    }
    set input ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set input $iterm
      }
    }
    set net [$input getNet]
  }
}
puts "Grade ECO: $ports data pins under $::env(ECO_CHAIN_SLACK) ns, [llength $chain] buffers on their nets"
if {[llength $chain] == 0} {
  utl::error FLW 961 "No buffer chain found on the east data nets"
}

# The inverters left on a net now drive it whole, so slew and capacitance
# are repaired first, with a fifth of each limit in hand, and then setup.
# Once routed, the nets are repaired again on extracted wires.
remove_buffers $chain
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
eco_route
eco_repair

# Fill and supplies
filler_placement $::env(ECO_FILL_CELLS)
global_connect
check_placement
eco_extract
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -to [get_ports m_axis_*_tdata*] -format end -group_path_count 5 \
  -endpoint_path_count 1 -digits 3

write_db $::env(ECO_DB_OUT)
write_sdc $::env(ECO_SDC_OUT)
