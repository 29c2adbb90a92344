set scripts_dir [file dirname [info script]]
set corners {}
foreach process $::env(PROCESSES) {
  dict set corners $process $process
}
source $scripts_dir/../flow/load.tcl
# The router writes a database that OpenROAD can't read, so the layout comes from its DEF.
read_def $::env(DEF)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)

# A timing model is written in a session of its own corner, because with several corners loaded the
# fast model takes the slow corner's clock-to-output and hides hold misses at the top.
if {[info exists ::env(LIBERTY)]} {
  if {[dict size $corners] != 1} {
    error "a timing model needs a session with one corner, not $::env(PROCESSES)"
  }
  if {[info exists ::env(PORTS)]} {
    source $scripts_dir/handoff_ports.tcl
    set groups {ingest ing* drain drn* mapping {inv_* dsc_*} reset rst_n scan {scan_in* scan_out*}}
    if {$::env(SIGNOFF_MODE) eq "shift"} {
      lappend groups enable scan_en
    }
    port_report $::env(PORTS) $::env(SIGNOFF_MODE) $process $groups
  }
  write_timing_model -scene $process -library_name [file rootname [file tail $::env(LIBERTY)]] -cell_name dwb $::env(LIBERTY)
} else {
  write_sdc -no_timestamp $::env(CONSTRAINTS)
}
