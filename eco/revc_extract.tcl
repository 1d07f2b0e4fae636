# Patch of a functional ECO, taken from the resynthesized netlist of the
# patched RTL: the fan-in cones of every root, down to registers, blocks,
# ports and the revision field's tie cells. A root is a register whose next
# state changed or an output whose function changed, as the comparison of
# the base netlist with the resynthesized one lists them. The list is
# written in revision B's patch form, with output roots added.

read_lef $::env(REVC_TECH_LEF)
read_lef $::env(REVC_CELL_LEF)
foreach lef $::env(REVC_MACRO_LEFS) {
  read_lef $lef
}
foreach liberty $::env(REVC_LIB_FILES) {
  read_liberty $liberty
}
read_verilog $::env(REVC_SYNTH)
link_design markab_desp
set block [ord::get_db_block]

proc is_stop {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return 1
  }
  return [regexp {__(s?e?dfx|s?e?dfr|s?e?dfs|dlx|dlr|sdlclkp|dlclkp)} [$master getName]]
}

set out [open $::env(REVC_PATCH) w]
set pending {}
set roots 0
set handle [open $::env(REVC_ROOTS)]
foreach line [split [string trim [read $handle]] "\n"] {
  if {[string match "#*" $line]} {
    continue
  }
  lassign $line kind name
  if {$kind eq "register"} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      utl::error FLW 981 "Root register $name is not in the resynthesized netlist"
    }
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {[$iterm isInputSignal] && $pin in {D DE}} {
        set net [$iterm getNet]
        puts $out [list register [$inst getName] [[$inst getMaster] getName] $pin [$net getName]]
        lappend pending $net
      }
    }
  } elseif {$kind eq "output"} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL" || [$bterm getIoType] ne "OUTPUT"} {
      utl::error FLW 982 "Root $name is not an output of the resynthesized netlist"
    }
    set net [$bterm getNet]
    puts $out [list output $name [$net getName]]
    lappend pending $net
  } else {
    utl::error FLW 983 "Root kind $kind of $name is not taken: new and removed registers need a chain position"
  }
  incr roots
}
close $handle
if {$roots == 0} {
  utl::error FLW 984 "No roots in $::env(REVC_ROOTS)"
}

# Cones, walked back from each root
set seen [dict create]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set name [$net getName]
  if {[dict exists $seen $name]} {
    continue
  }
  dict set seen $name 1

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
    utl::error FLW 985 "Net $name of the patch has no driver"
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
puts "Patch: $roots roots, [dict size $seen] nets"
