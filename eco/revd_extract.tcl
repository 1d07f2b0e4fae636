# Patch of revision D, taken from the synthesized netlist of the patched
# RTL: the fan-in cones of the changed registers, down to registers, blocks,
# ports and nets that the base has already, written as a list that
# eco/revd.tcl copies into the routed database, and the names of every
# register of the netlist

read_lef $::env(REVD_TECH_LEF)
read_lef $::env(REVD_CELL_LEF)
foreach lef $::env(REVD_MACRO_LEFS) {
  read_lef $lef
}
foreach liberty $::env(REVD_LIB_FILES) {
  read_liberty $liberty
}
read_verilog $::env(REVD_SYNTH)
link_design markab_desp
set block [ord::get_db_block]

proc is_stop {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return 1
  }
  return [regexp {__(s?e?dfx|s?e?dfr|s?e?dfs|dlx|dlr|sdlclkp|dlclkp)} [$master getName]]
}

# Registers whose next state changed, and the registers that are new
set registers {}
foreach pattern $::env(REVD_REGISTERS) {
  set found 0
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend registers $inst
      incr found
    }
  }
  if {$found == 0} {
    utl::error FLW 970 "No register of the patched netlist matches $pattern"
  }
}

# Cones, walked back from each register's data and enable pins
set out [open $::env(REVD_PATCH) w]
set seen [dict create]
set leaves [dict create]
set pending {}
foreach inst $registers {
  set pins {}
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isInputSignal] && $pin in {D DE}} {
      set net [$iterm getNet]
      puts $out [list register [$inst getName] [[$inst getMaster] getName] $pin [$net getName]]
      lappend pending $net
    }
  }
}
# Nets that the routed base already has (scripts/eco_match.py), where the
# cone stops
set matches [dict create]
set handle [open $::env(REVD_MATCHES)]
foreach line [split [string trim [read $handle]] "\n"] {
  lassign $line patched base
  dict set matches $patched $base
}
close $handle

while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set name [$net getName]
  if {[dict exists $seen $name]} {
    continue
  }
  dict set seen $name 1
  set plain [string map {\\ {}} $name]
  if {[dict exists $matches $plain]} {
    puts $out [list match $name [dict get $matches $plain]]
    continue
  }

  set port ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set port [$bterm getName]
    }
  }
  if {$port ne ""} {
    puts $out [list port $name $port]
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    utl::error FLW 971 "Net $name of the patch has no driver"
  }
  set inst [$driver getInst]
  set pin [[$driver getMTerm] getName]
  if {[is_stop $inst]} {
    puts $out [list leaf $name [$inst getName] $pin]
    continue
  }
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin_net [$iterm getNet]
    if {$pin_net eq "NULL"} {
      continue
    }
    lappend connections [[$iterm getMTerm] getName] [$pin_net getName]
    if {[$iterm isInputSignal]} {
      lappend pending $pin_net
    }
  }
  puts $out [list cell [$inst getName] [[$inst getMaster] getName] $connections]
}
close $out
puts "Revision D patch: [llength $registers] registers, [dict size $seen] nets"

set out [open $::env(REVD_REGISTER_LIST) w]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [is_stop $inst]} {
    puts $out [$inst getName]
  }
}
close $out
