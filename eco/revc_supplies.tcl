# Supply pins of the cells that a revision C ECO added at the top: the
# spares, feed buffers, the patch's cells and the fillers placed round them.
# The base tops are read back from DEF, which names each cell's supply pins
# on the supply nets but keeps no global connection rule, so global_connect
# leaves new cells' supply pins on no net. Each such pin joins the supply
# net that the same pin of the base's cells is on.

read_db $::env(SUPPLY_DB_IN)
set block [ord::get_db_block]

# The nets of each supply pin name, from the cells already connected
set supply_nets [dict create]
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND} || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    if {![dict exists $supply_nets $pin]} {
      dict set supply_nets $pin [$iterm getNet]
    }
  }
  if {[dict size $supply_nets] >= 4} {
    break
  }
}
foreach pin {VPWR VGND VPB VNB} {
  if {![dict exists $supply_nets $pin]} {
    utl::error FLW 980 "No connected $pin pin to take the supply net from"
  }
}

set joined 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND} || [$iterm getNet] ne "NULL"} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    if {![dict exists $supply_nets $pin]} {
      utl::error FLW 981 "No supply net for [$inst getName]/$pin"
    }
    $iterm connect [dict get $supply_nets $pin]
    incr joined
  }
}
puts "Supplies: $joined supply pins joined their nets"
write_db $::env(SUPPLY_DB_OUT)
write_def $::env(SUPPLY_DEF_OUT)
