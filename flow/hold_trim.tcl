set flow_dir [file dirname [info script]]
set corners {slow SS fast FF}
source $flow_dir/load.tcl
source $flow_dir/settings.tcl
source $::env(RECOVERY)
source $flow_dir/../tools/layout_steps.tcl
source $flow_dir/../scripts/clock_report.tcl
source $flow_dir/../scripts/timing_report.tcl
source $flow_dir/notch.tcl
read_db $::env(RESULTS)/5_route.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
reserve_control_setup
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use
set reports $::env(REPORTS)
set block [ord::get_db_block]

# The repairs pad hold on placement estimates and global routes, one buffer at a time, so many ends
# leave routing with a buffer or more beyond the margin. On extracted wires, each hold cell whose
# delay the worst path through it can spare at both corners, with the trim reserve on top of the
# hold margin, is taken out.
extract_for_timing $platform/rcx_patterns.rules
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}

proc worst_min_path {pin scene} {
  lindex [find_timing_paths -through $pin -path_delay min -scene $scene] 0
}

# delay from the cell's input to its output on the worst path through it
proc cell_delay {path inst} {
  set arrival_in ""
  set arrival_out ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_full_name [get_property $pin instance]] ne $inst} {
      continue
    }
    if {[get_property $pin direction] eq "input"} {
      set arrival_in [get_property $point arrival]
    } else {
      set arrival_out [get_property $point arrival]
    }
  }
  if {$arrival_in eq "" || $arrival_out eq ""} {
    return ""
  }
  expr {$arrival_out - $arrival_in}
}

set candidates {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match hold* $name] || ![[$inst getMaster] isCore]} {
    continue
  }
  set output [get_pins $name/Y]
  set spare_fast ""
  set spare_slow ""
  foreach {scene var} {fast spare_fast slow spare_slow} {
    set path [worst_min_path $output $scene]
    if {$path eq ""} {
      continue
    }
    set delay [cell_delay $path $name]
    if {$delay eq ""} {
      continue
    }
    set $var [expr {[get_property $path slack] - $delay}]
  }
  if {$spare_fast ne "" && $spare_slow ne ""} {
    lappend candidates [list $name $spare_fast $spare_slow]
  }
}
puts "hold trim: [llength $candidates] hold cells timed"

# The cells with the most to spare go first. After each removal the timer sees the joined net
# without wires, which makes its data earlier, so later choices stay on the safe side for hold.
set needed [expr {$hold_margin + $trim_reserve}]
set removed {}
set joined {}
foreach candidate [lsort -real -decreasing -index 1 $candidates] {
  lassign $candidate name
  set inst [$block findInst $name]
  set output [get_pins $name/Y]
  set keep 0
  foreach scene {fast slow} {
    set path [worst_min_path $output $scene]
    set delay [cell_delay $path $name]
    if {$delay eq "" || [get_property $path slack] - $delay < $needed} {
      set keep 1
      break
    }
  }
  if {$keep} {
    continue
  }

  # The driver takes on the cell's wire and loads, which slows its other paths at SS.
  set input_net [[$inst findITerm A] getNet]
  set driver ""
  foreach pin [$input_net getITerms] {
    if {[$pin isOutputSignal]} {
      set driver [get_pins "[[$pin getInst] getName]/[[$pin getMTerm] getName]"]
    }
  }
  if {$driver ne ""} {
    set late [lindex [find_timing_paths -through $driver -path_delay max -scene slow] 0]
    if {$late ne "" && [get_property $late slack] < $trim_setup_reserve} {
      continue
    }
  }
  set output_net [[$inst findITerm Y] getNet]
  lappend joined [$input_net getName] [$output_net getName]
  remove_buffers [get_cells $name]
  lappend removed $name
}
puts "hold trim: [llength $removed] hold cells removed, [expr {$needed}] ps kept at every end"

# wires of the port nets, whose notch pins get their extension again wherever these change
proc port_wires {} {
  set wires {}
  foreach port [[ord::get_db_block] getBTerms] {
    set wire [[$port getNet] getWire]
    dict set wires [$port getName] [expr {$wire eq "NULL" ? {} : [list [$wire count] [$wire getLength]]}]
  }
  return $wires
}

proc extend_rerouted_ports {before} {
  set rerouted {}
  dict for {port wire} [port_wires] {
    if {$wire ne [dict get $before $port]} {
      lappend rerouted $port
    }
  }
  if {[llength $rerouted]} {
    extend_notch_pins $rerouted
  }
}
set port_wires_before [port_wires]

# reroute the joined nets
cover_notch $top_routing_layer $notch_pin_keepout
global_route -start_incremental
set cleared 0
foreach net_name [lsort -unique $joined] {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr cleared
  }
}
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_trim_congestion.rpt
route_detailed $reports/5_trim_drc.rpt $top_routing_layer
set antennas [check_antennas -report_file $reports/5_trim_antennas.rpt]
if {$antennas > 0} {
  error "$antennas nets break the antenna rules, and the kit has no diode cell to repair them"
}
puts "hold trim: $cleared nets rerouted"

# Ends that the joined wires leave under the margin get their padding back on extracted wires.
repair_on_extracted_wires $setup_margin $hold_margin $platform/rcx_patterns.rules $top_routing_layer
added_cells_report $reports/5_trim_added_cells.rpt $before
extend_rerouted_ports $port_wires_before

# The router can leave a marker that its own repair passes do not clear. The nets of such markers are
# rerouted once more on their own, which has cleared each one seen so far.
drt::check_drc -output_file $reports/5_trim_markers_left.rpt
set marked {}
set markers [open $reports/5_trim_markers_left.rpt]
foreach line [split [read $markers] \n] {
  foreach token [regexp -all -inline {net:\S+} $line] {
    lappend marked [string range $token 4 end]
  }
}
close $markers
set marked [lsort -unique $marked]
if {[llength $marked]} {
  set port_wires_before [port_wires]
  global_route -start_incremental
  foreach net_name $marked {
    set wire [[$block findNet $net_name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  route_detailed $reports/5_trim_drc_marked.rpt $top_routing_layer
  if {[check_antennas -report_file $reports/5_trim_antennas_marked.rpt] > 0} {
    error "the rerouted nets break the antenna rules"
  }
  extend_rerouted_ports $port_wires_before
  puts "hold trim: [llength $marked] nets of markers rerouted ([join $marked { }])"
}
drt::check_drc -output_file $reports/5_trim_markers.rpt
uncover_notch
check_placement
global_connect

write_db $::env(RESULTS)/5_trim.odb
write_def $::env(RESULTS)/5_trim.def

set trim_report [open $reports/5_trim_cells.rpt w]
puts $trim_report "hold cells removed: [llength $removed]"
foreach name $removed {
  puts $trim_report $name
}
close $trim_report

# reports
extract_for_timing $platform/rcx_patterns.rules
clock_report $reports/5_trim_clock.rpt [dict keys $corners]
timing_summary $reports/5_trim_timing.rpt [dict keys $corners]
