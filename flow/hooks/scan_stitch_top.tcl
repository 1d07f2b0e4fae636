# Scan stitch of the top, with the scan outputs held low outside test mode

source $::env(FLOW_REPO)/flow/hooks/scan_stitch.tcl

# Each chain's last flop reaches its scan_out through an AND with test_mode.
# In func mode the pins then stay low, so no chain end is a port register
# there, and shift mode times the chain ends against its own port budget.
set block [ord::get_db_block]
set test_mode [[$block findBTerm test_mode] getNet]
set gate_master [[ord::get_db] findMaster sky130_fd_sc_hd__and2_1]
set gates 0
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  set port_buffer [$block findInst "scan_out_buffer_$chain"]
  if {$port_buffer eq "NULL"} {
    utl::error FLW 940 "Chain $chain has no scan_out_buffer_$chain"
  }
  set buffer_input [$port_buffer findITerm A]
  set last_bit [$buffer_input getNet]

  set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$chain"]
  $gate setLocation {*}[$port_buffer getLocation]
  $gate setPlacementStatus PLACED
  set gated [odb::dbNet_create $block "scan_out_gated_$chain"]
  [$gate findITerm A] connect $last_bit
  [$gate findITerm B] connect $test_mode
  [$gate findITerm X] connect $gated
  $buffer_input disconnect
  $buffer_input connect $gated
  incr gates
}
puts "Scan: $gates scan outputs gated by test_mode"
