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
