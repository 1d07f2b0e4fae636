# Clock root of each new register of a metal ECO, in the resynthesized
# netlist: the clock port, or the clock gate output, behind its clock pin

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

set out [open $::env(METAL_CLOCKS) w]
set handle [open $::env(REVC_ROOTS)]
foreach line [split [string trim [read $handle]] "\n"] {
  lassign $line kind name
  if {$kind ne "new"} {
    continue
  }
  set net [[[$block findInst $name] findITerm CLK] getNet]
  set root ""
  for {set depth 0} {$depth < 40 && $root eq ""} {incr depth} {
    foreach bterm [$net getBTerms] {
      set root [$bterm getName]
    }
    if {$root ne ""} {
      break
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set inst [$iterm getInst]
        if {[regexp {__(clkbuf|clkinv|buf|inv|clkdlybuf)} [[$inst getMaster] getName]]} {
          set net [[$inst findITerm A] getNet]
        } else {
          set root "[$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
  }
  if {$root eq ""} {
    utl::error FLW 968 "No clock root for $name"
  }
  puts $out [list $name $root]
}
close $handle
close $out
