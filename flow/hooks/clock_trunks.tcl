# Clock trunks: the nets of a clock tree that drive only other tree cells

namespace eval clock_trunks {
  # Tree cells are the clock buffers, inverters and gates; any other load of
  # a clock net is a sink (a register, an SRAM or a lane's clock pin)
  proc tree_cell {master} {
    return [regexp {__(clkbuf|clkinv|clkdlybuf|buf|inv|sdlclkp|dlclkp)_} [$master getName]]
  }

  proc nets {} {
    set trunks {}
    foreach net [[ord::get_db_block] getNets] {
      if {[$net getSigType] ne "CLOCK"} {
        continue
      }
      set loads 0
      set sinks 0
      foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
          continue
        }
        incr loads
        if {![tree_cell [[$iterm getInst] getMaster]]} {
          incr sinks
        }
      }
      if {$loads > 0 && $sinks == 0} {
        lappend trunks $net
      }
    }
    return $trunks
  }
}
