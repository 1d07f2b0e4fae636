# On-chip variation for the flow, read after the level's SDC

# Cells and nets, 5% early and late
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAMs have a typical view only, which stands for both corners, so their
# own delays get 10%
set sram_instances [get_cells -quiet -hierarchical -filter "ref_name =~ sky130_sram_*"]
if {[llength $sram_instances] > 0} {
  set_timing_derate -cell_delay -early 0.90 $sram_instances
  set_timing_derate -cell_delay -late 1.10 $sram_instances
}
