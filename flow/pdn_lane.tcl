# Lane supply grid: met1 rails and met4 straps, which are the lane's pins

# Supply nets
add_global_connection -net VDD -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VSS -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -pin_pattern {^VNB$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# The straps run over the whole outline, so that the top's met5 straps
# cross them anywhere.
define_pdn_grid -name core -voltage_domains CORE -pins met4
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch 27.14 -offset 13.57 -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
