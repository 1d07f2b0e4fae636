# Revision field check on a synthesized netlist: each of the sixteen tie
# cells of the ID register's revision field drives a net that reaches a gate
# of the read multiplexer and, through gates alone, the hrdata output of its
# own bit. A bit that synthesis folded into the logic fails.

read_lef $::env(TIE_TECH_LEF)
read_lef $::env(TIE_CELL_LEF)
foreach lef $::env(TIE_MACRO_LEFS) {
  read_lef $lef
}
foreach liberty $::env(TIE_LIB_FILES) {
  read_liberty $liberty
}
read_verilog $::env(TIE_NETLIST)
link_design markab_desp
set block [ord::get_db_block]

proc is_gate {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return 0
  }
  return [expr {![regexp {__(s?e?df|dl|sdlclkp|conb)} [$master getName]]}]
}

set report [open $::env(TIE_REPORT) w]
set roots {}
set failures 0
for {set bit 0} {$bit < 16} {incr bit} {
  set ties {}
  foreach inst [$block getInsts] {
    if {[regexp {u_revision/g_bit\\?\[(\d+)\\?\]\.u_tie$} [$inst getName] -> index] && $index == $bit} {
      lappend ties $inst
    }
  }
  if {[llength $ties] != 1} {
    puts $report "bit $bit: [llength $ties] tie cells, not one"
    incr failures
    continue
  }
  set tie [lindex $ties 0]

  # The output that is used: exactly one of HI and LO has loads
  set driven {}
  foreach pin {HI LO} {
    set net [[$tie findITerm $pin] getNet]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
      lappend driven $pin $net
    }
  }
  if {[llength $driven] != 2} {
    puts $report "bit $bit: [$tie getName] drives [expr {[llength $driven] / 2}] nets with loads, not one"
    incr failures
    continue
  }
  lassign $driven pin net

  # Forward through gates to the ports
  set gates 0
  set first_gates 0
  set seen [dict create [$net getName] 1]
  set pending [list $net]
  set ports {}
  while {[llength $pending] > 0} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach bterm [$current getBTerms] {
      lappend ports [$bterm getName]
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![is_gate $inst]} {
        continue
      }
      incr gates
      if {$current eq $net} {
        incr first_gates
      }
      foreach output [$inst getITerms] {
        set next [$output getNet]
        if {[$output isOutputSignal] && $next ne "NULL" && ![dict exists $seen [$next getName]]} {
          dict set seen [$next getName] 1
          lappend pending $next
        }
      }
    }
  }
  set own_port [expr {[lsearch -exact $ports "hrdata\[$bit\]"] >= 0}]
  set verdict pass
  if {$first_gates == 0 || !$own_port} {
    set verdict FAIL
    incr failures
  }
  if {$own_port} {
    lappend roots "hrdata\[$bit\]"
  }
  set reached "hrdata\[$bit\]"
  if {!$own_port} {
    set reached "no hrdata\[$bit\]"
  }
  puts $report [format "bit %2d: %s %s/%s, %d gates on the net, %d in the cone, reaches %s, ports: %s" \
    $bit $verdict [$tie getName] $pin $first_gates $gates $reached [lsort -unique $ports]]
}
set overall PASS
if {$failures > 0} {
  set overall FAIL
}
puts $report "tie check: $overall, $failures of 16 bits fail"
close $report

# Each bit's output is a root of the ECO's patch, whether or not its value
# changes, since the patch must bring the tie cells in
if {[info exists ::env(TIE_ROOTS)] && $::env(TIE_ROOTS) ne ""} {
  set handle [open $::env(TIE_ROOTS) w]
  puts $handle "# outputs that the revision field's tie cells reach, written by scripts/tie_check.tcl"
  foreach port $roots {
    puts $handle "output $port"
  }
  close $handle
}
puts "Tie check: $failures of 16 bits fail"
if {$failures > 0} {
  exit 1
}
