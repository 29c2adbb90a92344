set causes [expr {[info exists ::env(ENDPOINTS)] && $::env(ENDPOINTS) ne ""}]
set required [concat {PLATFORM_DIR DEF SPEF SDC REPORT} [expr {$causes ? {ENDPOINTS BEFORE_SPEF SIGNOFF_SDC} : {PORT}}]]
foreach name $required {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "FAIL missing input: $name is not set"
  }
}
set files [list $::env(DEF) $::env(SPEF) $::env(SDC)]
if {$causes} {
  lappend files $::env(ENDPOINTS) $::env(BEFORE_SPEF) $::env(SIGNOFF_SDC)
}
foreach file $files {
  if {![file readable $file]} {
    error "FAIL missing input: $file"
  }
}

# hold at one corner in the session, FF unless CORNER names SS
set process [expr {[info exists ::env(CORNER)] && $::env(CORNER) eq "SS" ? "SS" : "FF"}]
set scene [expr {$process eq "SS" ? "slow" : "fast"}]
set corners [list $scene $process]
source [file dirname [info script]]/../flow/load.tcl
source [file dirname [info script]]/clock_report.tcl
read_def $::env(DEF)
set ::clock_tree_built 1

# The parasitics go in ahead of the constraints, as in sign-off's sessions, because the input
# delays count from the register that at_mean_arrival picks when the constraints are read.
read_spef $::env(SPEF)
read_sdc $::env(SDC)

# the worst path into each endpoint that ENDPOINTS lists, with the hold cells and then without them
if {$causes} {
  set listed {}
  set file [open $::env(ENDPOINTS)]
  foreach line [split [string trim [read $file]] "\n"] {
    if {[llength [split $line \t]] != 2} {
      error "FAIL unparsed line in $::env(ENDPOINTS): $line"
    }
    lassign [split $line \t] class name
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
      error "FAIL no pin $name"
    }
    lappend listed [list $class $name $pin]
  }
  close $file
  if {![llength $listed]} {
    error "FAIL no endpoints in $::env(ENDPOINTS)"
  }

  # The input delays count from the register that at_mean_arrival picks in this session. Sign-off
  # picks its own in its own session, so the clock arrivals of both go into the report.
  set report [open $::env(REPORT) w]
  set reference [lindex [at_mean_arrival clk] end]
  if {[llength $reference] != 1} {
    error "FAIL the constraints name no reference pin"
  }
  set reference [get_full_name $reference]
  puts $report "reference session $reference [join [pin_latency $reference $scene]]"
  set file [open $::env(SIGNOFF_SDC)]
  set found [regexp -line {^set_input_delay .* -min .*-reference_pin \[get_pins \{([^\}]+)\}\]} [read $file] -> signoff_reference]
  close $file
  if {!$found} {
    error "FAIL no reference pin in $::env(SIGNOFF_SDC)"
  }
  if {[llength [get_pins -quiet $signoff_reference]] != 1} {
    error "FAIL no pin $signoff_reference"
  }
  puts $report "reference signoff $signoff_reference [join [pin_latency $signoff_reference $scene]]"

  proc time_listed {state} {
    foreach entry $::listed {
      lassign $entry class name pin
      if {![llength [find_timing_paths -path_delay min -scene $::scene -to $pin]]} {
        error "FAIL no hold path into $name at $::process"
      }
      puts $::report "path $class $state $name"
      with_output_to_variable text [list report_checks -path_delay min -scene $::scene -to $pin \
        -format full_clock_expanded -digits 2]
      puts $::report $text
      puts $::report "end path"
    }
  }
  time_listed with

  # remove_buffers takes names, and an empty or unmatched list would strip every buffer, so the
  # count is held to the list. The names go in the order that the hold report removed them in,
  # so that the joined nets keep the names of its SPEF.
  set block [ord::get_db_block]
  set names {}
  foreach inst [$block getInsts] {
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
      lappend names [$inst getName]
    }
  }
  if {![llength $names] || [llength [get_cells $names]] != [llength $names]} {
    error "FAIL the timer finds [llength [get_cells $names]] of [llength $names] hold cells"
  }
  set instances [llength [$block getInsts]]
  remove_buffers {*}$names
  if {$instances - [llength [$block getInsts]] != [llength $names]} {
    error "FAIL removing [llength $names] hold cells took away [expr {$instances - [llength [$block getInsts]]}] instances"
  }
  read_spef $::env(BEFORE_SPEF)
  time_listed without
  puts $report complete
  close $report
  puts "hold causes: [llength $listed] endpoints at $process, [llength $names] hold cells removed"
} else {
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
}
