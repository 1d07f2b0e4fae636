# Set-up before detailed placement: tie-cell padding and region members

# A site on each side of every tie cell, since conb_1 abutting some cells
# (o21ai_0, and3_1) breaks the kit's npc.2 rule
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Buffers that repair adds join no group, and the legaliser keeps cells that
# are in no group out of every region, so a port buffer of the output strip
# ended up west of the lane column. Each such cell joins the group of the
# region that it was placed in.
namespace eval region_members {
  proc run {} {
    set block [ord::get_db_block]
    set boxes {}
    foreach group [$block getGroups] {
      set region [$group getRegion]
      if {$region eq "NULL"} {
        continue
      }
      foreach box [$region getBoundaries] {
        lappend boxes [list $group [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    set joined 0
    foreach inst [$block getInsts] {
      if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock]} {
        continue
      }
      set bounds [$inst getBBox]
      set x [expr {([$bounds xMin] + [$bounds xMax]) / 2}]
      set y [expr {([$bounds yMin] + [$bounds yMax]) / 2}]
      foreach entry $boxes {
        lassign $entry group x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
          $group addInst $inst
          incr joined
          break
        }
      }
    }
    puts "Region members: $joined cells joined the region they lie in"
  }
}

region_members::run
