# Input ports have a minimum delay of 0 from the registers' mean clock arrival, and sign-off takes the
# reference register's clock early and the capturing register's late, so a register that the tree
# clocks after the mean needs hold buffers on every input bit. Each branch of the tree that holds
# port registers (behind a clock gate, or behind a tree buffer for registers without one) moves to
# an earlier tap when its port registers lie past the skew target at either corner, or by what its
# inputs lack in hold at the fast corner as far as its own outputs keep the hold margin. Every move
# keeps the branch's port registers within the skew target and its inputs' setup reserve at SS.
set block [ord::get_db_block]

set inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_name $port] ne "scan_en"} {
    lappend inputs $port
  }
}
set input_registers {}
foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
  dict set input_registers [string map {\\ ""} [get_full_name [get_cells -of_objects $pin]]] 1
}
set port_registers $input_registers
foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
  if {[get_property $pin direction] eq "input" && [get_property $pin is_clock]} {
    dict set port_registers [string map {\\ ""} [get_full_name [get_cells -of_objects $pin]]] 1
  }
}

# registers behind each gate, or behind each tree buffer for those without a gate, and the mean
# arrival at every register
set branches {}
set all_clock_pins {}
foreach entry [clock_sinks [[$block findBTerm clk] getNet] {}] {
  lassign $entry pin gate
  set inst [$pin getInst]
  if {[string match fakeram* [[$inst getMaster] getName]]} {
    continue
  }
  set name [$inst getName]
  set clock_pin "$name/[[$pin getMTerm] getName]"
  lappend all_clock_pins $clock_pin
  if {$gate ne ""} {
    dict lappend branches [list $gate CLK] [list $name $clock_pin]
    continue
  }
  foreach other [[$pin getNet] getITerms] {
    if {[$other isOutputSignal]} {
      dict lappend branches [list [[$other getInst] getName] A] [list $name $clock_pin]
    }
  }
}
set mean_arrival {}
foreach scene {fast slow} {
  dict set mean_arrival $scene [mean [lmap pin $all_clock_pins {pin_middle $pin $scene}]]
}

# tap points above the gates
set taps {}
foreach net [trunk_nets [[$block findBTerm clk] getNet]] {
  foreach pin [$net getITerms] {
    set inst [$pin getInst]
    if {![string match clkbuf_* [$inst getName]]} {
      continue
    }
    set name "[$inst getName]/[[$pin getMTerm] getName]"
    lappend taps [list $net {*}[pin_xy $pin] [pin_middle $name slow] [pin_middle $name fast]]
  }
}

set report [open $reports/4_cts_port_clock.rpt w]
puts $report [format "%-48s %5s %7s %7s %7s %7s %7s %6s %6s %6s %6s %s" gate ports hold_ff setup_ss out_ff early_ff late_ff \
  want_ff allow_ff ahead_ff ahead_ss tap]
set moved 0
dict for {branch members} $branches {
  lassign $branch gate input_name
  set ports {}
  set inputs_held {}
  set registers {}
  foreach member $members {
    lassign $member name clock_pin
    lappend registers $name
    set key [string map {\\ ""} $name]
    if {[dict exists $port_registers $key]} {
      lappend ports $name
    }
    if {[dict exists $input_registers $key]} {
      lappend inputs_held $name
    }
  }
  if {![llength $ports]} {
    continue
  }
  set branch_cells [get_cells $registers]
  set hold_ff 1e6
  if {[llength $inputs_held]} {
    set hold_ff [get_property [lindex [find_timing_paths -from $inputs -to [get_cells $inputs_held] -path_delay min -scene fast] 0] slack]
  }
  set setup_ss [get_property [lindex [find_timing_paths -to $branch_cells -path_delay max -scene slow] 0] slack]
  set out_ff [get_property [lindex [find_timing_paths -from $branch_cells -path_delay min -scene fast] 0] slack]

  # the earliest and latest port register of the branch against the mean, at each corner
  set early {}
  set late {}
  foreach scene {fast slow} {
    set arrivals {}
    foreach member $members {
      lassign $member name clock_pin
      if {[dict exists $port_registers [string map {\\ ""} $name]]} {
        lappend arrivals [pin_middle $clock_pin $scene]
      }
    }
    dict set early $scene [expr {[tcl::mathfunc::min {*}$arrivals] - [dict get $mean_arrival $scene]}]
    dict set late $scene [expr {[tcl::mathfunc::max {*}$arrivals] - [dict get $mean_arrival $scene]}]
  }

  # advance wanted and allowed, at FF, with the SS limits in the ratio of the two corners' arrivals
  set input [[$block findInst $gate] findITerm $input_name]
  set here_ff [pin_middle "$gate/$input_name" fast]
  set here_ss [pin_middle "$gate/$input_name" slow]
  set ratio [expr {$here_ss / $here_ff}]
  # A branch past the skew target moves back to it, whatever its outputs lose in hold. Otherwise it
  # moves for its inputs' hold only as far as its outputs keep the hold margin.
  set skew_ff [expr {max([dict get $late fast] - $port_skew_target, ([dict get $late slow] - $port_skew_target) / $ratio)}]
  set hold_want_ff [expr {min($hold_margin + $port_hold_reserve - $hold_ff, $out_ff - $hold_margin)}]
  set want_ff [expr {max($skew_ff, $hold_want_ff)}]
  set allow_ff [expr {min([dict get $early fast] + $port_skew_target, ([dict get $early slow] + $port_skew_target) / $ratio, \
    ($setup_ss - $port_setup_reserve) / $ratio, max($skew_ff, $out_ff - $hold_margin))}]
  set best ""
  set best_ff 0
  set best_ss 0
  if {$want_ff > 0 && $allow_ff > 0} {
    lassign [pin_xy $input] x y
    set best_error $want_ff
    foreach tap $taps {
      lassign $tap net tap_x tap_y tap_ss tap_ff
      set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
      if {$distance > $port_tap_reach || $net eq [$input getNet]} {
        continue
      }
      set ahead_ff [expr {$here_ff - $tap_ff - $port_tap_wire_delay * $distance}]
      set ahead_ss [expr {$here_ss - $tap_ss - $port_tap_wire_delay * $distance}]
      set error [expr {max(abs($ahead_ff - $want_ff), abs($ahead_ss / $ratio - $want_ff))}]
      if {$ahead_ff < $port_least_gain || $ahead_ss < $port_least_gain || $ahead_ff > $allow_ff || $ahead_ss > $allow_ff * $ratio \
          || $error >= $best_error} {
        continue
      }
      set best $net
      set best_ff $ahead_ff
      set best_ss $ahead_ss
      set best_error $error
    }
  }
  set tap_name -
  if {$best ne ""} {
    $input disconnect
    $input connect $best
    estimate_parasitics -placement
    set tap_name [$best getName]
    incr moved
  }
  puts $report [format "%-48s %5d %7.1f %7.1f %7.1f %7.1f %7.1f %6.1f %6.1f %6.1f %6.1f %s" $gate [llength $ports] $hold_ff \
    $setup_ss $out_ff [dict get $early fast] [dict get $late fast] $want_ff $allow_ff $best_ff $best_ss $tap_name]
}
close $report
puts "port clock branches moved up the tree: $moved"
