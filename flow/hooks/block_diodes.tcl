# Diodes at the inputs of hardened blocks

# The router's antenna check passes a long top-level wire into a block's
# input, which the sign-off check then fails against the gate area that the
# block's abstract gives. Each input net therefore gets a diode beside the pin.
namespace eval block_diodes {
  proc run {} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
    set count 0
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
          continue
        }
        set box [$iterm getBBox]
        set diode [odb::dbInst_create $block $master "block_diode_$count"]
        $diode setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
        $diode setPlacementStatus PLACED
        [$diode findITerm DIODE] connect $net
        incr count
      }
    }
    puts "Block diodes: $count inserted"
  }
}

block_diodes::run
