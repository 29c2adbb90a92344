foreach name {PLATFORM_DIR DEF SPEF SDC PORT REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "FAIL missing input: $name is not set"
  }
}
foreach file [list $::env(DEF) $::env(SPEF) $::env(SDC)] {
  if {![file readable $file]} {
    error "FAIL missing input: $file"
  }
}

# hold at one corner in the session, FF unless CORNER names SS
set process [expr {[info exists ::env(CORNER)] && $::env(CORNER) eq "SS" ? "SS" : "FF"}]
set scene [expr {$process eq "SS" ? "slow" : "fast"}]
set corners [list $scene $process]
source [file dirname [info script]]/../flow/load.tcl
read_def $::env(DEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_spef $::env(SPEF)

set port [get_ports $::env(PORT)]
if {[llength $port] != 1} {
  error "FAIL no port $::env(PORT)"
}
# the worst hold path from the port, or the one into the register that ENDPOINT names
set to {}
if {[info exists ::env(ENDPOINT)] && $::env(ENDPOINT) ne ""} {
  set to [get_pins $::env(ENDPOINT)]
  if {[llength $to] != 1} {
    error "FAIL no pin $::env(ENDPOINT)"
  }
}
set path [lindex [find_timing_paths -path_delay min -scene $scene -from $port {*}[expr {$to eq "" ? "" : [list -to $to]}]] 0]
if {$path eq ""} {
  error "FAIL no hold path from $::env(PORT) at $process"
}
set endpoint [get_property $path endpoint]
set register [get_property $endpoint full_name]

# figures of the path first, since a report that times again frees it
set slack [get_property $path slack]
set cells {}
foreach point [get_property $path points] {
  set pin [get_property $point pin]
  if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} {
    continue
  }
  set cell [get_cells -of_objects $pin]
  lappend cells "[get_full_name $cell] [get_property $cell ref_name]"
}

# the path as timed, with the clock path to the capturing register in full
set report $::env(REPORT)
report_checks -path_delay min -scene $scene -from $port {*}[expr {$to eq "" ? "" : [list -to $to]}] -format full_clock_expanded \
  -fields {slew capacitance fanout input_pin} -digits 1 > $report

set file [open $report a]
puts $file ""
puts $file "hold origin of $::env(PORT) at $process"
puts $file [format "  endpoint %s" $register]
puts $file [format "  slack %.1f ps" $slack]
puts $file "  cells on the path, in order:"
foreach cell $cells {
  puts $file "    $cell"
}
close $file
puts "hold origin: $::env(PORT) into $register, slack [format %.1f $slack] ps at $process, [llength $cells] cells"
