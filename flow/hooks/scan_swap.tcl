# Every flip-flop becomes its scan twin, with the shift enable on scan_en

namespace eval scan_swap {
  variable prefix sky130_fd_sc_hd__

  # The scan twin of a plain flop, or NULL for any other cell
  proc twin {db master} {
    variable prefix
    set name [$master getName]
    if {![regexp "^${prefix}(e?df\[a-z\]+)_(\[0-9\]+)\$" $name -> kind size]} {
      return NULL
    }
    set scan [$db findMaster ${prefix}s${kind}_$size]
    if {$scan eq "NULL"} {
      utl::error FLW 921 "Flop $name has no scan twin"
    }
    return $scan
  }

  proc run {} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set enable_port [$block findBTerm scan_en]
    if {$enable_port eq "NULL"} {
      utl::error FLW 922 "No scan_en port"
    }
    set enable [$enable_port getNet]

    # Flops to swap, taken before any is replaced
    set flops {}
    foreach inst [$block getInsts] {
      set scan [twin $db [$inst getMaster]]
      if {$scan ne "NULL"} {
        lappend flops [list $inst $scan]
      }
    }

    # Replace each with a new instance of the same name and nets
    # dbInst swapMaster refuses masters with other pins, so the twin is
    # created afresh and the old instance removed.
    foreach entry $flops {
      lassign $entry inst scan
      set name [$inst getName]
      set connections {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
          lappend connections [[$iterm getMTerm] getName] $net
        }
      }
      set dont_touch [$inst isDoNotTouch]
      odb::dbInst_destroy $inst
      set new [odb::dbInst_create $block $scan $name]
      foreach {pin net} $connections {
        [$new findITerm $pin] connect $net
      }
      [$new findITerm SCE] connect $enable
      if {$dont_touch} {
        $new setDoNotTouch 1
      }
    }
    puts "Scan: [llength $flops] flops swapped to scan flops"
  }
}

scan_swap::run
