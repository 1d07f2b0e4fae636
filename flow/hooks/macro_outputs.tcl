# Buffers at the read-data outputs of the SRAMs

# The router's repair does not hold the SRAMs' outputs to their 27.56 fF load
# limit, and one read-data net with its first load 165 um away came out over
# it at the typical corner. An output whose nearest load lies farther than
# reach_um gets a buffer beside the pin.
namespace eval macro_outputs {
  variable reach_um 40.0
  variable buffer sky130_fd_sc_hd__buf_4

  proc run {} {
    variable reach_um
    variable buffer
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster $buffer]
    set count 0
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock] || [[$inst getMaster] findMTerm core_clk] ne "NULL"} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL"} {
          continue
        }
        set pin [$iterm getBBox]
        set px [expr {([$pin xMin] + [$pin xMax]) / 2}]
        set py [expr {([$pin yMin] + [$pin yMax]) / 2}]
        set loads {}
        set nearest 1e12
        foreach load [$net getITerms] {
          if {$load eq $iterm} {
            continue
          }
          lappend loads $load
          set box [[$load getInst] getBBox]
          set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $px) + abs(([$box yMin] + [$box yMax]) / 2 - $py)}]
          set nearest [expr {min($nearest, $distance)}]
        }
        if {$loads eq "" || [llength [$net getBTerms]] > 0 || $nearest <= $reach_um * $dbu} {
          continue
        }
        set name "macro_output_$count"
        set cell [odb::dbInst_create $block $master $name]
        $cell setLocation $px $py
        $cell setPlacementStatus PLACED
        set out [odb::dbNet_create $block "${name}_net"]
        foreach load $loads {
          $load disconnect
          $load connect $out
        }
        [$cell findITerm A] connect $net
        [$cell findITerm X] connect $out
        incr count
      }
    }
    puts "Macro outputs: $count buffers beside the pins"
  }
}

macro_outputs::run
