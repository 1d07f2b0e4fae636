# Macro placement into the floorplan generator's slots

source $::env(MACRO_SLOTS_TCL)
set block [ord::get_db_block]

# Macros by role
# Each role is master:instance, both glob patterns, and its instances fill the
# role's slots in dictionary order of their names (bank 0 first).
foreach entry $::env(MACRO_ROLES) {
  lassign [split $entry :] role master_pattern inst_pattern
  set found {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]
        && [string match $master_pattern [$master getName]]
        && [string match $inst_pattern [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  set members($role) [lsort -dictionary $found]
}

set placed {}
foreach slot $macro_slots {
  lassign $slot role index x y orient
  if {![info exists members($role)] || $index >= [llength $members($role)]} {
    utl::error FLW 901 "No macro for slot $role $index"
  }
  set name [lindex $members($role) $index]
  if {$name in $placed} {
    utl::error FLW 902 "Macro $name matches two roles"
  }
  lappend placed $name
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  [$block findInst $name] setPlacementStatus FIRM
}

# Every macro has a slot
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getName] ni $placed} {
    utl::error FLW 903 "Macro [$inst getName] has no slot"
  }
}
puts "Placed [llength $placed] macros into their slots"

# Unit regions
# Each entry of UNIT_REGIONS is region:instance_pattern,instance_pattern. The
# region is inclusive, so the unit's cells stay inside it while other cells
# may use its rows too.
set dbu [$block getDbUnitsPerMicron]
foreach entry $::env(UNIT_REGIONS) {
  lassign [split $entry :] name patterns
  set box ""
  foreach candidate $unit_regions {
    if {[lindex $candidate 0] eq $name} {
      set box [lrange $candidate 1 4]
    }
  }
  if {$box eq ""} {
    utl::error FLW 904 "No floorplan region $name"
  }
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  lassign $box x0 y0 x1 y1
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    foreach pattern [split $patterns ,] {
      if {[string match $pattern [$inst getName]]} {
        $group addInst $inst
        incr count
        break
      }
    }
  }
  if {$count == 0} {
    utl::error FLW 905 "Region $name holds no instance of $patterns"
  }
  puts "Region $name: $count instances"
}

# Keep-outs
# The channels between lanes carry the wires across the lane column, so they
# get no rows (a hard blockage over rows would strand their taps) and a hard
# placement blockage.
foreach box $keepouts {
  lassign [lmap value $box {expr {round($value * $dbu)}}] x0 y0 x1 y1
  odb::dbBlockage_create $block $x0 $y0 $x1 $y1
  foreach row [$block getRows] {
    set bounds [$row getBBox]
    if {[$bounds yMax] <= $y0 || [$bounds yMin] >= $y1
        || [$bounds xMax] <= $x0 || [$bounds xMin] >= $x1} {
      continue
    }
    set site [$row getSite]
    set step [$row getSpacing]
    lassign [$row getOrigin] origin_x origin_y
    set name [$row getName]
    set orient [$row getOrient]
    set direction [$row getDirection]
    set count [$row getSiteCount]
    odb::dbRow_destroy $row
    set west [expr {max(0, ($x0 - $origin_x) / $step)}]
    set east_start [expr {int(ceil(double($x1 - $origin_x) / $step))}]
    if {$west > 0} {
      odb::dbRow_create $block ${name}_west $site $origin_x $origin_y $orient $direction $west $step
    }
    if {$east_start < $count} {
      odb::dbRow_create $block ${name}_east $site [expr {$origin_x + $east_start * $step}] $origin_y \
        $orient $direction [expr {$count - $east_start}] $step
    }
  }
}
puts "Placement keep-outs: [llength $keepouts]"
