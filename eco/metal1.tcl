set eco_dir [file dirname [info script]]
set flow_dir $eco_dir/../flow
set corners {slow SS fast FF}
source $flow_dir/load.tcl
source $flow_dir/settings.tcl
source $eco_dir/../tools/layout_steps.tcl
source $eco_dir/../scripts/clock_report.tcl
source $eco_dir/../scripts/timing_report.tcl
source $flow_dir/notch.tcl
source $eco_dir/edits.tcl
read_db $::env(START_ODB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set results $::env(RESULTS)
set reports $::env(REPORTS)
set block [ord::get_db_block]
file mkdir $reports

# the base as it stands
set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

proc register {name} {
  set matches [get_cells -quiet $name]
  if {[llength $matches] != 1} {
    error "metal1: expected one register $name, found [llength $matches]"
  }
  return [[ord::get_db_block] findInst [get_full_name $matches]]
}

proc output_net {inst} {
  foreach pin [$inst getITerms] {
    if {[$pin isOutputSignal]} {
      return [$pin getNet]
    }
  }
  error "metal1: [$inst getName] drives no net"
}

proc driver_of {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return [$pin getInst]
    }
  }
  error "metal1: net [$net getName] has no driver"
}

proc master_of {inst} {
  return [[$inst getMaster] getName]
}

# the load on a net that is a gate of the given kind with another input on the other net
proc gate_between {net other kind} {
  foreach pin [$net getITerms] {
    set inst [$pin getInst]
    if {![$pin isInputSignal] || ![string match $kind [master_of $inst]]} {
      continue
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] eq $other} {
        return $inst
      }
    }
  }
  error "metal1: no $kind between [$net getName] and [$other getName]"
}

# slack at the registers that the fix feeds, from extracted wires
proc fix_slack {file title pins {through {}}} {
  extract_for_timing $::platform/rcx_patterns.rules
  set report [open $file a]
  puts $report $title
  puts $report [format "  %-48s %12s %12s" pin setup_SS_ps hold_FF_ps]
  foreach {kind list} [list -to $pins -through $through] {
    foreach pin $list {
      set name [expr {$kind eq "-to" ? "" : "through "}][get_full_name $pin]
      set figures {}
      foreach {delay scene} {max slow min fast} {
        set path [lindex [find_timing_paths -path_delay $delay -scene $scene $kind $pin] 0]
        lappend figures [expr {$path eq "" ? "untimed" : [format %.1f [get_property $path slack]]}]
      }
      puts $report [format "  %-48s %12s %12s" $name {*}$figures]
    }
  }
  close $report
}

# taps of the patched logic
# Every flop has only QN, so a register's state stands inverted on its output net.
set valid_n [output_net [register {u_config.second_valid$*}]]
set bad_n [output_net [register {u_config.second_bad$*}]]
set control_write_n [output_net [register {u_config.second_control_write$*}]]
set value_1_n [output_net [register {u_config.second_value[1]$*}]]
set select_0_n [output_net [register {u_config.third_select[0]$*}]]
set error_n [output_net [register {u_config.third_error$*}]]
set answer_1 [register {u_config.answer_data[1]$*}]
set enable [register {u_config.enable$*}]

set bad_gate [gate_between $bad_n $valid_n NOR2*]
set write_gate [gate_between $control_write_n $valid_n OR2*]
set write_n [output_net $write_gate]
set write [output_net [gate_between $write_n $write_n INV*]]

# The enable's next state is an AO33 of the write select, the reset's complement and the value or the
# old state, so the reset's complement is the net on both of its first inputs.
set enable_next [driver_of [[pin_of $enable D] getNet]]
if {![string match AO33* [master_of $enable_next]]} {
  error "metal1: the enable's next state comes from [master_of $enable_next], not an AO33"
}
set reset_n [[pin_of $enable_next A1] getNet]
if {[[pin_of $enable_next B1] getNet] ne $reset_n} {
  error "metal1: the enable's AO33 has no common first input"
}
if {[[pin_of $enable_next A2] getNet] ne $write_n || [[pin_of $enable_next B2] getNet] ne $write} {
  error "metal1: the enable's AO33 does not take the write select"
}
set answer_1_next [[pin_of $answer_1 D] getNet]

# spares
# The nearest cluster with a free cell of each kind gives it, measured from the pins that the cell
# joins. The register and the next-state and count gates sit by the second stage, the read-back
# gates by the answer register.
proc spare_free {inst} {
  foreach pin [$inst getITerms] {
    if {[$pin isOutputSignal] && [$pin getNet] ne "NULL" && [llength [[$pin getNet] getITerms]] > 1 && ![string match SDF* [master_of $inst]]} {
      return 0
    }
    if {[[$pin getMTerm] getName] eq "D" && ![string match *_tie_lo [[$pin getNet] getName]]} {
      return 0
    }
  }
  return 1
}

proc centre {insts} {
  set xs 0
  set ys 0
  foreach inst $insts {
    lassign [$inst getLocation] x y
    incr xs $x
    incr ys $y
  }
  return [list [expr {$xs / [llength $insts]}] [expr {$ys / [llength $insts]}]]
}

set taken {}
proc spare_near {kind insts} {
  global taken
  lassign [centre $insts] x y
  set best ""
  set best_distance 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![string match "spare_*_${kind}_*" $name] || [lsearch -exact $taken $name] >= 0 || ![spare_free $inst]} {
      continue
    }
    lassign [$inst getLocation] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "metal1: no free spare of kind $kind"
  }
  lappend taken [$best getName]
  return $best
}

set second_stage [list [driver_of $bad_n] $bad_gate $write_gate [driver_of $value_1_n] $enable_next]
set flop [spare_near flop $second_stage]
set next_gate [spare_near oai22 $second_stage]
set reset_gate [spare_near and2 $second_stage]
set count_gate [spare_near or2 [list $bad_gate [driver_of $bad_n]]]
set answer_stage [list $answer_1 [driver_of $answer_1_next] [driver_of $select_0_n]]
set old_inverter [spare_near inv $answer_stage]
set error_gate [spare_near or2 $answer_stage]
set read_gate [spare_near oai21 $answer_stage]
if {[catch {set error [output_net [gate_between $error_n $error_n INV*]]}]} {
  set error_inverter [spare_near inv $answer_stage]
}

set endpoints [get_pins [list "[$flop getName]/D" "[$answer_1 getName]/D"]]
foreach inst [get_cells {u_config.error_increment[*]*}] {
  lappend endpoints [get_pins [get_full_name $inst]/D]
}
file delete $reports/metal1_slack.rpt
fix_slack $reports/metal1_slack.rpt "base" $endpoints [get_pins [list "[$bad_gate getName]/B" "[[driver_of $answer_1_next] getName]/Y"]]

# patched logic
# count_config_errors is the flop's state, and its QN the complement.
#   next state = reset_n & (write ? value[1] : state) = reset_n & OAI22(write, QN, write_n, value_1_n)
#   counted bad packet = NOR2(valid_n, bad_n | QN)
#   answer bit 1 = old bit 1 | (select[0] & state & ~error) = OAI21(select_0_n, QN | error, ~old bit 1)
# The error term keeps bit 1 of an error answer to its code, as the RTL has it, also from states
# that no input reaches.
set state_n [[pin_of $flop QN] getNet]
set changed [list $state_n]
set lost {}
proc rewire {pin net} {
  global changed lost
  set inst [$pin getInst]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$pin getNet]
  if {$old ne "NULL"} {
    lappend changed $old
    lappend lost $old
    detach $pin
  }
  attach $pin $net
  $inst setDoNotTouch $kept
  lappend changed $net
}

set next_net [odb::dbNet_create $block metal1_count_errors_next]
set kept_net [odb::dbNet_create $block metal1_count_errors_kept]
rewire [pin_of $next_gate A1] $write
rewire [pin_of $next_gate A2] $state_n
rewire [pin_of $next_gate B1] $write_n
rewire [pin_of $next_gate B2] $value_1_n
rewire [pin_of $next_gate Y] $kept_net
rewire [pin_of $reset_gate A] $reset_n
rewire [pin_of $reset_gate B] $kept_net
rewire [pin_of $reset_gate Y] $next_net
rewire [pin_of $flop D] $next_net

set counted_net [odb::dbNet_create $block metal1_bad_counted_n]
rewire [pin_of $count_gate A] $bad_n
rewire [pin_of $count_gate B] $state_n
rewire [pin_of $count_gate Y] $counted_net
rewire [pin_of $bad_gate B] $counted_net

set old_net [odb::dbNet_create $block metal1_answer_1_old_n]
set read_net [odb::dbNet_create $block metal1_answer_1_next]
rewire [pin_of $old_inverter A] $answer_1_next
rewire [pin_of $old_inverter Y] $old_net
if {[info exists error_inverter]} {
  set error [odb::dbNet_create $block metal1_answer_error]
  rewire [pin_of $error_inverter A] $error_n
  rewire [pin_of $error_inverter Y] $error
}
set hidden_net [odb::dbNet_create $block metal1_answer_1_hidden]
rewire [pin_of $error_gate A] $state_n
rewire [pin_of $error_gate B] $error
rewire [pin_of $error_gate Y] $hidden_net
rewire [pin_of $read_gate A1] $select_0_n
rewire [pin_of $read_gate A2] $hidden_net
rewire [pin_of $read_gate B] $old_net
rewire [pin_of $read_gate Y] $read_net
rewire [pin_of $answer_1 D] $read_net

set changed [lsort -unique $changed]
set report [open $reports/metal1_spares.rpt w]
puts $report [format "%-24s %-22s %10s %10s  %s" spare cell x_um y_um role]
foreach {inst role} [list $flop count_config_errors $next_gate "next state" $reset_gate "reset" \
    $count_gate "bad packet counted" $old_inverter "old answer bit 1" $error_gate "bit hidden in an error answer" \
    $read_gate "answer bit 1" {*}[expr {[info exists error_inverter] ? [list $error_inverter "answer error"] : ""}]] {
  lassign [$inst getLocation] x y
  puts $report [format "%-24s %-22s %10.2f %10.2f  %s" [$inst getName] [master_of $inst] [expr {$x / 1000.0}] [expr {$y / 1000.0}] $role]
}
puts $report ""
puts $report "nets rerouted: [llength $changed]"
foreach net $changed {
  puts $report "  [$net getName]"
}
close $report
puts "metal1: [llength $taken] spares used, [llength $changed] nets rerouted"

# reroute of the changed nets
# A net that lost a pin is routed anew, since its old wire still reaches that pin. A net that only
# gained one keeps its wire, and the router joins the new pin to it. Cells stay where they are, and
# no fill is touched.
set lost [lsort -unique $lost]
cover_notch $top_routing_layer $notch_pin_keepout
global_route -start_incremental
clear_wires $lost
global_route -end_incremental -congestion_report_file $reports/metal1_congestion.rpt
route_detailed $reports/metal1_drc.rpt $top_routing_layer
set antennas [check_antennas -report_file $reports/metal1_antennas.rpt]
if {$antennas > 0} {
  error "$antennas nets break the antenna rules, and the kit has no diode cell to repair them"
}
uncover_notch

# cells against the base
set differ 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    puts "metal1: cell $name was added"
    incr differ
  } elseif {[dict get $start_cells $name] ne [list [master_of $inst] [$inst getLocation] [$inst getOrient]]} {
    puts "metal1: cell $name was moved or resized"
    incr differ
  }
}
if {$differ > 0 || [llength [$block getInsts]] != [dict size $start_cells]} {
  error "metal1: the cells differ from the base's"
}

write_db $results/dwb_metal1.odb
write_def $results/dwb_metal1.def
write_verilog -remove_cells [concat $fill_cells $tap_cell] $results/dwb_metal1.v

# reports on extracted wires
extract_for_timing $platform/rcx_patterns.rules
write_spef $results/dwb_metal1.spef
timing_summary $reports/metal1_timing.rpt [dict keys $corners]
report_checks -path_delay max -scene slow -through [pin_of $flop QN] -group_path_count 5 -digits 1 > $reports/metal1_paths.rpt
report_checks -path_delay max -scene slow -to [pin_of $flop D] -digits 1 >> $reports/metal1_paths.rpt
report_checks -path_delay max -scene slow -to [pin_of $answer_1 D] -digits 1 >> $reports/metal1_paths.rpt
report_checks -path_delay min -scene fast -to [pin_of $flop D] -digits 1 >> $reports/metal1_paths.rpt
report_checks -path_delay min -scene fast -to [pin_of $answer_1 D] -digits 1 >> $reports/metal1_paths.rpt
report_checks -path_delay min -scene fast -through [pin_of $flop QN] -group_path_count 5 -digits 1 >> $reports/metal1_paths.rpt
fix_slack $reports/metal1_slack.rpt "fix" $endpoints [get_pins [lmap inst $taken {format %s/[expr {[string match *flop* $inst] ? "QN" : "Y"}] $inst}]]
