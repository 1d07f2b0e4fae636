# Scan chains stitched by location after global placement, once the pins and
# cells have their places, and a buffer tree on scan_en

namespace eval scan_stitch {
  variable block
  variable buffer sky130_fd_sc_hd__buf_4
  variable tree_fanout 20
  variable column_width 40.0
  variable created 0
  variable ties_removed 0

  proc um {value} {
    variable block
    return [expr {double($value) / [$block getDbUnitsPerMicron]}]
  }

  proc center {inst} {
    set box [$inst getBBox]
    return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] \
                 [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
  }

  # Clock port behind a clock pin, through clock gates, buffers and inverters
  proc clock_domain {iterm} {
    for {set depth 0} {$depth < 32} {incr depth} {
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        return ""
      }
      foreach bterm [$net getBTerms] {
        return [$bterm getName]
      }
      set driver ""
      foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} {
          set driver $candidate
          break
        }
      }
      if {$driver eq ""} {
        return ""
      }
      set inst [$driver getInst]
      set next [$inst findITerm CLK]
      if {$next eq "NULL"} {
        set next [$inst findITerm A]
      }
      if {$next eq "NULL"} {
        return ""
      }
      set iterm $next
    }
    return ""
  }

  proc json_string {text} {
    return [string map {\\ \\\\ \" \\\"} $text]
  }

  proc net_of {iterm base} {
    variable block
    variable created
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "${base}_[incr created]"]
      $iterm connect $net
    }
    return $net
  }

  proc new_inst {master_name name x y} {
    variable block
    set master [[ord::get_db] findMaster $master_name]
    set inst [odb::dbInst_create $block $master $name]
    set dbu [$block getDbUnitsPerMicron]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    return $inst
  }

  # Serpentine order: columns west to east, south to north in even columns
  # and north to south in odd ones
  proc serpentine {items} {
    variable column_width
    set keyed {}
    foreach item $items {
      lassign [dict get $item at] x y
      set column [expr {int(floor($x / $column_width))}]
      set along [expr {$column % 2 ? -$y : $y}]
      lappend keyed [list $column $along $item]
    }
    # lsort is stable, so the inner key is sorted first
    set ordered {}
    foreach entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
      lappend ordered [lindex $entry 2]
    }
    return $ordered
  }

  # Cuts an ordered list into count pieces with the longest as short as it
  # can be. A block's chain is never split, so each takes a piece of its own
  # and the flops share the other pieces equally. Where that would make the
  # flops' pieces much longer than the longest block chain, pieces are
  # filled in order up to a common capacity instead.
  proc cut {items count} {
    set blocks {}
    set flops {}
    set longest 0
    foreach item $items {
      if {[dict get $item kind] eq "block"} {
        lappend blocks [list $item]
        set longest [expr {max($longest, [dict get $item length])}]
      } else {
        lappend flops $item
      }
    }
    set flop_pieces [expr {$count - [llength $blocks]}]
    if {$flop_pieces >= 1 && ($blocks eq "" || [llength $flops] <= 1.1 * $longest * $flop_pieces)} {
      set pieces $blocks
      set total [llength $flops]
      for {set index 0} {$index < $flop_pieces} {incr index} {
        set first [expr {$index * $total / $flop_pieces}]
        set last [expr {($index + 1) * $total / $flop_pieces - 1}]
        lappend pieces [lrange $flops $first $last]
      }
      return $pieces
    }

    set total 0
    foreach item $items {
      incr total [dict get $item length]
    }
    set capacity [expr {max(ceil(double($total) / $count), $longest)}]
    while 1 {
      set pieces [fill $items $capacity]
      if {[llength $pieces] <= $count} {
        break
      }
      set capacity [expr {$capacity * 1.02}]
    }
    while {[llength $pieces] < $count} {
      lappend pieces {}
    }
    return $pieces
  }

  proc fill {items capacity} {
    set pieces {}
    set piece {}
    set sum 0
    foreach item $items {
      set length [dict get $item length]
      if {$piece ne "" && $sum + $length > $capacity} {
        lappend pieces $piece
        set piece {}
        set sum 0
      }
      lappend piece $item
      incr sum $length
    }
    if {$piece ne ""} {
      lappend pieces $piece
    }
    return $pieces
  }

  # Core chains that each carry one block chain. The flops are cut into
  # strips, one for each chain, and every chain begins and ends on the flop
  # nearest its own scan pins, so that no functional path runs across the die
  # to a scan output.
  proc cut_with_blocks {items count first_index pattern} {
    variable block
    set blocks {}
    set flops {}
    foreach item $items {
      if {[dict get $item kind] eq "block"} {
        lappend blocks $item
      } else {
        lappend flops $item
      }
    }

    # Ends first, chain by chain, from the flops not yet taken
    set heads {}
    set tails {}
    for {set index 0} {$index < $count} {incr index} {
      set chain [expr {$first_index + $index}]
      set head [nearest $flops [pin_at "scan_in\[$chain\]"] ""]
      lappend heads [lindex $flops $head]
      set flops [lreplace $flops $head $head]
      set tail [nearest $flops [pin_at "scan_out\[$chain\]"] $pattern]
      lappend tails [lindex $flops $tail]
      set flops [lreplace $flops $tail $tail]
    }

    set strips [cut [serpentine $flops] $count]
    set pieces {}
    for {set index 0} {$index < $count} {incr index} {
      lappend pieces [concat [list [lindex $heads $index]] [lindex $strips $index] \
                        [list [lindex $blocks $index]] [list [lindex $tails $index]]]
    }
    return $pieces
  }

  proc pin_at {name} {
    variable block
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      utl::error FLW 939 "No port $name"
    }
    set box [$bterm getBBox]
    if {[$box xMax] <= [$box xMin] && [$box yMax] <= [$box yMin]} {
      utl::error FLW 940 "Port $name is not placed"
    }
    return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] \
                 [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
  }

  # Index of the flop nearest a point, by Manhattan distance, leaving out
  # names that match the pattern
  proc nearest {flops at pattern} {
    lassign $at px py
    set best -1
    set best_distance 0
    set index 0
    foreach item $flops {
      if {$pattern eq "" || ![string match $pattern [dict get $item name]]} {
        lassign [dict get $item at] x y
        set distance [expr {abs($x - $px) + abs($y - $py)}]
        if {$best < 0 || $distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
      }
      incr index
    }
    if {$best < 0} {
      utl::error FLW 941 "No flop left for a chain end at $at"
    }
    return $best
  }

  # A chain must not end on a synchronizer's first stage: move such a flop
  # ahead of the last one that is not.
  proc fix_end {chain pattern} {
    set last [expr {[llength $chain] - 1}]
    for {set index $last} {$index >= 0} {incr index -1} {
      set item [lindex $chain $index]
      if {[dict get $item kind] ne "flop" || ![string match $pattern [dict get $item name]]} {
        break
      }
    }
    if {$index < 0} {
      utl::error FLW 931 "A chain holds only synchronizer first stages"
    }
    if {$index != $last} {
      set item [lindex $chain $index]
      set chain [lreplace $chain $index $index]
      lappend chain $item
    }
    return $chain
  }

  # Buffer tree on a net, by location, so that no driver has more than
  # tree_fanout loads
  proc buffer_tree {net name} {
    variable buffer
    variable tree_fanout
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set at [center [$iterm getInst]]
        lappend sinks [dict create kind pin iterm $iterm at $at length 1 name ""]
      }
    }
    set level 0
    set buffers 0
    while {[llength $sinks] > $tree_fanout} {
      set groups [cut [serpentine $sinks] [expr {int(ceil([llength $sinks] / double($tree_fanout)))}]]
      set next {}
      set index 0
      foreach group $groups {
        if {$group eq ""} {
          continue
        }
        set x 0.0
        set y 0.0
        foreach sink $group {
          lassign [dict get $sink at] sx sy
          set x [expr {$x + $sx}]
          set y [expr {$y + $sy}]
        }
        set x [expr {$x / [llength $group]}]
        set y [expr {$y / [llength $group]}]
        set inst [new_inst $buffer "${name}_tree_${level}_$index" $x $y]
        set out [odb::dbNet_create [ord::get_db_block] "${name}_tree_${level}_$index"]
        [$inst findITerm X] connect $out
        foreach sink $group {
          set iterm [dict get $sink iterm]
          $iterm disconnect
          $iterm connect $out
        }
        [$inst findITerm A] connect $net
        lappend next [dict create kind pin iterm [$inst findITerm A] at [list $x $y] length 1 name ""]
        incr index
        incr buffers
      }
      set sinks $next
      incr level
    }
    puts "Scan: $buffers buffers in $level levels on $name"
  }

  # A tie cell left with nothing to drive goes
  proc remove_idle_tie {net} {
    if {$net eq "NULL"} {
      return
    }
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        incr loads
      }
    }
    if {$loads == 0 && [llength [$net getBTerms]] == 0 && $driver ne ""
        && [string match *conb* [[[$driver getInst] getMaster] getName]]} {
      # Supply pins don't count, and a tie that drives another net stays
      set tie [$driver getInst]
      foreach pin [$tie getITerms] {
        if {[$pin getSigType] in {POWER GROUND}} {
          continue
        }
        if {[$pin getNet] ne "NULL" && [$pin getNet] ne $net} {
          return
        }
      }
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $net
      incr ::scan_stitch::ties_removed
    }
  }

  proc run {} {
    variable block
    set block [ord::get_db_block]
    set pattern $::env(SCAN_SYNC_FIRST_STAGE)

    # Chains per clock domain
    set plan {}
    foreach entry $::env(SCAN_CLOCKS) {
      lassign [split $entry :] clock count
      if {$count eq ""} {
        set count $::env(SCAN_CHAINS)
      }
      dict set plan $clock $count
    }

    # Lengths of the chains inside hardened blocks, from their own flow
    # Each entry is master:length,length
    set block_chains {}
    if {[info exists ::env(SCAN_BLOCK_CHAINS)]} {
      foreach entry $::env(SCAN_BLOCK_CHAINS) {
        lassign [split $entry :] master lengths
        dict set block_chains $master [split $lengths ,]
      }
    }

    # Chain members: scan flops and the chains of hardened blocks
    set items {}
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock]} {
        set name [$master getName]
        if {![dict exists $block_chains $name]} {
          if {[$inst findITerm "scan_in\[0\]"] ne "NULL"} {
            utl::error FLW 936 "Block [$inst getName] has scan pins but no chain lengths in SCAN_BLOCK_CHAINS"
          }
          continue
        }
        if {[llength [dict get $block_chains $name]] == 0} {
          utl::error FLW 937 "SCAN_BLOCK_CHAINS gives no chain lengths for $name"
        }
        set clock [clock_domain [$inst findITerm core_clk]]
        set index 0
        foreach length [dict get $block_chains $name] {
          set in [$inst findITerm "scan_in\[$index\]"]
          set out [$inst findITerm "scan_out\[$index\]"]
          if {$in eq "NULL" || $out eq "NULL"} {
            utl::error FLW 932 "[$inst getName] has no scan_in\[$index\] or scan_out\[$index\]"
          }
          lappend items [dict create kind block name [$inst getName] clock $clock \
            in $in out $out length $length at [center $inst]]
          incr index
        }
        continue
      }
      set scd [$inst findITerm SCD]
      if {$scd eq "NULL"} {
        continue
      }
      set clock [clock_domain [$inst findITerm CLK]]
      if {![dict exists $plan $clock]} {
        utl::error FLW 933 "Flop [$inst getName] is clocked from '$clock', which has no chain"
      }
      lappend items [dict create kind flop name [$inst getName] clock $clock \
        in $scd out [$inst findITerm Q] length 1 at [center $inst]]
    }

    # Stitch each domain's chains, numbered in the order of SCAN_CLOCKS
    set chain_index 0
    set report {}
    set old_nets {}
    dict for {clock count} $plan {
      set members {}
      foreach item $items {
        if {[dict get $item clock] eq $clock} {
          lappend members $item
        }
      }
      set block_count 0
      foreach item $members {
        if {[dict get $item kind] eq "block"} {
          incr block_count
        }
      }
      if {$block_count == $count} {
        set pieces [cut_with_blocks $members $count $chain_index $pattern]
      } else {
        set pieces [cut [serpentine $members] $count]
      }
      foreach chain $pieces {
        if {$chain eq ""} {
          utl::error FLW 934 "Chain $chain_index in $clock is empty"
        }
        set chain [fix_end $chain $pattern]
        set port_in [$block findBTerm "scan_in\[$chain_index\]"]
        set port_out [$block findBTerm "scan_out\[$chain_index\]"]
        if {$port_in eq "NULL" || $port_out eq "NULL"} {
          utl::error FLW 935 "No scan_in\[$chain_index\] or scan_out\[$chain_index\] port"
        }

        # The port drives a buffer of its own, so that no flop meets the pin
        # directly
        lassign [dict get [lindex $chain 0] at] x y
        set in_buffer [new_inst sky130_fd_sc_hd__buf_2 "scan_in_buffer_$chain_index" $x $y]
        [$in_buffer findITerm A] connect [$port_in getNet]
        set from [odb::dbNet_create $block "scan_in_net_$chain_index"]
        [$in_buffer findITerm X] connect $from

        # Each member shifts from the one before it
        set length 0
        foreach item $chain {
          set in [dict get $item in]
          if {[$in getNet] ne "NULL"} {
            $in disconnect
          }
          $in connect $from
          set from [net_of [dict get $item out] scan_chain$chain_index]
          incr length [dict get $item length]
        }

        # The port gets a net and buffer of its own, in place of the RTL's tie
        lappend old_nets [$port_out getNet]
        $port_out disconnect
        set out_net [odb::dbNet_create $block "scan_out_net_$chain_index"]
        $port_out connect $out_net
        lassign [dict get [lindex $chain end] at] x y
        set port_buffer [new_inst sky130_fd_sc_hd__buf_2 "scan_out_buffer_$chain_index" $x $y]
        [$port_buffer findITerm A] connect $from
        [$port_buffer findITerm X] connect $out_net

        lappend report [format {{"chain": %d, "clock": "%s", "length": %d, "members": %d, "first": "%s", "last": "%s"}} \
          $chain_index $clock $length [llength $chain] \
          [json_string [dict get [lindex $chain 0] name]] [json_string [dict get [lindex $chain end] name]]]
        puts "Scan: chain $chain_index on $clock, $length flops in [llength $chain] members"
        incr chain_index
      }
    }

    # The RTL's ties on the scan outputs go once every chain has its port,
    # since one tie can serve several ports
    foreach net [lsort -unique $old_nets] {
      remove_idle_tie $net
    }
    puts "Scan: $::scan_stitch::ties_removed tie cells removed from the scan outputs"
    if {$::scan_stitch::ties_removed == 0} {
      utl::error FLW 938 "No tie cell was removed from the scan outputs"
    }

    # Shift enable
    set enable [[$block findBTerm scan_en] getNet]
    buffer_tree $enable scan_en

    # Chain record, for the level above and for the floorplan check
    set lengths {}
    foreach line $report {
      regexp {"length": ([0-9]+)} $line -> length
      lappend lengths $length
    }
    file mkdir [file dirname $::env(SCAN_REPORT)]
    set handle [open $::env(SCAN_REPORT) w]
    puts $handle "{\"design\": \"[$block getName]\", \"lengths\": \[[join $lengths ", "]\],"
    puts $handle " \"chains\": \[\n  [join $report ",\n  "]\n \]}"
    close $handle
  }
}

scan_stitch::run
