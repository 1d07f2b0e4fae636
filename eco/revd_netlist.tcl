# Flat netlist of the patched RTL's synthesis, with the names that the
# patch's extraction gives its nets, for scripts/eco_match.py

read_lef $::env(REVD_TECH_LEF)
read_lef $::env(REVD_CELL_LEF)
foreach lef $::env(REVD_MACRO_LEFS) {
  read_lef $lef
}
foreach liberty $::env(REVD_LIB_FILES) {
  read_liberty $liberty
}
read_verilog $::env(REVD_SYNTH)
link_design markab_desp
write_verilog $::env(REVD_NETLIST_OUT)
