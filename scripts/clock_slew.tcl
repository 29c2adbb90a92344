foreach name {PLATFORM_DIR DEF SPEF SDC MODE CORNER OUTPUT LIMIT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "FAIL missing input: $name is not set"
  }
}
foreach file [list $::env(DEF) $::env(SPEF) $::env(SDC)] {
  if {![file readable $file]} {
    error "FAIL missing input: $file"
  }
}

# one corner per session
set corner $::env(CORNER)
set corners [list $corner $corner]
source [file join [file dirname [info script]] .. flow load.tcl]
source [file join [file dirname [info script]] clock_report.tcl]
read_def $::env(DEF)

# a case from tests/cases damages the layout before it is timed
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
  source $::env(CHECK_CASE)
}

set ::clock_tree_built 1
read_sdc $::env(SDC)
read_spef $::env(SPEF)

# every register and SRAM clock pin that the tree reaches
set sinks [clock_sinks [[[ord::get_db_block] findBTerm clk] getNet] {}]
if {![llength $sinks]} {
  error "FAIL clock slew: no clock pin found from clk"
}
set limit $::env(LIMIT)
set worst 0.0
set worst_pin ""
set over 0
set unclocked 0
foreach sink $sinks {
  set pin [lindex $sink 0]
  set name "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
  set timed [get_pins $name]
  if {[get_property $timed clocks] eq ""} {
    incr unclocked
    if {$unclocked <= 5} {
      puts "FAIL clock slew: $name has no clock in $::env(MODE) at $corner"
    }
    continue
  }
  set slew [expr {max([get_property $timed slew_max_rise], [get_property $timed slew_max_fall])}]
  if {$slew > $worst} {
    set worst $slew
    set worst_pin $name
  }
  if {$slew > $limit} {
    incr over
    if {$over <= 5} {
      puts [format "FAIL clock slew: %s has %.1f ps in %s at %s, over %s ps" $name $slew $::env(MODE) $corner $limit]
    }
  }
}

set output [open $::env(OUTPUT) w]
puts $output [format "%s\t%s\t%d\t%.1f\t%d\t%d\t%s" $::env(MODE) $corner [llength $sinks] $worst $over $unclocked [string map {\\ ""} $worst_pin]]
close $output
if {$over || $unclocked} {
  error "FAIL clock slew: $over pins over $limit ps and $unclocked without a clock in $::env(MODE) at $corner"
}
puts [format "clock slew in %s at %s: %d pins, worst %.1f ps at %s" $::env(MODE) $corner [llength $sinks] $worst $worst_pin]
