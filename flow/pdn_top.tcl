# Top-level supply grid: met1 rails, met4 straps up and down, met5 straps
# across, with the SRAMs and lanes joined from met5

# Supply nets
add_global_connection -net VDD -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VDD -pin_pattern {^VDD$}
add_global_connection -net VDD -pin_pattern {^vccd1$}
add_global_connection -net VSS -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -pin_pattern {^VNB$}
add_global_connection -net VSS -pin_pattern {^VSS$}
add_global_connection -net VSS -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# The met5 straps run out to the die's west and east edges, where the
# flow's supply-pin hook puts the grid's pins at both ends of each. The met4
# straps stop at every macro and lane, whose own grids are joined below.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch 27.14 -offset 13.57
add_pdn_stripe -grid core -layer met5 -width 1.6 -pitch 27.2 -offset 13.6 -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# SRAMs
define_pdn_grid -name sram -voltage_domains CORE -macro \
  -cells {sky130_sram_.*} -halo $::env(MACRO_HALO) -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

# Lanes
define_pdn_grid -name lane -voltage_domains CORE -macro \
  -cells {desp_lane} -halo $::env(MACRO_HALO) -grid_over_boundary
add_pdn_connect -grid lane -layers {met4 met5}
