# Hand-off views of a routed database, one step a session

source [file join [file dirname [file normalize [info script]]] .. tools extract.tcl]

set step $::env(HANDOFF_STEP)
if {$step ni {sdc corner layout}} {
  error "write_handoff: unknown step $step"
}

if {$step ne "layout"} {
  foreach liberty $::env(HANDOFF_LIB_FILES) {
    read_liberty $liberty
  }
}
read_db $::env(HANDOFF_DB)

# Constraints of one mode
# Port budgets count from the registers' mean clock arrival, so the source
# SDC is read on extracted wires with the tree built. The session has the
# slow corner alone, and the reference pin is chosen there.
if {$step eq "sdc"} {
  source $::env(HANDOFF_SETRC)
  extract_for_timing $::env(HANDOFF_RULES)
  set ::clock_tree_built 1
  read_sdc $::env(HANDOFF_SDC)
  set_propagated_clock [all_clocks]
  write_sdc -digits 4 $::env(HANDOFF_OUT)

  # The SRAM derates come out naming the flow's run-time copy of the
  # SRAM library, which integration does not have, so they are rewritten
  # for the SRAM cell in whatever library holds it.
  set handle [open $::env(HANDOFF_OUT)]
  set text [read $handle]
  close $handle
  set renamed [regsub -all {get_lib_cells \{[^/\}]+/} $text "get_lib_cells \{*/" text]
  set handle [open $::env(HANDOFF_OUT) w]
  puts -nonewline $handle $text
  close $handle
  puts "write_handoff: $renamed library cell names made library-free"
}

# Parasitics and timing model of one corner
# The SPEF is read back, so that the model is timed on the same wires that
# are handed off. The views' SDC has no driving cell, which would count into
# every arc, and no derates, which the level above applies itself.
if {$step eq "corner"} {
  source $::env(HANDOFF_SETRC)
  extract_parasitics -ext_model_file $::env(HANDOFF_RULES)
  write_spef $::env(HANDOFF_SPEF)
  read_spef $::env(HANDOFF_SPEF)
  report_parasitic_annotation -report_unannotated

  read_sdc $::env(HANDOFF_SDC)
  set_propagated_clock [all_clocks]

  # The model holds the latency to the registers, not the clock's source latency
  set_clock_latency -source 0 [all_clocks]
  write_timing_model -library_name $::env(HANDOFF_LIBRARY) $::env(HANDOFF_LIB)
}

# Abstract, DEF and netlists
# Physical-only cells are those with no signal pin: fill, decap and taps.
# Antenna diodes sit on signal nets and stay in both netlists.
if {$step eq "layout"} {
  write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
  write_def $::env(HANDOFF_DEF)
  write_verilog -include_pwr_gnd $::env(HANDOFF_PHYSICAL_NETLIST)

  set physical {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      set signals 0
      foreach term [$master getMTerms] {
        if {[$term getSigType] ni {POWER GROUND}} {
          incr signals
        }
      }
      if {$signals == 0} {
        lappend physical [$master getName]
      }
    }
  }
  puts "write_handoff: physical-only cells [lsort $physical]"
  write_verilog -remove_cells $physical $::env(HANDOFF_NETLIST)
}
