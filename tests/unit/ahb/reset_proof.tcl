# Bounded proof of the AHB slave's reset from a free start state (yosys -c)

set rtl $::env(AHB_RTL)
set out $::env(AHB_OUT)
set proof $::env(AHB_PROOF)

yosys read_slang $rtl --top desp_ahb
yosys hierarchy -check -top desp_ahb
yosys proc
yosys flatten
yosys check -assert

# Steps 1 and 2 are the two edges of idle bus with hrst_n free, then length
# edges of reset and quiet edges after it. Every register starts free (or X
# with undef set) and every input but htrans[1] and hrst_n is free throughout.
# The claim is checked from step 4, after the first reset edge.
proc prove_reset {name length quiet undef} {
  global out
  set start [expr {$undef ? "X" : "free"}]
  yosys log "PROOF $name: reset edges $length, quiet edges $quiet, start $start"
  set steps [expr {2 + $length + $quiet}]
  set options [list -seq $steps -set htrans\[1\] 0]
  for {set step 3} {$step <= $steps} {incr step} {
    lappend options -set-at $step hrst_n [expr {$step > 2 + $length}]
  }
  if {$undef} {
    lappend options -enable_undef -set-init-undef -set-def htrans\[1\]
    for {set step 3} {$step <= $steps} {incr step} {
      lappend options -set-def-at $step hrst_n
    }
  }
  foreach {signal value} {state 0 hreadyout 1 hresp 0 h_req 0 reg_write 0
                          addr_q 0 write_q 0 legal_q 0 core_q 0 cmd_q 0} {
    lappend options -prove $signal $value
  }
  lappend options -prove-skip 3 -show-ports -show-regs -dump_vcd $out/$name.vcd
  lappend options -timeout 60 -verify
  yosys sat {*}$options
  yosys log "PROOF $name: PASS"
}

# The undef proof starts every register X, as the four-state simulator and a
# netlist do, and lets any free input be X. It must not rely on an if taking
# its else branch on X, which hid the released slave's fault in RTL runs.
switch $proof {
  minimum   { prove_reset $proof 1 6 0 }
  120ns     { prove_reset $proof 6 6 0 }
  minimum_x { prove_reset $proof 1 6 1 }
  120ns_x   { prove_reset $proof 6 6 1 }
  default   { error "unknown proof $proof" }
}
