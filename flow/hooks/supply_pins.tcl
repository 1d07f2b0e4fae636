# Supply pins of the top at both ends of every met5 strap, on the west and
# east edges, so that the grid is fed there and not along the whole strap

namespace eval supply_pins {
  proc run {} {
    set block [ord::get_db_block]
    set layer [[ord::get_db_tech] findLayer $::env(SUPPLY_PIN_LAYER)]
    set die [$block getDieArea]
    set length [expr {round($::env(SUPPLY_PIN_LENGTH) * [$block getDbUnitsPerMicron])}]
    foreach net [$block getNets] {
      if {[$net getSigType] ni {POWER GROUND}} {
        continue
      }

      # Straps that run from the west edge to the east edge
      set straps {}
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          if {[$box getTechLayer] eq $layer
              && [$box xMin] <= [$die xMin] && [$box xMax] >= [$die xMax]} {
            lappend straps [list [$box yMin] [$box yMax]]
          }
        }
      }
      if {[llength $straps] == 0} {
        utl::error FLW 941 "[$net getName] has no $::env(SUPPLY_PIN_LAYER) strap across the die"
      }

      # One pin, with a shape at each end of each strap
      set bterm [$block findBTerm [$net getName]]
      if {$bterm eq "NULL"} {
        set bterm [odb::dbBTerm_create $net [$net getName]]
      }
      foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
      }
      $bterm setSigType [$net getSigType]
      $bterm setIoType INOUT
      foreach strap $straps {
        lassign $strap y0 y1
        foreach {x0 x1} [list [$die xMin] [expr {[$die xMin] + $length}] \
                             [expr {[$die xMax] - $length}] [$die xMax]] {
          set bpin [odb::dbBPin_create $bterm]
          odb::dbBox_create $bpin $layer $x0 $y0 $x1 $y1
          $bpin setPlacementStatus FIRM
        }
      }
      puts "Supply pins: [$net getName] fed at [expr {2 * [llength $straps]}] strap ends"
    }
  }
}

supply_pins::run
