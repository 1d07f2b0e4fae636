# gatesyn script for one level; tools.mk passes the settings in SYNTH_* variables

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set top [setting SYNTH_TOP]
set netlist [setting SYNTH_NETLIST]
set report_dir [setting SYNTH_REPORT_DIR [file dirname $netlist]]
set_thread_count [setting SYNTH_THREADS 6]

# Libraries
# The slow corner comes first, since it sets the units, and macro views last.
foreach liberty [setting SYNTH_LIBS] {
  read_liberty $liberty
}
read_lef -tech [setting SYNTH_TECH_LEF]
foreach lef [setting SYNTH_LEFS] {
  read_lef $lef
}
set_dont_use -quiet [setting SYNTH_DONT_USE]
set_tie_cells -high {sky130_fd_sc_hd__conb_1 HI} -low {sky130_fd_sc_hd__conb_1 LO} -per_port

# Register policy
# Registers keep the RTL's names and polarity, and none is merged or dropped
# as constant from reset, so that the RTL checks can pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Sources from the file list, one path or option a line, with paths from
# the source tree's root
set sources {}
set root [setting SYNTH_SOURCE_ROOT [pwd]]
set handle [open [setting SYNTH_FILELIST]]
foreach line [split [read $handle] "\n"] {
  set line [string trim [regsub {(#|//).*$} $line ""]]
  if {$line eq ""} {
    continue
  }
  if {[regexp {^\+incdir\+(.*)$} $line -> folder]} {
    read_rtl -include [file join $root $folder]
    continue
  }
  lappend sources [file join $root $line]
}
close $handle

set rtl_options {}
foreach module [setting SYNTH_BLACKBOXES] {
  lappend rtl_options -blackbox $module
}
foreach parameter [setting SYNTH_PARAMETERS] {
  lappend rtl_options -parameter $parameter
}
read_rtl -top $top {*}$rtl_options {*}$sources

# Hierarchy
# Modules named here keep their ports, so that their cells can be counted
# apart and the floorplan can find them by instance path.
foreach module [setting SYNTH_KEEP_MODULES] {
  set_keep_hierarchy -ports $module
}

# For a count by unit, the cells are grouped into their modules after an
# optimisation across the borders, which leaves the logic as in a flat run.
if {[setting SYNTH_GROUP_MODULES 0]} {
  set_keep_hierarchy -all -across
}

link_design $top

# Constraints
read_sdc -read_dir [setting SYNTH_SDC_DIR /opt/signoff] [setting SYNTH_SDC]

# Clock gates
# An always-enabled gate would be removed as a buffer without dont_touch. The
# gates are found by the clock_gate wrapper's instance name first, since a
# filter on every cell also meets registers that have no cell yet.
set gates {}
foreach cell [get_cells -hierarchical -quiet *u_cell] {
  if {[string match sky130_fd_sc_hd__sdlclkp* [get_property $cell ref_name]]} {
    lappend gates $cell
  }
}
if {[llength $gates] > 0} {
  set_dont_touch $gates
}
puts "Clock gates kept: [llength $gates]"

synthesize -effort [setting SYNTH_EFFORT medium]

# Reports
file mkdir $report_dir
report_results > $report_dir/results.rpt
report_cell_usage > $report_dir/cells_by_module.rpt
report_cell_usage -flat > $report_dir/cells_flat.rpt
report_checks -path_count 20 > $report_dir/checks.rpt
report_wns > $report_dir/wns.rpt
report_tns > $report_dir/tns.rpt

write_netlist $netlist
